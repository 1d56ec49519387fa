# Grade 1 tightening of the sky130hd kit, sourced by every mode's constraints and by the flow

# Corner of this session
# Sign-off names the corner in SIGNOFF_CORNER (and its role in SIGNOFF_ROLE), and the flow does the
# same for each of its scenes. A session that names neither gets the slow corner's late and the fast
# corner's early derates.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set grade1_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade1_corner $::env(SIGNOFF_ROLE)
} else {
  set grade1_corner all
}

# Derates: 5% OCV on cells and nets, with the Grade 1 6% on the late side at ss and the early side at ff.
# The SRAM has a typical view only, so it gets 10% with the same Grade 1 factors.
switch -glob -- $grade1_corner {
  ss_* - slow { set cell_late 1.113; set cell_early 0.95;  set sram_late 1.166; set sram_early 0.90 }
  tt_* - typical { set cell_late 1.05;  set cell_early 0.95;  set sram_late 1.10;  set sram_early 0.90 }
  ff_* - fast { set cell_late 1.05;  set cell_early 0.893; set sram_late 1.10;  set sram_early 0.846 }
  default { set cell_late 1.113; set cell_early 0.893; set sram_late 1.166; set sram_early 0.846 }
}

# Cells and nets
set_timing_derate -late $cell_late
set_timing_derate -early $cell_early

# SRAM instances
# An instance derate replaces the design's, so the SRAMs are set on their own.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master"]
set_timing_derate -late $sram_late -cell_delay $sram_cells
set_timing_derate -early $sram_early -cell_delay $sram_cells

# Transition limits
set_max_transition 1.0 [current_design]
set_max_transition 1.0 -data_path [all_clocks]
set_max_transition 0.5 -clock_path [all_clocks]

# Clock trunk rule
# Nets from the clock root down to the level before the leaf buffers are routed on met3 and met4
# at twice the minimum width and spacing. The flow makes the rule at clock tree time, not here.
set clock_trunk_layers {met3 met4}
set clock_trunk_width_scale 2
set clock_trunk_spacing_scale 2
