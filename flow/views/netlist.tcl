read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)

# Taps, fillers and decaps have supply pins only. They stay in the netlist
# with supplies and leave the logical one.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $out/gju.v
write_verilog -include_pwr_gnd $out/gju_supply.v
