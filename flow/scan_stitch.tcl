# Scan stitching by location: chains 0 to 6 on clk, chain 7 on pclk

source flow/common.tcl
load_design $::env(STAGE_DIR)/4_global.odb

set block [ord::get_db_block]

# Scan flops of one clock, with their centres
proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

# Order of a band: up its west half and down its east half, so that it starts and ends at the south edge
proc band_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 $half-1]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# A chain may not end on a synchronizer's first stage, so such a flop moves to the front
proc chain_tail_safe {chain} {
  while {[string match *stage1* [[lindex $chain end 0] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# Bands of equal count, west to east
set chains {}
set clk_flops [lsort -integer -index 1 [scan_flops_of clk]]
set band_size [expr {int(ceil(double([llength $clk_flops]) / $scan_clk_chains))}]
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  lappend chains $chain [chain_tail_safe [band_order $band]]
}
lappend chains $scan_pclk_chain [chain_tail_safe [band_order [scan_flops_of pclk]]]

# Stitching
# The tie-off that drove each scan_out in the netlist is removed once the port moves to the chain.
set report [open $stage_dir/scan_chains.rpt w]
foreach {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$q getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  puts $report "chain $chain length [llength $flops] first [[lindex $flops 0 0] getName] last [[lindex $flops end 0] getName]"
}
close $report

# Ties left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

# Spare cells, after the ties are swept
source flow/spares.tcl
place_spare_groups $block

save_stage 5_stitch
