# Second cuts in the vias at the outputs of the clock drivers, for electromigration

# Cut layers that get a second cut, unless the revision's settings name others
if {![info exists clock_cut_layers]} { set clock_cut_layers {mcon via via2 via3} }

# Rectangles as {x1 y1 x2 y2} in database units
proc cut_rect_shift {rect dx dy} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

proc cut_rect_union {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}

# Distance between two rectangles as the kit's spacing rules measure it, corner to corner along the
# diagonal, zero where they touch and negative where they overlap
proc cut_rect_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set gy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$gx < 0 && $gy < 0} { return [expr {max($gx, $gy)}] }
  if {$gx <= 0} { return $gy }
  if {$gy <= 0} { return $gx }
  return [expr {hypot($gx, $gy)}]
}

# Whether two rectangles meet only at a corner
proc cut_rect_corner {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max($bx1 - $ax2, $ax1 - $bx2) == 0 && max($by1 - $ay2, $ay1 - $by2) == 0}]
}

proc cut_rect_width {rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {min($x2 - $x1, $y2 - $y1)}]
}

# Whether the rectangles cover a rectangle together
proc cut_rect_covered {rect covers} {
  set left [list $rect]
  foreach cover $covers {
    lassign $cover cx1 cy1 cx2 cy2
    set next {}
    foreach piece $left {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$cx1 > $x1} { lappend next [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
      set mx1 [expr {max($x1, $cx1)}]
      set mx2 [expr {min($x2, $cx2)}]
      if {$cy1 > $y1} { lappend next [list $mx1 $y1 $mx2 $cy1] }
      if {$cy2 < $y2} { lappend next [list $mx1 $cy2 $mx2 $y2] }
    }
    set left $next
  }
  return [expr {[llength $left] == 0}]
}

# Shapes of a via by layer name, relative to its origin
proc cut_via_shapes {via} {
  set shapes {}
  foreach box [$via getBoxes] {
    dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# Wire of a net as a list of steps: {path layer type rule}, {point x y ext property},
# {via object kind}, {rect dx1 dy1 dx2 dy2}, {iterm object} and {bterm object}.
# Other wire forms (junctions, shorts, virtual wires) are refused with an error.
proc cut_decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list path $layer $type $rule]
      }
      4 {
        lassign [$decoder getPoint] x y
        lappend steps [list point $x $y "" [$decoder getProperty]]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        lappend steps [list point $x $y $ext [$decoder getProperty]]
      }
      6 { lappend steps [list via [$decoder getVia] block] }
      7 { lappend steps [list via [$decoder getTechVia] tech] }
      8 { lappend steps [list rect {*}[$decoder getRect]] }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      12 { break }
      default { error "wire step $op is not read here" }
    }
  }
  return $steps
}

# The wire written again from its steps, with some vias replaced: a dict of step index to block via
proc cut_encode_wire {wire steps replace} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      point {
        lassign $step - x y ext property
        # A third number is read as an extension, so a point with a property and none is refused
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

# Shapes of a wire as {layer box} for pieces and {via name x y} for vias, to hold a rewritten wire
# to the one it replaces
proc cut_wire_shapes {wire} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Wire pieces and vias of the decoded steps as edges between nodes {layer x y}. Pieces are split
# where another point of the net lies on them, so that a branch from mid-piece is seen.
proc cut_wire_graph {steps} {
  set pieces {}
  set vias {}
  set layer ""
  set last ""
  set index 0
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        set layer [[lindex $step 1] getName]
        set last ""
      }
      point {
        set point [lrange $step 1 2]
        if {$last ne "" && $last ne $point} { lappend pieces [list $layer {*}$last {*}$point] }
        set last $point
      }
      via {
        set via [lindex $step 1]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend vias [list $index $via $bottom $top {*}$last]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    incr index
  }

  set points {}
  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2
    dict set points $layer [list $x1 $y1] 1
    dict set points $layer [list $x2 $y2] 1
  }
  foreach via $vias {
    lassign $via - - bottom top x y
    dict set points $bottom [list $x $y] 1
    dict set points $top [list $x $y] 1
  }

  set edges {}
  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2
    set stops [list [list $x1 $y1] [list $x2 $y2]]
    foreach point [dict keys [dict get $points $layer]] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend stops $point
      }
    }
    set stops [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $stops]]]
    set stops [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $stops]
    foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
      dict lappend edges [list $layer {*}$a] [list wire [list $layer {*}$b]]
      dict lappend edges [list $layer {*}$b] [list wire [list $layer {*}$a]]
    }
  }
  foreach via $vias {
    lassign $via index object bottom top x y
    dict lappend edges [list $bottom $x $y] [list via [list $top $x $y] $index up]
    dict lappend edges [list $top $x $y] [list via [list $bottom $x $y] $index down]
  }
  return [list $edges $vias]
}

