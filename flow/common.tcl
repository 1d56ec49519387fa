# Design loading shared by the stages

source flow/settings.tcl

# Views, the netlist or a stage's database, and the constraints of every mode at both corners.
# Each mode and corner is a scene of its own, read with the corner named as sign-off names it,
# so that the Grade 1 derates of that corner apply.
proc load_design {source} {
  global tech_lef cell_lef sram_lef sram_lib cell_lib_dir corners modes dont_use_cells platform_dir

  dict for {corner name} $corners {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$name.lib
  }
  read_liberty $sram_lib

  if {[file extension $source] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $source
    link_design ofe
  } else {
    read_db $source
  }

  set sram_library [get_name [lindex [get_libs *sram*] 0]]
  foreach mode $modes {
    dict for {corner name} $corners {
      set ::env(SIGNOFF_CORNER) $name
      read_sdc -mode ${mode}_$corner constraints/ofe_$mode.sdc
    }
  }
  foreach mode $modes {
    dict for {corner name} $corners {
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [list sky130_fd_sc_hd__$name $sram_library]
    }
  }
  unset ::env(SIGNOFF_CORNER)

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Database and DEF of a finished stage
proc save_stage {name} {
  file mkdir $::stage_dir
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

# SRAM instances, found by master
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set stage_dir $::env(STAGE_DIR)
