read_db $::env(DATABASE)

# physical-only cells carry no logic
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $::env(NETLIST)

# the reference ties the scan outputs low, so the compared copy goes without them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVE_PORTS) {
    if {[string match "${pattern}*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
write_verilog -remove_cells $physical $::env(COMPARED)
