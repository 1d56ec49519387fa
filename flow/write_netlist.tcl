# Netlist of a saved stage, for the equivalence check

source flow/settings.tcl
read_db $::env(STAGE_DIR)/$::env(NETLIST_STAGE).odb

# Taps and fill have no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]] || [string match *fill* [[$inst getMaster] getName]]} {
    lappend physical [$inst getName]
  }
}
write_verilog -remove_cells [lsort -unique [lmap name $physical {[[[ord::get_db_block] findInst $name] getMaster] getName}]] $::env(NETLIST_OUT)
