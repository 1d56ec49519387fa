# Synthesis of ofe at ss, 1.60 V, 100 C with gatesyn
# Run from the project's root. The Makefile passes the file list, the SRAM view and the output folder.

set file_list $::env(RTL_FILE_LIST)
set sram_lib $::env(SRAM_LIB)
set out_dir $::env(SYNTH_DIR)
set cells_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_thread_count $::env(FLOW_THREADS)

# Libraries, SRAM last
read_liberty $cells_lib
read_liberty $sram_lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $sram_lef

# Cells
# Only dfxtp, dfrtp and dfstp are left as flops, because the flow swaps each for its scan twin.
# Full-adder cells take about 1 ns at ss, and chains of them missed the clock after placement.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlc* sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__fah*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers stay as written, so that the RTL check and the equivalence checker can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
read_rtl -top ofe {*}$files

# Clock gates stay as instantiated, also one whose enable is constant
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]

# Functional constraints at the slow corner
set ::env(SIGNOFF_CORNER) ss_100C_1v60
read_sdc -read_dir /opt/signoff constraints/ofe_func.sdc

# Synthesis aims 5% beyond the late derate of layout, which leaves room for the wires that placement adds
set_timing_derate -late [expr {1.113 * 1.05}]

synthesize -effort high

file mkdir $out_dir
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/ofe.v
