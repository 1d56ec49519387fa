# Second cuts and wider pieces at clock drivers' outputs, on a routed database, cell placement untouched
#
# Three sessions run this script, chosen by CLOCK_CUTS_ECO_PHASE: edit (on the database), route (the
# signal nets taken out, routed alone from the edited DEF with every other wire held) and final.

source flow/common.tcl
source flow/clock_cuts.tcl
set_thread_count $::env(FLOW_THREADS)
set out_dir $::env(CLOCK_CUTS_ECO_OUT)
file mkdir $out_dir
set phase $::env(CLOCK_CUTS_ECO_PHASE)

# Cut layers that get a second cut, layers whose pieces get the wider rule, and the most signal nets
# that one second cut may take out
set exit_cut_layers {mcon via}
set exit_wire_layers {met1 met2}
set exit_most_ripped 2

# Names and figures of the nets to mend: the list of an electromigration report ("Nets that reach a
# limit below Tj ..."), where only clock nets are taken, or a file of names, one a line
proc read_exit_nets {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set nets {}
  if {![regexp -line {^Nets that reach a limit below Tj (\S+) C: (\d+) \((\d+) clock\)$} $text -> tj count clocks]} {
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[llength $line] != 1} { error "clock cuts eco: unparsed line in $path: $line" }
      dict set nets $line "-"
    }
    return $nets
  }
  set inside 0
  set seen 0
  foreach line [split $text \n] {
    if {[string match "Nets that reach a limit below*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {$line eq ""} break
    if {![regexp {^\s+(\S+)\s+(clock|signal)\s+at\s+(\S+) C$} $line -> name kind figure]} {
      error "clock cuts eco: unparsed line in the list of $path: $line"
    }
    incr seen
    if {$kind eq "clock"} { dict set nets $name "$figure C" }
  }
  if {$seen != $count || [dict size $nets] != $clocks} {
    error "clock cuts eco: $path lists $seen of $count nets and [dict size $nets] of $clocks clock nets"
  }
  return $nets
}

# Placement, pins and outline, one line each, to hold the final layout to the input's
proc placement_lines {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lines [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $lines]
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines { puts $handle $line }
  close $handle
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {$lines eq {{}}} { return {} }
  return $lines
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

switch -- $phase {
edit {

# A database, or a DEF on the kit's LEF
set layout $::env(CLOCK_CUTS_ECO_IN)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set exit_nets [read_exit_nets $::env(CLOCK_CUTS_ECO_NETS)]
write_lines $out_dir/placement_before.txt [placement_lines]

# Every other shape within 2 um of the mended nets' drivers
set windows {}
set layers [concat li1 $exit_cut_layers $exit_wire_layers met1 met2 met3]
dict for {name figure} $exit_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock cuts eco: no net $name in $layout" }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend windows [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
set neighbourhood [cut_neighbourhood $windows [lsort -unique $layers]]
set clock_nets [clock_tree_nets]

# Width of the wider rule on each layer: the narrower side of the smallest default via metal there,
# so that a piece between two vias stays inside their metal
set exit_widths {}
foreach via [$tech getVias] {
  if {![$via isDefault]} continue
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $exit_wire_layers} continue
    set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    if {![dict exists $exit_widths $layer] || $width < [dict get $exit_widths $layer]} { dict set exit_widths $layer $width }
  }
}

# Shapes that a new shape of a net comes too near, as {owner net}
proc exit_clashes {layer rect net keep} {
  global neighbourhood
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [cut_rect_width $rect]
  set metal [expr {[[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"}]
  set clashes {}
  foreach shape [cut_shapes_near $neighbourhood $layer $rect $dbu] {
    lassign $shape - owner other other_rect
    if {$other_rect in $keep} continue
    set gap [cut_rect_gap $rect $other_rect]
    if {$other eq $net} {
      if {$metal && ($gap < 0 || ($gap == 0 && ![cut_rect_corner $rect $other_rect]))} continue
      set spacing [cut_spacing_needed $layer $width [cut_rect_width $other_rect] "" ""]
    } elseif {$other eq ""} {
      set spacing [cut_spacing_needed $layer $width 1000000000 "" ""]
    } else {
      set spacing [cut_spacing_needed $layer $width [cut_rect_width $other_rect] $net $other]
    }
    if {$gap < $spacing} { lappend clashes [list $owner $other $layer] }
  }
  return [lsort -unique $clashes]
}

# Whether a clash is with a wire that the router may take up and lay again: an ordinary signal net's
# own routing, outside the clock trees and the nets being mended. Pins, obstructions, supplies and
# the own net stay.
proc rippable {clash net} {
  global block clock_nets exit_nets
  lassign $clash owner other
  if {$other eq "" || $other eq $net || $owner ne $other} { return 0 }
  if {[dict exists $clock_nets $other] || [dict exists $exit_nets $other]} { return 0 }
  set db_net [$block findNet $other]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} { return 0 }
  if {[$db_net getNonDefaultRule] ne "NULL" || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
    return 0
  }
  return 1
}

# Second-cut offsets on a 10 nm grid whose cut keeps between the spacing and 30 nm more from the
# first, nearest first. The 20 nm grid of the cuts step misses the one place on a clkbuf_16 finger
# (a cut at 0.31 um up, on the 0.17 um bar of the pin).
proc exit_offsets {via} {
  set cut_layer [[$via getBottomLayer] getUpperLayer]
  lassign [lindex [dict get [cut_via_shapes $via] [$cut_layer getName]] 0] x1 y1 x2 y2
  set spacing [$cut_layer getSpacing]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$dbu / 100}]
  set band [expr {3 * $step}]
  set reach [expr {max($x2 - $x1, $y2 - $y1) + $spacing + $band}]
  set ring {}
  for {set dx [expr {-$reach / $step * $step}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-$reach / $step * $step}]} {$dy <= $reach} {incr dy $step} {
      set gap [cut_rect_gap [list $x1 $y1 $x2 $y2] [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
        [expr {$x2 + $dx}] [expr {$y2 + $dy}]]]
      if {$gap >= $spacing && $gap < $spacing + $band} { lappend ring [list [expr {hypot($dx, $dy)}] $dx $dy] }
    }
  }
  return [lmap entry [lsort -real -index 0 $ring] { lrange $entry 1 2 }]
}

# Steps from the driver's pin up to the first branch: {via step object x y} and {wire from to},
# with nodes {layer x y}
proc exit_chain {steps pin_shapes} {
  lassign [cut_wire_graph $steps] edges vias
  set starts {}
  foreach via $vias {
    lassign $via index object bottom top x y
    foreach {layer rect} $pin_shapes {
      lassign $rect x1 y1 x2 y2
      if {$layer eq $bottom && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend starts $via
        break
      }
    }
  }
  if {[llength $starts] != 1} { error "[llength $starts] vias on the driver's pin" }
  lassign [lindex $starts 0] index object bottom top x y
  set chain [list [list via $index $object $x $y]]
  set node [list $top $x $y]
  set came [list $bottom $x $y]
  set seen {}
  while {1} {
    set onward {}
    foreach edge [dict get $edges $node] {
      if {[lindex $edge 1] ne $came && [lindex $edge 1] ni [lmap item $onward { lindex $item 1 }]} { lappend onward $edge }
    }
    if {[llength $onward] != 1 || [dict exists $seen $node]} break
    dict set seen $node 1
    lassign [lindex $onward 0] kind next index direction
    if {$kind eq "via"} {
      if {$direction ne "up"} break
      lassign $next - nx ny
      lappend chain [list via $index [lindex [lsearch -inline -index 0 $vias $index] 1] $nx $ny]
    } else {
      lappend chain [list wire $node $next]
    }
    set came $node
    set node $next
  }
  return $chain
}

# Path steps whose wire lies wholly on the given nodes of one layer, as a dict of step index to 1.
# A path may end in a via, but no wire may follow it.
proc exit_paths {steps layer nodes} {
  set found {}
  set index 0
  set current ""
  foreach step [concat $steps [list [list path "" "" ""]]] {
    switch -- [lindex $step 0] {
      path {
        if {$current ne "" && $current_layer eq $layer && [llength $points] >= 2 && !$beyond} {
          set inside 1
          foreach point $points {
            if {[list $layer {*}$point] ni $nodes} { set inside 0 }
          }
          if {$inside} { dict set found $current 1 }
        }
        set current $index
        set current_layer [expr {[lindex $step 1] eq "" ? "" : [[lindex $step 1] getName]}]
        set points {}
        set via_seen 0
        set beyond 0
      }
      point {
        if {$via_seen} { set beyond 1 } else { lappend points [lrange $step 1 2] }
      }
      via { set via_seen 1 }
    }
    incr index
  }
  return $found
}

# The net's rule with wider metal on the given layers, made once from its present rule
proc exit_rule {net} {
  global exit_widths
  set block [ord::get_db_block]
  set old [$net getNonDefaultRule]
  set name [expr {$old eq "NULL" ? "clock_exit" : "[$old getName]_exit"}]
  foreach rule [$block getNonDefaultRules] {
    if {[$rule getName] eq $name} { return $rule }
  }
  set rule [odb::dbTechNonDefaultRule_create $block $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set old_rule [expr {$old eq "NULL" ? "NULL" : [$old getLayerRule $layer]}]
    if {$old_rule eq "NULL" && ![dict exists $exit_widths [$layer getName]]} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    if {$old_rule ne "NULL"} {
      $layer_rule setWidth [$old_rule getWidth]
      $layer_rule setSpacing [$old_rule getSpacing]
    } else {
      $layer_rule setWidth [$layer getWidth]
    }
    if {[dict exists $exit_widths [$layer getName]]} { $layer_rule setWidth [dict get $exit_widths [$layer getName]] }
  }
  return $rule
}

# The wire written again, with some vias replaced (step index to block via) and the rules of its
# paths set: steps in rules take that layer rule or "" (drawn at the layer's own width)
proc exit_encode_wire {wire steps replace rules} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {[dict exists $rules $index]} { set rule [dict get $rules $index] }
        if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      point {
        lassign $step - x y ext property
        if {$ext ne ""} {
          $encoder addPoint $x $y $ext $property
        } elseif {$property == 0} {
          $encoder addPoint $x $y
        } else {
          error "a wire point with property $property is not written here"
        }
      }
      via {
        lassign $step - via kind
        if {[dict exists $replace $index]} {
          $encoder addVia [dict get $replace $index]
        } elseif {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect { $encoder addRect {*}[lrange $step 1 4] }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
    }
    incr index
  }
  $encoder end
}

