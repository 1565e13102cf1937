read_db $::env(PLACED_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  foreach pattern $::env(PROOF_REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(PROOF_NETLIST)
