source flow/common.tcl
source flow/netlist_dump.tcl

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
dump_netlist $::env(DUMP_OUT)
