# Revision 2 in metal: spare cells of release 1.1 rewired for IRQ_STATUS/IRQ_ENABLE.OVERRUN and the ID
#
# The script edits the connectivity of the release 1.1 layout, writes it with the touched nets
# unrouted, and then routes those nets alone. Every other signal net is turned into special wiring
# first, so the router can neither move nor reroute it. scripts/def_splice.py puts the new wiring
# into the edited DEF.

source flow/common.tcl
set_thread_count $::env(FLOW_THREADS)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of release 1.1 by role
# scripts/eco_nets.py has checked each one's function against eco/rev2_nets.txt before this runs.
set roles {}
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^([a-z_0-9]+)\s+(\S+)} $line -> role name] && $role ne "pin"} { dict set roles $role $name }
}
close $handle

proc role_net {role} {
  global block roles
  set name [dict get $roles $role]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name of role $role not found" }
  return $net
}

proc instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: instance $name not found" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Touched nets: every net that gains or loses a pin, and the spares taken
set touched [dict create]
set used {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  touch $net
  return $net
}

# Spare cells by kind and place
# A spare is free while every input sits on its group's tie net and its output is open.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_\[0-9\]+_" [$inst getName]]} { lappend spares $inst }
}

proc free_spares {kind} {
  global spares spare_prefix
  set found {}
  foreach inst $spares {
    if {![regexp "^${spare_prefix}_(\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> group]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "${spare_prefix}_${group}_low")} {
        set free 0
      }
    }
    if {$free} { lappend found $inst }
  }
  return $found
}

