# Stage 11_rings of a layout whose SRAM ring arrays were made into columns (scripts/ring_columns.py):
# the edited DEF read on the flow's LEFs, checked against the routing rules, and saved as a stage with
# its netlist

source flow/common.tcl
set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(RINGS_DEF)

set violations [count_route_violations $stage_dir/11_rings_drc.rpt]
puts "rings: routing violations $violations"
if {$violations != 0} { error "rings: the columns break a routing rule" }

save_stage 11_rings
write_verilog $stage_dir/11_rings.v
