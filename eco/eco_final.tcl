# Revision 2 after the splice: checks, and the database, DEF and netlist of the change

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set out_dir $::env(ECO_FINAL)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_SPLICED_DEF)

# Placement, routing rules and antennas on the whole layout
check_placement -verbose -report_file_name $out_dir/placement_faults.rpt
set violations [count_route_violations $out_dir/route_drc.rpt]
set antennas [check_antennas -report_file $out_dir/antennas.rpt]
puts "eco: routing violations $violations, antenna violations $antennas"

write_db $out_dir/ofe.odb
write_def $out_dir/ofe.def
write_verilog $out_dir/ofe.v
if {$violations != 0 || $antennas != 0} { error "eco: the changed layout breaks a routing or antenna rule" }