# Single-cut vias on the way up from the driver's pin to the net's first branch, as
# {step index, via, x, y, direction of the wire that follows or ""}
proc cut_driver_chain {steps pin_shapes} {
  global clock_cut_layers
  lassign [cut_wire_graph $steps] edges vias

  # The via on the pin, where the way out starts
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
  if {[llength $starts] != 1} { return [list [llength $starts] {}] }

  set chain {}
  set seen {}
  lassign [lindex $starts 0] index object bottom top x y
  set node [list $top $x $y]
  set came [list $bottom $x $y]
  set current [list $index $object $x $y]
  while {1} {
    set onward {}
    foreach edge [dict get $edges $node] {
      if {[lindex $edge 1] ne $came} { lappend onward $edge }
    }
    set heading ""
    if {[llength $onward] == 1 && [lindex $onward 0 0] eq "wire"} {
      lassign [lindex $onward 0 1] - nx ny
      lassign $node - x y
      set heading [expr {$nx > $x ? "east" : $nx < $x ? "west" : $ny > $y ? "north" : "south"}]
    }
    if {$current ne ""} {
      lassign $current index object x y
      set cut [cut_via_shapes $object]
      set layer [[[$object getBottomLayer] getUpperLayer] getName]
      if {$layer in $clock_cut_layers && [llength [dict get $cut $layer]] == 1} {
        lappend chain [list $index $object $x $y $heading]
      }
      set current ""
    }
    if {[llength $onward] != 1 || [dict exists $seen $node]} break
    dict set seen $node 1
    lassign [lindex $onward 0] kind next index direction
    if {$kind eq "via"} {
      if {$direction ne "up"} break
      lassign $next - x y
      set current [list $index [lindex [lsearch -inline -index 0 $vias $index] 1] $x $y]
    }
    set came $node
    set node $next
  }
  return [list 1 $chain]
}

# Shapes round the given places, by layer: {layer owner net rect}, where owner names the net, pin
# or obstruction and net is "" for obstructions. Windows are {x1 y1 x2 y2}.
proc cut_neighbourhood {windows layers} {
  set block [ord::get_db_block]
  set bin 5000
  set active {}
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict set active $bx,$by 1 }
    }
  }
  set found {}
  set add {{layer owner net rect} {
    upvar 1 active active found found bin bin layers layers
    if {$layer ni $layers} return
    lassign $rect x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {[dict exists $active $bx,$by]} {
          dict lappend found $bx,$by [list $layer $owner $net $rect]
        }
      }
    }
  }}

  # Routed wires and their vias
  set via_shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {![dict exists $via_shapes $via]} { dict set via_shapes $via [cut_via_shapes $via] }
        lassign [$shape getViaXY] x y
        dict for {layer rects} [dict get $via_shapes $via] {
          foreach rect $rects { apply $add $layer $name $name [cut_rect_shift $rect $x $y] }
        }
      } else {
        apply $add [[$shape getTechLayer] getName] $name $name \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Supply wiring
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {![dict exists $via_shapes $via]} { dict set via_shapes $via [cut_via_shapes $via] }
          lassign [$box getViaXY] x y
          dict for {layer rects} [dict get $via_shapes $via] {
            foreach rect $rects { apply $add $layer $name $name [cut_rect_shift $rect $x $y] }
          }
        } else {
          apply $add [[$box getTechLayer] getName] $name $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Pins and obstructions of the cells and macros
  set rect [odb::Rect]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin && !$near} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        if {[dict exists $active $bx,$by]} { set near 1; break }
      }
    }
    if {!$near} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer pin_rect
        apply $add [$layer getName] $name/[[$iterm getMTerm] getName] $net_name \
          [list [$pin_rect xMin] [$pin_rect yMin] [$pin_rect xMax] [$pin_rect yMax]]
      }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $rect
      apply $add [$layer getName] "obstruction of $name" "" [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        apply $add [[$box getTechLayer] getName] "pin [$bterm getName]" $net_name \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $bin $found]
}