# Mend each net
set ripped {}
set lines {}
set fixed 0
set not_fixed 0
dict for {name figure} $exit_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  set wire [$net getWire]
  if {$driver eq "" || $wire eq "NULL"} {
    lappend lines [list $name $figure "-" "no driving cell or no routing" "none" "-" "-" "-"]
    incr not_fixed
    continue
  }
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set pin_shapes {}
  foreach geometry [$driver getGeometries] {
    lassign $geometry layer rect
    lappend pin_shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {[catch {cut_decode_wire $wire} steps] || [catch {exit_chain $steps $pin_shapes} chain]} {
    lappend lines [list $name $figure $pin "wire not read ($chain)" "none" "-" "-" "-"]
    incr not_fixed
    continue
  }

  set replace {}
  set rules {}
  set causes {}
  set fixes {}
  set open {}
  set cuts_before {}
  set cuts_after {}
  set net_ripped {}

  # Second cuts
  set first [lindex $chain 0]
  foreach link $chain {
    if {[lindex $link 0] ne "via"} continue
    lassign $link - index via x y
    set cut_layer [[[$via getBottomLayer] getUpperLayer] getName]
    set count [llength [dict get [cut_via_shapes $via] $cut_layer]]
    lappend cuts_before "$cut_layer $count"
    if {$cut_layer ni $exit_cut_layers || $count != 1} {
      lappend cuts_after "$cut_layer $count"
      continue
    }
    set bottom [[$via getBottomLayer] getName]
    set on_pin [expr {$link eq $first && [dict exists $pin_shapes $bottom]}]
    set own {}
    dict for {layer rects} [cut_via_shapes $via] {
      foreach rect $rects { lappend own [cut_rect_shift $rect $x $y] }
    }

    # Offsets with nothing in the way, or only wires that may be taken out; the fewest such nets,
    # then the nearest
    set best ""
    set reasons {}
    foreach offset [exit_offsets $via] {
      lassign $offset dx dy
      set fatal ""
      set nets {}
      dict for {layer rects} [cut_pair_shapes $via $dx $dy $on_pin] {
        set placed [lmap rect $rects { cut_rect_shift $rect $x $y }]
        if {$layer eq $bottom && $on_pin} {
          set covers [lmap {pin_layer rect} $pin_shapes { if {$pin_layer ne $bottom} continue; set rect }]
          if {![cut_rect_covered [lindex $placed 1] $covers]} { set fatal "$layer leaves the pin" }
          continue
        } elseif {$layer eq $cut_layer} {
          set clashes [exit_clashes $layer [lindex $placed 1] $name [list [lindex $placed 0]]]
        } else {
          set clashes [exit_clashes $layer [lindex $placed 0] $name $own]
        }
        foreach clash $clashes {
          if {[rippable $clash $name]} {
            lappend nets [lindex $clash 1]
          } elseif {$fatal eq ""} {
            set fatal "[lindex $clash 2] of [lindex $clash 0]"
          }
        }
        if {$fatal ne ""} break
      }
      set nets [lsort -unique $nets]
      set new_nets [lmap other $nets { if {$other in $ripped} continue; set other }]
      if {$fatal eq "" && [llength $new_nets] <= $exit_most_ripped
          && ($best eq "" || [llength $new_nets] < [llength [lindex $best 2]])} {
        set best [list $offset $nets $new_nets]
        if {[llength $new_nets] == 0} break
      }
      if {$fatal ne ""} { dict incr reasons $fatal }
    }
    set where "$cut_layer at ([microns $x] [microns $y])"
    if {$best eq ""} {
      set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $reasons] 0 5]
      lappend causes "$where: single cut, every place for a second is blocked ([join [lmap {reason n} $worst { set reason }] {, }])"
      lappend open $where
      lappend cuts_after "$cut_layer 1"
      continue
    }
    lassign $best offset nets new_nets
    lassign $offset dx dy
    set pair [cut_pair_via $via $dx $dy $on_pin]
    dict set replace $index $pair
    lappend cuts_after "$cut_layer 2"
    if {[llength $nets]} {
      lappend causes "$where: single cut, the second blocked by [join $nets {, }]"
    } else {
      lappend causes "$where: single cut, no second on the cuts step's 20 nm grid of offsets"
    }
    lappend fixes "$where: second cut at ([microns $dx] [microns $dy])[expr {[llength $new_nets] ? ", [join $new_nets {, }] routed again" : ""}]"
    foreach other $new_nets {
      lappend ripped $other
      lappend net_ripped $other
    }

    # The new shapes join the neighbourhood as the net's own
    lassign $neighbourhood bin found
    dict for {layer rects} [cut_via_shapes $pair] {
      foreach rect $rects {
        lassign [cut_rect_shift $rect $x $y] x1 y1 x2 y2
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend found $bx,$by [list $layer $name $name [list $x1 $y1 $x2 $y2]]
          }
        }
      }
    }
    set neighbourhood [list $bin $found]
  }

  # Wider rule on the pieces between the vias of the way out, taken as runs of pieces in line
  set runs {}
  foreach link $chain {
    if {[lindex $link 0] ne "wire"} continue
    lassign $link - from to
    set layer [lindex $from 0]
    if {$layer ni $exit_wire_layers} continue
    set last [lindex $runs end]
    if {[llength $last] && [lindex $last end] eq $from && [lindex $last 0 0] eq $layer
        && ([lindex $last 0 1] == [lindex $to 1] || [lindex $last 0 2] == [lindex $to 2])} {
      lset runs end [concat $last [list $to]]
    } else {
      lappend runs [list $from $to]
    }
  }
  set own_metal {}
  foreach link $chain {
    if {[lindex $link 0] ne "via"} continue
    lassign $link - index via x y
    if {[dict exists $replace $index]} { set via [dict get $replace $index] }
    dict for {layer rects} [cut_via_shapes $via] {
      foreach rect $rects { dict lappend own_metal $layer [cut_rect_shift $rect $x $y] }
    }
  }
  set widened {}
  set wide_nodes {}
  foreach run $runs {
    set layer [lindex $run 0 0]
    lassign [lindex $run 0] - x1 y1
    lassign [lindex $run end] - x2 y2
    set half [expr {[dict get $exit_widths $layer] / 2}]
    set rect [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] \
      [expr {max($y1, $y2) + $half}]]
    set where "$layer ([microns $x1] [microns $y1])-([microns $x2] [microns $y2])"
    set clashes [exit_clashes $layer $rect $name {}]
    set fatal [lmap clash $clashes { if {[rippable $clash $name]} continue; set clash }]
    if {[llength $fatal]} {
      lappend causes "$where: [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] um piece, no room to widen it\
        ([lindex $fatal 0 2] of [lindex $fatal 0 0])"
      lappend open $where
      continue
    }
    set nets [lsort -unique [lmap clash $clashes { lindex $clash 1 }]]
    set covers [expr {[dict exists $own_metal $layer] ? [dict get $own_metal $layer] : {}}]
    set inside [expr {[cut_rect_covered $rect $covers] ? "inside the vias' metal" : "beyond the vias' metal"}]
    dict lappend wide_nodes $layer {*}$run
    lappend widened $where
    lappend causes "$where: [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] um piece between the vias"
    lappend fixes "$where: drawn [microns [dict get $exit_widths $layer]] um wide, $inside[expr {[llength $nets] ? ", [join $nets {, }] routed again" : ""}]"
    foreach other $nets {
      if {$other ni $ripped} { lappend ripped $other }
      lappend net_ripped $other
    }
  }
  if {[llength $widened]} {
    set wide_steps {}
    dict for {layer nodes} $wide_nodes {
      set wide_steps [dict merge $wide_steps [exit_paths $steps $layer $nodes]]
    }
    if {[dict size $wide_steps] == 0} {
      lappend causes "no path of the wire holds the pieces [join $widened {, }] alone"
      lappend open $widened
      set fixes [lmap fix $fixes { if {[lsearch -exact $widened [lindex [split $fix :] 0]] >= 0} continue; set fix }]
      set widened {}
    }
  }
  if {[llength $widened]} {
    set rule [exit_rule $net]
    set index 0
    foreach step $steps {
      if {[lindex $step 0] eq "path"} {
        lassign $step - layer type old
        set layer_rule [$rule getLayerRule $layer]
        if {[dict exists $wide_steps $index]} {
          dict set rules $index $layer_rule
        } elseif {$old ne "" && [$layer getName] in $exit_wire_layers} {
          # The old rule's width here is the layer's own, so these paths are drawn as they were
          if {[$old getWidth] != [$layer getWidth]} { error "clock cuts eco: $name: rule width on [$layer getName] is not the layer's" }
          dict set rules $index ""
        } elseif {$old ne ""} {
          dict set rules $index $layer_rule
        }
      }
      incr index
    }
    $net setNonDefaultRule $rule
  }

  # The wire written again, held to the old one: the same shapes but the new vias and wider pieces
  if {[dict size $replace] || [dict size $rules]} {
    set before [cut_wire_shapes $wire]
    exit_encode_wire $wire $steps $replace $rules
    set after [cut_wire_shapes $wire]
    if {[llength $before] != [llength $after]} { error "clock cuts eco: the wire of $name changed its shape count" }
    foreach old $before new $after {
      if {$old eq $new} continue
      if {[lindex $old 0] eq "via" && [lrange $old 2 3] eq [lrange $new 2 3]} continue
      if {[lindex $old 0] eq [lindex $new 0] && [lindex $old 0] in $exit_wire_layers} continue
      error "clock cuts eco: the wire of $name changed beyond its vias and pieces ($old, $new)"
    }
  }

  set net_ripped [lsort -unique $net_ripped]
  set result [expr {[llength $open] ? "not fixed" : "fixed"}]
  if {[llength $open]} { incr not_fixed } else { incr fixed }
  lappend lines [list $name $figure $pin [join $causes "; "] [expr {[llength $fixes] ? [join $fixes "; "] : "none"}] \
    [join $cuts_before ", "] [join $cuts_after ", "] [expr {[llength $net_ripped] ? [join $net_ripped " "] : "-"}] $result]
}

