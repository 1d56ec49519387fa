# Timing view of the final layout in one mode at one corner, and that corner's parasitics
#
# VIEWS_MODE func extracts the corner, writes ofe_CORNER.spef and the functional view ofe_CORNER.lib.
# VIEWS_MODE shift reads the corner's SPEF that the functional session wrote, and writes the scan
# shift view ofe_shift_CORNER.lib. The parasitics do not depend on the mode, so they are extracted once.

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set views_dir $::env(VIEWS_DIR)
if {$mode ni {func shift}} { error "views: VIEWS_MODE is func or shift, not $mode" }
set view_name [expr {$mode eq "func" ? "ofe_$corner" : "ofe_${mode}_$corner"}]
set spef $views_dir/ofe_$corner.spef

# One corner and one mode only
# With several corners loaded, a view can take another corner's clock-to-output, so each corner
# gets a session of its own; each mode too, since a view holds one set of constraints.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(VIEWS_SOURCE)

# The mode's constraints, without a driving cell on the clock ports
# A driver on a clock port would put its delay into every arc of the view, and the SoC's own
# clock tree drives that pin. The shift constraints hold scan_en and test_mode at 1 and both resets
# inactive by case analysis, so the shift view has the scan paths and no arcs on those four pins.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc $views_dir/work/sdc/ofe_$mode.sdc

# Extraction rules by corner, as sign-off extracts: settings.tcl's corner_extraction_rules, the max
# rules at ss, nominal at tt and min at ff, each with extraction_cut_resistance. The kit gives one
# resistance per cut layer (its nominal values), and sign-off takes those at every corner, so tt and
# ff use the same cut resistance as ss. Only the wire rules follow the corner.
if {$mode eq "func"} {
  set corner_roles {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
  }
  set tech [ord::get_db_tech]
  dict for {name ohms} $extraction_cut_resistance { [$tech findLayer $name] setResistance $ohms }

  # Parasitics
  extract_parasitics -ext_model_file [dict get $corner_extraction_rules [dict get $corner_roles $corner]]
  write_spef $spef
}
read_spef $spef
puts [format "views: %s %s worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Timing view
write_timing_model -library_name $view_name $views_dir/$view_name.lib
puts "views: wrote $views_dir/$view_name.lib"
