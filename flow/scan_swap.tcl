# Scan swap: every flop becomes its mux-D scan twin, with its scan enable on scan_en

source flow/common.tcl
load_design $::env(STAGE_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The twin is a new instance with the old one's name and nets, since the masters differ in pins.
# SCD stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_flops {
    if {![string match ${plain}_* $name]} continue
    set twin [$db findMaster [string map [list $plain $scan] $name]]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for $name" }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "scan swap: $swapped flops"

save_stage 2_scan