# Taken-out wires
set ripped [lsort -unique $ripped]
foreach name $ripped {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_lines $out_dir/nets_ripped.txt $ripped
write_def $out_dir/edited.def

set handle [open $out_dir/clock_cuts_eco.rpt w]
puts $handle "Clock drivers' ways out: [dict size $exit_nets] nets, $fixed fixed, $not_fixed not fixed, [llength $ripped] signal nets routed again"
puts $handle "written by flow/clock_cuts_eco.tcl"
puts $handle "layout $layout, nets from $::env(CLOCK_CUTS_ECO_NETS)"
puts $handle "second cuts on $exit_cut_layers with at most $exit_most_ripped signal nets taken out for each; wider pieces on\
  [join [lmap {layer width} $exit_widths { format "%s %s um" $layer [microns $width] }] {, }]"
puts $handle "cuts are counted on the way up from the driver's pin to the first branch"
puts $handle ""
foreach line $lines {
  lassign $line name figure pin cause fix before after nets result
  if {$result eq ""} { set result "not fixed" }
  puts $handle [format "%-9s %s (%s, limit reached at %s)" $result $name $pin $figure]
  puts $handle "  cause:       $cause"
  puts $handle "  fix:         $fix"
  puts $handle "  cuts before: $before"
  puts $handle "  cuts after:  $after"
  puts $handle "  routed again: $nets"
}
close $handle
puts "clock cuts eco: $fixed fixed, $not_fixed not fixed, [llength $ripped] signal nets to route again"
}

