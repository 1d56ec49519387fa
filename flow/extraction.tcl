# Parasitics of each corner, extracted as sign-off extracts them

# Resistance of the cut layers, in ohms; returns the values that it replaced
proc set_cut_resistance {values} {
  set tech [ord::get_db_tech]
  set replaced {}
  dict for {name ohms} $values {
    set layer [$tech findLayer $name]
    dict set replaced $name [$layer getResistance]
    $layer setResistance $ohms
  }
  return $replaced
}

# One corner's rules and cut resistances, read into that corner's scene of every mode.
# The timer takes the result only from a SPEF file. read_spef -corner keeps the scenes apart only in
# a session without an extraction -for_timing, whose result goes to every scene.
proc extract_corner {corner folder} {
  global corner_extraction_rules extraction_cut_resistance modes
  set kit [set_cut_resistance $extraction_cut_resistance]
  extract_parasitics -ext_model_file [dict get $corner_extraction_rules $corner]
  set_cut_resistance $kit

  set spef $folder/parasitics_$corner.spef
  write_spef $spef
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
  file delete $spef
}
