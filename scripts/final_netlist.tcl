# ------------------------------------------------------------------------------
# final_netlist.tcl    Netlist of a final database for its extraction
# ------------------------------------------------------------------------------

# ORFS's 6_final.v leaves out every physical-only master, the antenna diodes
# too, while the extraction names the diodes' pins. A timer reading the two
# together drops each net that carries a diode. Only masters without a signal
# pin (fill, decap) are left out here.
read_db $::env(NETLIST_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
