# Netlist of a saved stage, for the equivalence proof

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(NETLIST_STAGE)

# Tap and filler cells have no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
