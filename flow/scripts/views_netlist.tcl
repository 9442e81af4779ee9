# ------------------------------------------------------------------
# views_netlist.tcl   Logical netlist of a routed database
# ------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}

# ASAP7 declares its decap cells as spacers, so fill, decap and tap
# cells all drop out with the list above
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
