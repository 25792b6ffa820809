# Fanout and slew repair without placement, then the timing report: openroad -exit timing_repair.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(CPU_TIMING_DIR)/netlist.v
link_design wg_cpu_timing_top
source [file join [file dirname [info script]] timing.sdc]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

report_checks -path_delay max -group_path_count 1 -format full -digits 3 -fields {fanout}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_worst_slack -max
report_tns
