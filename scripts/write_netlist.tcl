# Verilog netlist of a database, without the ports named in NETLIST_DROP_PORTS

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# The nets of a dropped port stay as inner wires.
foreach port $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "${port}\\\[*" $name]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_FILE)
