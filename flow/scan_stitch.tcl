# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# Chains take the scan ports that nothing reads yet, so the ports that feed
# a hardened block's own chains are left to it. Each clock gets its own
# chains, in proportion to its flip-flops, so that no chain crosses from
# one clock tree to another. Within a clock, the flip-flops are split into
# strips from west to east, and each strip is threaded in a serpentine.

set block [ord::get_db_block]

# Follows a net through buffers that are its only load.
proc scan_forward_net { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 } {
    set iterm [lindex [$net getITerms] 0]
    set inst  [$iterm getInst]
    if { ![$iterm isInputSignal] || ![scan_is_buffer $inst] } {
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

proc scan_is_buffer { inst } {
  set inputs  0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------
set chain_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [scan_forward_net [$bterm getNet]]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------
set groups {}
foreach clock [all_clocks] {
  set members {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] && \
         [[$inst findITerm SI] getNet] == "NULL" } {
      lappend members $inst
    }
  }
  if { [llength $members] > 0 } {
    lappend groups [get_name $clock] $members
  }
}

set total 0
foreach {clock members} $groups {
  incr total [llength $members]
}

# Chains per clock, at least one each, the rest by share of flip-flops.
set chain_count [llength $chain_ports]
set shares {}
set given 0
foreach {clock members} $groups {
  set share [expr { max(1, int(floor($chain_count * [llength $members] / double($total)))) }]
  lappend shares $share
  incr given $share
}
while { $given < $chain_count } {
  set largest 0
  set index   0
  foreach {clock members} $groups share $shares {
    set per_chain [expr { [llength $members] / double([lindex $shares $index]) }]
    if { $per_chain > $largest } {
      set largest $per_chain
      set pick    $index
    }
    incr index
  }
  lset shares $pick [expr { [lindex $shares $pick] + 1 }]
  incr given
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
proc scan_x { inst } { return [lindex [$inst getLocation] 0] }
proc scan_y { inst } { return [lindex [$inst getLocation] 1] }

set port_index 0
set lengths {}
foreach {clock members} $groups share $shares {
  set keyed [lmap inst $members { list [scan_x $inst] $inst }]
  set members [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set per_strip [expr { int(ceil([llength $members] / double($share))) }]

  for { set strip 0 } { $strip < $share } { incr strip } {
    set first  [expr { $strip * $per_strip }]
    set strip_members [lrange $members $first [expr { $first + $per_strip - 1 }]]
    if { [llength $strip_members] == 0 } {
      continue
    }

    # Band height that balances the runs along the bands against the steps
    # between neighbours within them.
    set xs [lmap inst $strip_members { scan_x $inst }]
    set ys [lmap inst $strip_members { scan_y $inst }]
    set width  [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
    set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
    set band   [expr { max(1, int(sqrt(2.0 * $width * $height / [llength $strip_members]))) }]
    set bottom [tcl::mathfunc::min {*}$ys]

    set keyed {}
    foreach inst $strip_members {
      set row [expr { ([scan_y $inst] - $bottom) / $band }]
      set x   [scan_x $inst]
      if { $row % 2 } {
        set x [expr { -$x }]
      }
      lappend keyed [list $row $x $inst]
    }
    set keyed   [lsort -integer -index 1 $keyed]
    set keyed   [lsort -integer -index 0 $keyed]
    set ordered [lmap item $keyed { lindex $item 2 }]

    # Flip-flops behind one clock gate follow each other, at the mean place
    # of their group along the serpentine. A step between two gated leaves
    # is a shift path across their skew, which costs hold buffers. The
    # ungated flip-flops of the root net keep their own places.
    set rank 0
    set sums {}
    set ranks {}
    foreach inst $ordered {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend sums $leaf $rank
      lappend ranks [list $leaf $rank $inst]
      incr rank
    }
    set keyed {}
    foreach item $ranks {
      lassign $item leaf rank inst
      set leaf_ranks [dict get $sums $leaf]
      set mean $rank
      if { [llength $leaf_ranks] <= 64 } {
        set mean [expr { [tcl::mathop::+ {*}$leaf_ranks] / double([llength $leaf_ranks]) }]
      }
      lappend keyed [list $mean $rank $inst]
    }
    set keyed   [lsort -integer -index 1 $keyed]
    set keyed   [lsort -real -index 0 $keyed]
    set ordered [lmap item $keyed { lindex $item 2 }]

    # Start at the end nearer the scan ports.
    set index    [lindex $chain_ports $port_index]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set port_y   [lindex [$in_bterm getFirstPinLocation] 2]
    if { $port_y > $bottom + $height / 2 } {
      set ordered [lreverse $ordered]
    }

    set previous [scan_forward_net [$in_bterm getNet]]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_bterm connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
        $output connect $previous
      }
    }

    # The chain's last output takes the place of the tie that held scan_out,
    # behind the port buffer if there is one.
    set port [$block findBTerm "scan_out\[$index\]"]
    set load $port
    set net  [$load getNet]
    while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
      set driver [[$net getFirstOutput] getInst]
      if { ![scan_is_buffer $driver] } {
        break
      }
      set load [$driver getFirstInput]
      set net  [$load getNet]
    }
    $load disconnect

    # A tie net that still holds other constant outputs keeps the port's
    # name, and a netlist written later would join it to the port again.
    if { $net != "NULL" && [$net getName] == "scan_out\[$index\]" } {
      $net rename "scan_tie_$index"
    }
    if { $net != "NULL" && [llength [$net getBTerms]] == 0 && \
         [llength [$net getITerms]] <= 1 } {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }

    # A last flip-flop that also drives logic reaches an unbuffered port
    # through a buffer of its own, so that the port's load stays off that
    # logic.
    if { $load == $port && [llength [$previous getITerms]] > 1 } {
      lassign $::env(SCAN_PORT_BUFFER) cell input output
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_buffer_$index"]
      $buffer setLocation {*}[[lindex $ordered end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $input] connect $previous
      set name "scan_out\[$index\]"
      if { [$block findNet $name] != "NULL" } {
        set name "scan_out_buffer_$index.y"
      }
      set previous [odb::dbNet_create $block $name]
      [$buffer findITerm $output] connect $previous
    }
    $load connect $previous

    lappend lengths "$clock:scan_in\[$index\]:[llength $ordered]"
    incr port_index
  }
}

# New port buffers join the supplies.
global_connect
utl::report "Scan stitch: [join $lengths {, }]"
