# Taps and power grid

source flow/common.tcl
load_design $::env(STAGE_DIR)/2_scan.odb

# Taps
# Rows stop short of the SRAMs and of the keep-out, and every row piece gets taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo

# Supply nets
# The SRAMs' vccd1 and vssd1 join the core's nets.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid: met1 rails, met4 and met5 straps, block pins on met5
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 -offset [expr {$strap_pitch_met4 / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 -offset [expr {$strap_pitch_met5 / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 rings are strapped from the met5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net [list $power_net $ground_net] {
  file delete $stage_dir/power_grid_$net.rpt
  check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt
}

save_stage 3_power
