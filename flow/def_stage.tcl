# A stage made by editing the last stage's DEF outside the router: the DEF read on the flow's LEFs,
# checked against the routing rules, and saved as a stage with its netlist

source flow/common.tcl
set_thread_count $::env(FLOW_THREADS)
set name $::env(DEF_STAGE_NAME)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_STAGE_INPUT)

set violations [count_route_violations $stage_dir/${name}_drc.rpt]
puts "$name: routing violations $violations"
if {$violations != 0} { error "$name: the edit breaks a routing rule" }

save_stage $name
write_verilog $stage_dir/$name.v
