# Netlist of a placed or routed database for an equivalence proof: the ports
# in PROOF_REMOVED_PORTS taken off, filler, tap and end cells deleted, and,
# where PROOF_TIED_LOW_PINS names pins (SE, say), those pins of every scan
# flop taken off their nets and tied to one tie-low cell, so that the proof
# sees the flops in functional operation.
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

set tied_pins [expr {[info exists ::env(PROOF_TIED_LOW_PINS)] ? $::env(PROOF_TIED_LOW_PINS) : {}}]
if {[llength $tied_pins] > 0} {
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  if {$tie_master eq "NULL"} {
    error "proof_netlist: no tie-low cell in the libraries"
  }
  set tie [odb::dbInst_create $block $tie_master proof_tie_low]
  set low [odb::dbNet_create $block proof_tie_low_net]
  [$tie findITerm L] connect $low
  set tied 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # A scan flop has a scan data input and a scan enable; a clock gate
    # has the enable alone.
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    foreach pin $tied_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm disconnect
        $iterm connect $low
        incr tied
      }
    }
  }
  if {$tied == 0} {
    error "proof_netlist: no pin named $tied_pins on a scan flop"
  }
  puts "proof_netlist: $tied scan flop pins ($tied_pins) tied low"
}

write_verilog $::env(PROOF_NETLIST)
