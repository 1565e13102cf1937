read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
write_db $::env(CUT_DB)
