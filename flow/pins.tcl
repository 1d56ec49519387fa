# Pins from flow/pin_table.tsv, sourced by the floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width_um [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height_um [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Bus ranges such as grid_data[0:31] stand for their bits in the order written
proc table_pins {field} {
  set pins {}
  foreach word [split $field " "] {
    if {$word eq ""} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
      lappend pins $word
    } else {
      error "pins: '$word' is neither a port nor a bus range"
    }
  }
  return $pins
}

# Table
set table_file flow/pin_table.tsv
set table [open $table_file]
set line_number 0
set header {group edge layer first_um pitch_um pins faces}
set pin_rows {}
set seen_header 0
while {[gets $table line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {!$seen_header} {
    if {$fields ne $header} { error "pins: $table_file:$line_number: header is not '$header'" }
    set seen_header 1
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "pins: $table_file:$line_number: [llength $fields] fields, [llength $header] expected"
  }
  lassign $fields group edge layer first pitch names faces
  if {$edge ni {west east south}} { error "pins: $table_file:$line_number: no pins on edge '$edge'" }
  if {![string is double -strict $first] || ![string is double -strict $pitch] || $pitch <= 0} {
    error "pins: $table_file:$line_number: position '$first' or pitch '$pitch' is not a number of um"
  }
  lappend pin_rows [list $group $edge $layer $first $pitch [table_pins $names]]
}
close $table
if {![llength $pin_rows]} { error "pins: $table_file has no rows" }

# Table against the ports
set wanted [dict create]
foreach row $pin_rows {
  lassign $row group edge layer first pitch names
  set index 0
  foreach name $names {
    if {[dict exists $wanted $name]} {
      error "pins: $name is in group $group and in group [lindex [dict get $wanted $name] 0]"
    }
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of group $group is not a port of ofe" }
    dict set wanted $name [list $group $edge $layer [expr {$first + $index * $pitch}]]
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $wanted [$bterm getName]]} { error "pins: port [$bterm getName] is not in $table_file" }
}

# Layers, tracks and margins
# A pin off its track would be moved to the nearest free one and could swap with a neighbour, so
# the table must name track positions exactly.
set corner_margin 60.0
set keepout_margin 60.0
set keepout_bottom [expr {$die_height_um - $keepout_share * $die_width_um}]
set pin_length 1.0
set pin_sizes [dict create]
dict for {name place} $wanted {
  lassign $place group edge layer position
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    error "pins: group $group names $layer, which is not a routing layer"
  }
  set direction [expr {$edge eq "south" ? "VERTICAL" : "HORIZONTAL"}]
  if {[$tech_layer getDirection] ne $direction} {
    error "pins: group $group has pins on the $edge edge on $layer, which is not [string tolower $direction]"
  }

  set tracks [$block findTrackGrid $tech_layer]
  set grid [expr {$edge eq "south" ? [$tracks getGridX] : [$tracks getGridY]}]
  set position_dbu [expr {round($position * $dbu)}]
  if {abs($position * $dbu - $position_dbu) > 0.01 || [lsearch -exact -integer -sorted $grid $position_dbu] < 0} {
    error "pins: $name at [format %.3f $position] um is not on a $layer track"
  }

  set length [expr {$edge eq "south" ? $die_width_um : $die_height_um}]
  if {$position < $corner_margin || $position > $length - $corner_margin} {
    error "pins: $name at [format %.2f $position] um is within $corner_margin um of a die corner"
  }
  if {$edge eq "east" && $position > $keepout_bottom - $keepout_margin} {
    error "pins: $name at [format %.2f $position] um is within $keepout_margin um of the keep-out"
  }

  # Minimum width across the pin, and a length into the die that clears the minimum area
  if {![dict exists $pin_sizes $layer]} {
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    # Some builds of the database give the minimum area in database units squared, others in um2.
    set area [$tech_layer getArea]
    if {$area > 1000} { set area [expr {$area / $dbu / $dbu}] }
    if {$width * $pin_length < $area} {
      error "pins: a $width x $pin_length um pin on $layer is under the layer's minimum area"
    }
    dict set pin_sizes $layer [expr {$edge eq "south" ? [list $width $pin_length] : [list $pin_length $width]}]
  }
}

# Overlaps along each edge
foreach edge {west east south} {
  set along {}
  dict for {name place} $wanted {
    if {[lindex $place 1] eq $edge} { lappend along [list [lindex $place 3] $name [lindex $place 2]] }
  }
  set along [lsort -real -index 0 $along]
  for {set index 1} {$index < [llength $along]} {incr index} {
    lassign [lindex $along $index-1] previous_position previous_name previous_layer
    lassign [lindex $along $index] position name layer
    set least [lindex [dict get $pin_sizes $layer] [expr {$edge eq "south" ? 0 : 1}]]
    if {$layer eq $previous_layer && $position - $previous_position < $least + 1e-6} {
      error "pins: $previous_name and $name overlap on the $edge edge at [format %.2f $position] um"
    }
  }
}

# Placement, with the pin's centre half its length inside the die edge
set inset [expr {$pin_length / 2}]
dict for {name place} $wanted {
  lassign $place group edge layer position
  set location [expr {$edge eq "south" ? [list $position $inset] : \
    $edge eq "west" ? [list $inset $position] : [list [expr {$die_width_um - $inset}] $position]}]
  place_pin -pin_name $name -layer $layer -location $location \
    -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
}

# Every pin where the table has it
dict for {name place} $wanted {
  lassign $place group edge layer position
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1} { error "pins: $name has [llength $bpins] pin shapes after placement" }
  set box [[lindex $bpins 0] getBBox]
  set centre [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($centre / $dbu - $position) > 0.005} {
    error "pins: $name was placed at [format %.3f [expr {$centre / $dbu}]] um, not at [format %.3f $position] um"
  }
}
puts "pins: [dict size $wanted] pins placed from $table_file"