# Shapes near a rectangle, from cut_neighbourhood's bins
proc cut_shapes_near {neighbourhood layer rect reach} {
  lassign $neighbourhood bin found
  lassign $rect x1 y1 x2 y2
  set shapes {}
  for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
      if {![dict exists $found $bx,$by]} continue
      foreach shape [dict get $found $bx,$by] {
        if {[lindex $shape 0] eq $layer} { lappend shapes $shape }
      }
    }
  }
  return [lsort -unique $shapes]
}

# Spacing that a new shape of a net needs on a layer from another net's shape
proc cut_spacing_needed {layer width other_width net other} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getType] eq "CUT"} { return [$tech_layer getSpacing] }
  set spacing [$tech_layer findV55Spacing [expr {max($width, $other_width)}] 0]
  foreach name [list $net $other] {
    if {$name eq ""} continue
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net eq "NULL"} continue
    set rule [$db_net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set layer_rule [$rule getLayerRule $tech_layer]
    if {$layer_rule ne "NULL"} { set spacing [expr {max($spacing, [$layer_rule getSpacing])}] }
  }
  return $spacing
}

# First shape that a new shape of a net would come too near, or "" if none
proc cut_clash {neighbourhood layer rect net keep} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [cut_rect_width $rect]
  foreach shape [cut_shapes_near $neighbourhood $layer $rect $dbu] {
    lassign $shape - owner other other_rect
    if {$other_rect in $keep} continue
    set gap [cut_rect_gap $rect $other_rect]
    if {$other eq $net} {
      # Metal of the own net may overlap or abut the new shape, but not leave a gap below the
      # spacing or meet it at a corner alone. A cut of the own net needs the full spacing.
      set metal [expr {[[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"}]
      if {$metal && ($gap < 0 || ($gap == 0 && ![cut_rect_corner $rect $other_rect]))} continue
      set spacing [cut_spacing_needed $layer $width [cut_rect_width $other_rect] "" ""]
    } elseif {$other eq ""} {
      # The router's check takes an obstruction as wide metal whatever its own width, so a new shape
      # keeps the spacing of the widest metal from it (an SRAM's met4 beside its clock pin)
      set spacing [cut_spacing_needed $layer $width 1000000000 "" ""]
    } else {
      set spacing [cut_spacing_needed $layer $width [cut_rect_width $other_rect] $net $other]
    }
    if {$gap < $spacing} {
      return [format "%s %.3f um from %s, %.3f needed" $layer [expr {max($gap, 0) / double($dbu)}] $owner \
        [expr {$spacing / double($dbu)}]]
    }
  }
  return ""
}

# Offsets of a second cut from the first in database units: one pitch along each axis, the
# direction of the wire that follows and the last one taken first, then every offset on a 20 nm
# grid whose cut lies between the spacing and 40 nm more from the first, nearest first.
proc cut_offsets {via preferred} {
  set cut_layer [[$via getBottomLayer] getUpperLayer]
  lassign [lindex [dict get [cut_via_shapes $via] [$cut_layer getName]] 0] x1 y1 x2 y2
  set spacing [$cut_layer getSpacing]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set axes [dict create east [list [expr {$width + $spacing}] 0] west [list [expr {-$width - $spacing}] 0] \
    north [list 0 [expr {$height + $spacing}]] south [list 0 [expr {-$height - $spacing}]]]
  set offsets {}
  foreach direction [concat $preferred {east west north south}] {
    if {$direction eq ""} continue
    set offset [dict get $axes $direction]
    if {$offset ni $offsets} { lappend offsets $offset }
  }
  set ring {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$dbu / 50}]
  set band [expr {$dbu / 25}]
  set reach [expr {max($width, $height) + $spacing + $band}]
  for {set dx [expr {-$reach / $step * $step}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-$reach / $step * $step}]} {$dy <= $reach} {incr dy $step} {
      set gap [cut_rect_gap [list $x1 $y1 $x2 $y2] [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
        [expr {$x2 + $dx}] [expr {$y2 + $dy}]]]
      if {$gap >= $spacing && $gap < $spacing + $band && [list $dx $dy] ni $offsets} {
        lappend ring [list [expr {hypot($dx, $dy)}] $dx $dy]
      }
    }
  }
  foreach entry [lsort -real -index 0 $ring] { lappend offsets [lrange $entry 1 2] }
  return $offsets
}

