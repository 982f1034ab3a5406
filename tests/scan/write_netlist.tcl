read_db $::env(SCAN_DB)

# Cells with no signal pin (taps, fill) have no model in simulation.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "left out $removed cells without signal pins"

write_verilog $::env(SCAN_NETLIST)
