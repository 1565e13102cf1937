read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# First scan flop that a net reaches, through buffers.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan flop on [$net getName]"
}

# Chain 2 of the tile loses its second flop.
set first [next_flop [[$block findBTerm {scan_in[2]}] getNet]]
set second [next_flop [[$first findITerm QN] getNet]]
set third [next_flop [[$second findITerm QN] getNet]]
[$third findITerm SI] disconnect
[$third findITerm SI] connect [[$first findITerm QN] getNet]
puts "chain 2 skips [$second getName]"
write_db $::env(BAD_DB)
