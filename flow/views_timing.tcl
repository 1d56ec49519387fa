# Parasitics and timing view of the final layout at one corner

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# One corner only
# With several corners loaded, a view can take another corner's clock-to-output, so each corner
# gets a session of its own.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(VIEWS_SOURCE)

# Functional constraints, without a driving cell on the clock ports
# A driver on a clock port would put its delay into every arc of the view, and the SoC's own
# clock tree drives that pin.
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
read_sdc $views_dir/work/sdc/ofe_func.sdc

# Extraction rules by corner, as sign-off extracts
# The kit gives one resistance per cut layer (its nominal values below), and sign-off takes
# those at every corner, so tt and ff use the same cut resistance as ss. Only the wire rules
# follow the corner.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set tech [ord::get_db_tech]
dict for {name ohms} $cut_resistance { [$tech findLayer $name] setResistance $ohms }

# Parasitics
set spef $views_dir/ofe_$corner.spef
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
write_spef $spef
read_spef $spef
puts [format "views: %s worst setup %.3f ns, worst hold %.3f ns" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Timing view
write_timing_model -library_name ofe_$corner $views_dir/ofe_$corner.lib