# Shapes of a via with a second cut at an offset, relative to its origin, by layer. The metal of
# the two cuts is joined into one rectangle, but on the pin's layer each cut keeps its own, since
# the pin's metal joins them.
proc cut_pair_shapes {via dx dy on_pin} {
  set cut_layer [[[$via getBottomLayer] getUpperLayer] getName]
  set bottom [[$via getBottomLayer] getName]
  set shapes {}
  dict for {layer rects} [cut_via_shapes $via] {
    set rect [lindex $rects 0]
    foreach other [lrange $rects 1 end] { set rect [cut_rect_union $rect $other] }
    set moved [cut_rect_shift $rect $dx $dy]
    if {$layer eq $cut_layer || ($layer eq $bottom && $on_pin)} {
      dict set shapes $layer [list $rect $moved]
    } else {
      dict set shapes $layer [list [cut_rect_union $rect $moved]]
    }
  }
  return $shapes
}

# Via with a second cut, made once for each via, offset and kind
proc cut_pair_via {via dx dy on_pin} {
  set block [ord::get_db_block]
  set name [$via getName]_[expr {$on_pin ? "pin_pair" : "pair"}]_[expr {$dx < 0 ? "w" : "e"}][expr {abs($dx)}]
  append name _[expr {$dy < 0 ? "s" : "n"}][expr {abs($dy)}]
  set pair [$block findVia $name]
  if {$pair ne "NULL"} { return $pair }
  set pair [odb::dbVia_create $block $name]
  set tech [ord::get_db_tech]
  dict for {layer rects} [cut_pair_shapes $via $dx $dy $on_pin] {
    foreach rect $rects { odb::dbBox_create $pair [$tech findLayer $layer] {*}$rect }
  }
  return $pair
}