proc nearest_spare {kind anchor} {
  set best ""
  set best_distance 0
  foreach inst [free_spares $kind] {
    set d [distance [centre $inst] $anchor]
    if {$best eq "" || $d < $best_distance || ($d == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no free spare of kind $kind" }
  return $best
}

proc spare_group {inst} {
  regexp {^[a-z]+_([0-9]+)_} [$inst getName] -> group
  return $group
}

# The group's tie cell gives the constant levels
proc group_level {group level} {
  global block spare_prefix used
  set tie [instance ${spare_prefix}_${group}_tie_0]
  if {$tie ni $used} { lappend used $tie }
  if {$level == 0} { return [$block findNet ${spare_prefix}_${group}_low] }
  set iterm [$tie findITerm HI]
  if {[$iterm getNet] eq "NULL"} {
    set net [new_net ${spare_prefix}_${group}_high]
    $iterm connect $net
  }
  return [$iterm getNet]
}


# Net of a gate input: a role, a tie level of the gate's group, or a new net
proc input_net {reference group} {
  global roles
  if {$reference eq "@low"} { return [group_level $group 0] }
  if {$reference eq "@high"} { return [group_level $group 1] }
  if {[dict exists $roles $reference]} { return [role_net $reference] }
  return [new_net $reference]
}

proc nearest_group {anchor} {
  global spares
  set best ""
  foreach inst $spares {
    if {![string match "*_tie_*" [$inst getName]]} continue
    set d [distance [centre $inst] $anchor]
    if {$best eq "" || $d < $best_distance} {
      set best [spare_group $inst]
      set best_distance $d
    }
  }
  return $best
}

# New registers
# Both flops come from the group nearest IRQ_STATUS.FRAME_DONE. They leave the clk leaf that the
# group was given and join the pclk leaf, presetn tree and scan enable of the nearest APB register
# on an ungated pclk leaf.
set anchor [centre [instance [dict get $roles anchor_status]]]
set overrun_flop [nearest_spare flop $anchor]
set overrun_q [new_net {u_apb.irq_status\[2\]}]
rewire $overrun_flop D [new_net eco_overrun_next]
[$overrun_flop findITerm Q] connect $overrun_q
lappend used $overrun_flop
set enable_flop [nearest_spare flop [centre $overrun_flop]]
if {[spare_group $enable_flop] ne [spare_group $overrun_flop]} {
  puts "eco: note: the two flops come from groups [spare_group $overrun_flop] and [spare_group $enable_flop]"
}
set enable_q [new_net {u_apb.irq_enable\[2\]}]
rewire $enable_flop D [new_net eco_enable2_next]
[$enable_flop findITerm Q] connect $enable_q
lappend used $enable_flop

set reference ""
set reference_distance 0
foreach inst [$block getInsts] {
  if {![string match "u_apb.*" [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set reset [$inst findITerm RESET_B]
  if {$clock eq "NULL" || $reset eq "NULL"} continue
  if {![string match "clknet_leaf_*_pclk" [[$clock getNet] getName]]} continue
  set d [distance [centre $inst] [centre $overrun_flop]]
  if {$reference eq "" || $d < $reference_distance} {
    set reference $inst
    set reference_distance $d
  }
}
set pclk_leaf [[$reference findITerm CLK] getNet]
set presetn_net [[$reference findITerm RESET_B] getNet]
set scan_enable_net [[$reference findITerm SCE] getNet]
foreach flop [list $overrun_flop $enable_flop] {
  rewire $flop CLK $pclk_leaf
  rewire $flop RESET_B $presetn_net
  rewire $flop SCE $scan_enable_net
}
puts "eco: flops [$overrun_flop getName] [$enable_flop getName] on [$pclk_leaf getName], [$presetn_net getName],\
  [$scan_enable_net getName] (from [$reference getName])"

# Chain 7 cut
# Between two neighbours of the pclk chain on ungated leaves, nearest the new flops, so that the
# shift paths stay short and on one part of the tree.
set best_pair ""
set best_distance 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  set clock [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $clock eq "NULL"} continue
  if {![string match "clknet_leaf_*_pclk" [[$clock getNet] getName]]} continue
  set net [$scan_in getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} continue
  set previous [$driver getInst]
  if {[string match "spare_*" [$previous getName]]} continue
  if {![string match "clknet_leaf_*_pclk" [[[$previous findITerm CLK] getNet] getName]]} continue
  set d [expr {[distance [centre $previous] [centre $overrun_flop]] + [distance [centre $inst] [centre $enable_flop]]}]
  if {$best_pair eq "" || $d < $best_distance} {
    set best_pair [list $previous $inst]
    set best_distance $d
  }
}
lassign $best_pair chain_before chain_after
rewire $overrun_flop SCD [[$chain_before findITerm Q] getNet]
rewire $enable_flop SCD $overrun_q
rewire $chain_after SCD $enable_q
puts "eco: chain 7 cut between [$chain_before getName] and [$chain_after getName]"

# New gates, each on the free spare of its kind nearest its anchor: a register of release 1.1, or
# (@name) the spare that an earlier gate of the table took
# The read path's mux lands in the group north of the APB logic, so a spare buffer beside the
# word 3 decode drives that long wire. The decode's own cell (nand3_1) gave 1.13 ns of slew there at ss.
set gates {
  id_bit1          mux2  anchor_prdata1 {A0 frame_count1 A1 @high S paddr4_n_upper_zero} eco_id_bit1
  frame_end_n      nand2 anchor_status  {A snapshot_taken B frame_done_taken} eco_frame_end_n
  done_kept_n      nand2 anchor_status  {A status0 B clear0_n} eco_done_kept_n
  overrun_clear_n  nand2 anchor_status  {A write3 B pwdata2} eco_overrun_clear_n
  overrun_hold_n   nand2 anchor_status  {A u_apb.irq_status\[2\] B eco_overrun_clear_n} eco_overrun_hold_n
  overrun_next     oai21 anchor_status  {A1 eco_frame_end_n A2 eco_done_kept_n B1 eco_overrun_hold_n} eco_overrun_next
  enable2_next     mux2  anchor_enable  {A0 u_apb.irq_enable\[2\] A1 pwdata2 S write4} eco_enable2_next
  irq_overrun_n    nand2 anchor_irq     {A u_apb.irq_status\[2\] B u_apb.irq_enable\[2\]} eco_irq_overrun_n
  irq_next         aoi21 anchor_irq     {A1 irq_none A2 eco_irq_overrun_n B1 early_n} eco_irq_next
  read_enable2_n   nand2 anchor_prdata2 {A word4_or_6 B u_apb.irq_enable\[2\]} eco_read_enable2_n
  read_enable2     nor2  @read_enable2_n {A eco_read_enable2_n B paddr3} eco_read_enable2
  word3_buffered   buf   anchor_word3   {A word3_n} eco_word3_n_buffered
  read_bit2        mux2  anchor_prdata2 {A0 u_apb.irq_status\[2\] A1 eco_read_enable2 S eco_word3_n_buffered} eco_read_bit2
  prdata2_next_n   aoi21 anchor_prdata2 {A1 early A2 eco_read_bit2 B1 prdata2_next_old} eco_prdata2_next_n
  prdata2_next     inv   anchor_prdata2 {A eco_prdata2_next_n} eco_prdata2_next
}
set outputs {mux2 X nand2 Y nor2 Y oai21 Y aoi21 Y inv Y buf X}
set chosen {}
foreach {name kind anchor_role pins output} $gates {
  if {[string index $anchor_role 0] eq "@"} {
    set anchor [centre [dict get $chosen [string range $anchor_role 1 end]]]
  } else {
    set anchor [centre [instance [dict get $roles $anchor_role]]]
  }
  set inst [nearest_spare $kind $anchor]
  dict set chosen $name $inst
  set group [spare_group $inst]
  foreach {pin reference} $pins {
    rewire $inst $pin [input_net $reference $group]
  }
  [$inst findITerm [dict get $outputs $kind]] connect [new_net $output]
  lappend used $inst
  puts "eco: $name on [$inst getName]"
}

# Changed pins of release 1.1 cells
# prdata[0]: the ID term of the read value is tied off. prdata[1]: the frame-count term also takes
# word 0, where paddr[4] is low. irq and prdata[2] take their new next states.
set id_cell [instance [dict get $roles id_bit0_cell]]
rewire $id_cell A1 [group_level [nearest_group [centre $id_cell]] 0]
set bit1_cell [instance [dict get $roles id_bit1_cell]]
rewire $bit1_cell A1 [new_net eco_id_bit1]
rewire $bit1_cell A2 [role_net word0_or_6_early]
rewire [instance [dict get $roles irq_register]] D [new_net eco_irq_next]
rewire [instance [dict get $roles prdata2_register]] D [new_net eco_prdata2_next]

# Used spares, for the floorplan check and the integration notes
set handle [open $out_dir/spares_used.txt w]
foreach inst $used {
  lassign [centre $inst] x y
  puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
close $handle
set handle [open $out_dir/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
puts "eco: [llength $used] spare cells used, [dict size $touched] nets touched"

# Edited layout, with the touched nets unrouted
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $out_dir/edited.def

# Clock trunks keep their wider spacing
# The router spaces new wires from special wiring at the layer's minimum, so the trunks' shapes on
# their layers are held grown by the extra spacing that the trunk rule asks for.
set handle [open constraints/grade1.tcl]
set rule [read $handle]
close $handle
regexp {set clock_trunk_layers \{([^\}]*)\}} $rule -> trunk_layers
regexp {set clock_trunk_spacing_scale (\S+)} $rule -> trunk_spacing_scale
set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { dict set trunks $name 1 }
}
puts "eco: [dict size $trunks] clock trunk nets held with spacing x$trunk_spacing_scale on $trunk_layers"

# Every other signal net becomes special wiring, shape for shape
set held 0
set shapes 0
set held_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set grow 0
      if {[dict exists $trunks [$net getName]] && [$layer getName] in $trunk_layers} {
        set grow [expr {int(($trunk_spacing_scale - 1) * [$layer getSpacing])}]
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_wires $special
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# Route the touched nets
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
check_antennas -report_file $out_dir/antennas.rpt

# Markers of this route
# The grown trunk shapes also touch some of their held neighbours, which the report counts, but those
# are not in the real layout. A marker on a routed net fails the change.
set handle [open $out_dir/route_drc.rpt]
set markers 0
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} { incr markers }
  }
}
close $handle
if {$markers} { error "eco: $markers routing markers on the touched nets" }

# Only the touched nets' wiring is kept: the special copies go before the DEF is written
foreach special $held_wires { odb::dbSWire_destroy $special }
write_def $out_dir/routed_nets.def
