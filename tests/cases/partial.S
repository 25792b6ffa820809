.equ AXES, 1
.equ FULL_PASSES, 0
.include "workload.S"
