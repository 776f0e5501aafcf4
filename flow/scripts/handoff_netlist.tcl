# Netlists of batara_lct, without and with supplies

read_db $::env(HANDOFF_ODB)

# Physical cells carry no logic, so the plain netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
        incr signal_pins
      }
    }
    if {[lsearch {CORE_SPACER CORE_WELLTAP ENDCAP} [$master getType]] >= 0 || $signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