# A clock driver's whole current passes through every via between its output pin and the first
# branch of its net, where the router leaves single cuts. Each gets a second cut of the same via
# beside it where the kit's spacing rules to every other shape hold, and the place is reported by net
# and pin where none fits. Only via definitions change, the wires stay where they are.
proc add_clock_cuts {report} {
  global clock_cut_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set done 0
  set refused 0
  set skipped {}

  # Ways out of the drivers' pins
  set sites {}
  set layers {}
  # Nets of the clock trees, and signal nets driven by a master of clock_cut_driver_masters
  set cut_nets [dict keys [clock_tree_nets]]
  if {[info exists ::clock_cut_driver_masters]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::clock_cut_driver_masters} continue
      # The planned test and reset trees are dont_touch and held still in mission mode; a second cut
      # at their drivers buys no EM margin, and on a scan_en tree net it left a met1 hole under the
      # kit's minimum.
      if {[$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getName] ni $cut_nets} { lappend cut_nets [$net getName] }
      }
    }
  }
  foreach name $cut_nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} {
      dict lappend skipped "driven by a block pin" $name
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict lappend skipped "not routed" $name
      continue
    }
    set pin_shapes {}
    foreach geometry [$driver getGeometries] {
      lassign $geometry layer rect
      lappend pin_shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {[catch {cut_decode_wire $wire} steps]} {
      dict lappend skipped "wire not read ($steps)" $name
      continue
    }
    lassign [cut_driver_chain $steps $pin_shapes] starts chain
    if {$starts != 1} {
      dict lappend skipped "$starts vias on the driver's pin" $name
      continue
    }
    set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    dict set sites $name [list $pin $pin_shapes $steps $chain]
    foreach link $chain {
      set via [lindex $link 1]
      lappend layers [[$via getBottomLayer] getName] [[[$via getBottomLayer] getUpperLayer] getName] \
        [[$via getTopLayer] getName]
    }
  }
  set layers [lsort -unique $layers]

  # Shapes within 2 um of every via of the chains
  set windows {}
  dict for {name site} $sites {
    foreach link [lindex $site 3] {
      lassign $link - - x y
      lappend windows [list [expr {$x - 2 * $dbu}] [expr {$y - 2 * $dbu}] [expr {$x + 2 * $dbu}] [expr {$y + 2 * $dbu}]]
    }
  }
  set neighbourhood [cut_neighbourhood $windows $layers]

  # Second cuts, the direction of the wire that follows and the last one taken tried first
  dict for {name site} $sites {
    lassign $site pin pin_shapes steps chain
    set replace {}
    set last ""
    foreach link $chain {
      lassign $link index via x y heading
      set cut_layer [[[$via getBottomLayer] getUpperLayer] getName]
      set bottom [[$via getBottomLayer] getName]
      set own {}
      dict for {layer rects} [cut_via_shapes $via] {
        foreach rect $rects { lappend own [cut_rect_shift $rect $x $y] }
      }
      set on_pin [expr {$link eq [lindex $chain 0] && [dict exists $pin_shapes $bottom]}]
      set reasons {}
      set taken ""
      foreach offset [cut_offsets $via [list $heading $last]] {
        lassign $offset dx dy
        set clash ""
        dict for {layer rects} [cut_pair_shapes $via $dx $dy $on_pin] {
          set placed [lmap rect $rects { cut_rect_shift $rect $x $y }]
          if {$layer eq $bottom && $on_pin} {
            # On the pin's own layer the new metal must lie inside the pin
            set covers [lmap {pin_layer rect} $pin_shapes { if {$pin_layer ne $bottom} continue; set rect }]
            if {![cut_rect_covered [lindex $placed 1] $covers]} { set clash "$layer leaves the pin" }
          } elseif {$layer eq $cut_layer} {
            set clash [cut_clash $neighbourhood $layer [lindex $placed 1] $name [list [lindex $placed 0]]]
          } else {
            set clash [cut_clash $neighbourhood $layer [lindex $placed 0] $name $own]
          }
          if {$clash ne ""} break
        }
        if {$clash eq ""} {
          set taken $offset
          break
        }
        if {[llength $reasons] < 4} {
          lappend reasons [format "(%.2f %.2f): %s" [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $clash]
        }
      }
      set where [format "(%.3f %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {$taken eq ""} {
        set tried [llength [cut_offsets $via [list $heading $last]]]
        lappend lines [format "refused  %-36s %-36s %-5s %-22s %d offsets, first: %s" $name $pin $cut_layer $where \
          $tried [join $reasons "; "]]
        incr refused
        continue
      }
      lassign $taken dx dy
      set pair [cut_pair_via $via $dx $dy $on_pin]
      dict set replace $index $pair
      set last [expr {$dy == 0 ? ($dx > 0 ? "east" : "west") : $dx == 0 ? ($dy > 0 ? "north" : "south") : ""}]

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
      lappend lines [format "done     %-36s %-36s %-5s %-22s %s" $name $pin $cut_layer $where [$pair getName]]
      incr done
    }
    if {[dict size $replace]} {
      set wire [[$block findNet $name] getWire]
      set before [cut_wire_shapes $wire]
      cut_encode_wire $wire $steps $replace
      set after [cut_wire_shapes $wire]
      set changed 0
      foreach old $before new $after {
        if {$old eq $new} continue
        if {[lindex $old 0] ne "via" || [lrange $old 2 3] ne [lrange $new 2 3]} {
          error "clock cuts: the wire of $name changed beyond its vias ($old, $new)"
        }
        incr changed
      }
      if {$changed != [dict size $replace]} {
        error "clock cuts: $changed vias of $name changed, [dict size $replace] meant"
      }
    }
  }

  set handle [open $report w]
  puts $handle "Second cuts at the clock drivers: $done done, $refused refused, cut layers $clock_cut_layers"
  if {[info exists ::clock_cut_driver_masters]} {
    puts $handle "Signal nets driven by [join $::clock_cut_driver_masters {, }] are taken as well, but for the dont_touch test and reset trees."
  }
  puts $handle "Each single cut between a driver's pin and the first branch of its net, with the kit's spacing"
  puts $handle "checked to every shape of other nets, cells, macros and block pins, and to the net's own metal."
  puts $handle "The kit's DRC deck is not run here."
  dict for {reason names} $skipped {
    puts $handle "not looked at, $reason: [join [lsort $names] { }]"
  }
  puts $handle ""
  puts $handle [format "%-8s %-36s %-36s %-5s %-22s %s" result net pin cut "at (um)" "via or reasons"]
  foreach line $lines { puts $handle $line }
  close $handle
  puts "clock cuts: $done done, $refused refused"
  return [list $done $refused]
}