route {

# Taken-out nets routed alone, from the edited DEF. Every other net becomes special wiring, shape for
# shape, so that the router can neither move nor route it again.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out_dir/edited.def
set block [ord::get_db_block]
set ripped [read_lines $out_dir/nets_ripped.txt]
set touched {}
foreach name $ripped { dict set touched $name 1 }

# The router spaces new wires from special wiring at the layer's minimum, so the trunks' shapes on
# their layers are held grown by the extra spacing that the trunk rule asks for.
set handle [open constraints/grade1.tcl]
set grade1 [read $handle]
close $handle
regexp {set clock_trunk_layers \{([^\}]*)\}} $grade1 -> trunk_layers
regexp {set clock_trunk_spacing_scale (\S+)} $grade1 -> trunk_spacing_scale
set trunks {}
dict for {name kinds} [clock_tree_nets] {
  if {[lindex $kinds 0] eq "trunk"} { dict set trunks $name 1 }
}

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
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set grow 0
      if {[dict exists $trunks [$net getName]] && [$layer getName] in $trunk_layers} {
        set grow [expr {int(($trunk_spacing_scale - 1) * [$layer getSpacing])}]
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_wires $special
}
puts "clock cuts eco: [llength $held_wires] nets held as special wiring, [llength $ripped] to route"

