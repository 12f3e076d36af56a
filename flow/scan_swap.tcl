# ============================================================================
# scan_swap.tcl  Plain flip-flops swapped for scan flip-flops
# ============================================================================

# The kit's scan flip-flop has the plain one's pins plus SE and SI, which
# the database cannot swap in place. Each flip-flop is therefore rebuilt
# under its own name. SI stays open until the chains are stitched after
# global placement. Flip-flops with an asynchronous pin have no scan twin
# and stay plain, as do those that SCAN_EXCLUDE names (synchronizers).

set db    [ord::get_db]
set block [ord::get_db_block]

set exclude {}
if { [info exists ::env(SCAN_EXCLUDE)] } {
  set exclude $::env(SCAN_EXCLUDE)
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Flip-flops to swap
# ----------------------------------------------------------------------------
set swaps {}
set kept  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }
  lappend swaps $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_en_net
}

utl::report "Scan swap: [expr { [llength $swaps] / 2 }] flip-flops swapped,\
  $kept kept plain"

# ----------------------------------------------------------------------------
# Clock gates of synthesis
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it puts on register
# enables low. Shift mode must clock every flip-flop, so these take scan_en,
# and a tie that then drives nothing goes. The slice's storage-row gates
# keep their clock, the row gate of the RTL.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || ![string match *clockgate* [$inst getName]] } {
    continue
  }

  set test_pin [$inst findITerm SE]
  set tie_net  [$test_pin getNet]
  if { $tie_net == "NULL" || [$tie_net getFirstOutput] == "NULL" } {
    continue
  }
  set tie [[$tie_net getFirstOutput] getInst]
  if { ![string match TIELO* [[$tie getMaster] getName]] } {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_en_net
  if { [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr gates
}
utl::report "Scan swap: $gates clock gates of synthesis take scan_en"
