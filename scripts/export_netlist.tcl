# Stage database to Verilog, as placed and without the scan outputs

read_db $::env(DB)
write_verilog $::env(NETLIST)

# Only the ports go. Their nets stay, so the chain ends on the unread output buffers.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_NO_SCAN)
