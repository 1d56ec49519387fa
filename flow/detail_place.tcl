# Detailed placement

source flow/common.tcl
load_design $::env(STAGE_DIR)/6_repair.odb

# conb_1 beside some cells breaks npc.2 of the kit's rules, so it keeps a site free on either side
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Legalisation moves cells, so limits are repaired once more on the legal places
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt

save_stage 7_detail
