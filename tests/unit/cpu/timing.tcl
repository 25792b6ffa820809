# Quick slow-corner synthesis of wg_cpu with the bank arbiter: yosys -c timing.tcl
yosys -import

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(CPU_TIMING_DIR)

read_liberty -lib $lib
read_slang --top wg_cpu_timing_top --ignore-assertions {*}$::env(CPU_TIMING_FILES)
hierarchy -check -top wg_cpu_timing_top

synth -top wg_cpu_timing_top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
abc -liberty $lib -D 8000 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out/stat.txt stat -liberty $lib
write_verilog -noattr $out/netlist.v
