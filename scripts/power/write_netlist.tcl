# Netlist of a level for simulation
#
# Fill, tap and other cells without signal pins are left out: a routed
# level holds over a million of them, and they have no activity.

read_db $::env(ODB)
source [file join [file dirname [info script]] cell_names.tcl]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {[$master isFiller] || !$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: [llength [get_cells *]] cells in $::env(ODB), [llength $physical] physical-only masters left out of $::env(NETLIST)"
