# Global placement

source flow/common.tcl
load_design $::env(STAGE_DIR)/3_power.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 4_global
