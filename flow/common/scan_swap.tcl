set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Where the enable passes a pipeline register, the flops take the register's
# output, which its QN gives inverted.
if {[info exists scan_enable_register]} {
  set register ""
  foreach inst [$block getInsts] {
    if {[string match $scan_enable_register [$inst getName]]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "no scan-enable register $scan_enable_register"
  }
  set enable_net ""
  foreach iterm [[[$register findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      set enable_net [[$load findITerm Y] getNet]
    }
  }
  if {$enable_net eq ""} {
    error "the scan-enable register [$register getName] drives no inverter"
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # The scan twin has the extra pins SE and SI, so it cannot simply take the
  # flop's master. The flop is rebuilt under its own name, which keeps the
  # register names for the equivalence proof.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept kept as they are"