if {[llength $ripped]} {
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
  global_route -verbose
  detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
  check_antennas -report_file $out_dir/antennas.rpt

  # A marker on a routed net fails the change. The grown trunk shapes also touch some held
  # neighbours, which are not in the real layout.
  set handle [open $out_dir/route_drc.rpt]
  set markers 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} { incr markers }
    }
  }
  close $handle
  if {$markers} { error "clock cuts eco: $markers routing markers on the nets routed again" }
  foreach name $ripped {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "clock cuts eco: $name was not routed" }
  }
}

foreach special $held_wires { odb::dbSWire_destroy $special }
write_def $out_dir/routed_nets.def
}

final {

# Spliced layout: placement held to the input's, routing rules and antennas on the whole layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CLOCK_CUTS_ECO_SPLICED)
set before [read_lines $out_dir/placement_before.txt]
set after [placement_lines]
foreach line $before { set held($line) 1 }
set moved 0
foreach line $after {
  if {![info exists held($line)]} {
    if {$moved < 10} { puts "clock cuts eco: changed: $line" }
    incr moved
  }
}
if {[llength $before] != [llength $after]} { incr moved [expr {abs([llength $before] - [llength $after])}] }
set violations [count_route_violations $out_dir/route_drc_final.rpt]
set antennas [check_antennas -report_file $out_dir/antennas_final.rpt]
set ripped [read_lines $out_dir/nets_ripped.txt]

set handle [open $out_dir/clock_cuts_eco.rpt a]
puts $handle ""
puts $handle "Spliced layout $::env(CLOCK_CUTS_ECO_SPLICED)"
puts $handle "cells, block pins or outline changed: $moved"
puts $handle "signal nets routed again: [llength $ripped]"
puts $handle "routing violations on the whole layout: $violations"
puts $handle "antenna violations: $antennas"
close $handle
puts "clock cuts eco: placement lines changed $moved, routing violations $violations, antenna violations $antennas"

write_db $out_dir/ofe.odb
write_def $out_dir/ofe.def
write_verilog $out_dir/ofe.v
if {$moved || $violations || $antennas} { error "clock cuts eco: the changed layout moved a cell or breaks a routing rule" }
}

default { error "clock cuts eco: unknown phase $phase" }
}
