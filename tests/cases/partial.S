.equ AXES, 1
.include "workload.S"
