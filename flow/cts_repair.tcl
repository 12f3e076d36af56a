# ============================================================================
# cts_repair.tcl  SRAMs on the tree, budgets renewed, timing repaired
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# The two clock pins of an SRAM load a leaf as much as 60 registers, so
# each SRAM gets a buffer of its own beside the branch buffer that feeds
# the leaf nearest its pins. The SRAM is then clocked a little ahead of the
# registers (about 10 ps in the slice), which the setup slack of its paths
# allows, and its inputs need fewer hold buffers. The walk stops at clock
# gates, so an ungated SRAM stays ungated.

proc clock_leaves { root { gates 0 } } {
  set leaves {}
  set nets [list $root]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set output [buffer_output [$iterm getInst]]
      if { $output != "" } {
        set next [[[$iterm getInst] findITerm $output] getNet]
        if { $next != "NULL" } {
          lappend nets $next
        }
      } elseif { ![[[$iterm getInst] getMaster] isBlock] && \
                 ($gates || ![string match ICG* [[[$iterm getInst] getMaster] getName]]) } {
        incr registers
      }
    }
    if { $registers > 0 && $net != $root } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Output pin name of a cell with one input and one output, else "". Clock
# pins count as inputs: a flip-flop has one signal input besides its clock,
# and counting signal pins alone once took a synchronizer's flip-flop for a
# branch buffer, so that an SRAM of layout T35 was clocked from its output.
proc buffer_output { inst } {
  set inputs 0
  set output ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
      set input [$mterm getName]
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      set output [$mterm getName]
    }
  }
  if { $inputs != 1 } {
    return ""
  }
  return $output
}

# Driver of the leaf net nearest a point, or "" if there is none
proc nearest_leaf { root x y gates } {
  set nearest  ""
  set distance 0
  foreach leaf [clock_leaves $root $gates] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set d [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $nearest == "" || $d < $distance } {
      set nearest  [$driver getInst]
      set distance $d
    }
  }
  return $nearest
}

proc buffer_input { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT" } {
      return [$mterm getName]
    }
  }
}

set block [ord::get_db_block]
set pins_of [dict create]
foreach {iterm net_name} $::sram_clock_pins {
  dict lappend pins_of [list [$iterm getInst] $net_name] $iterm
}

set joined {}
set index  0
dict for {key iterms} $pins_of {
  lassign $key sram net_name
  lassign [[lindex $iterms 0] getAvgXY] found x y

  # Leaf buffer nearest the pins
  set nearest [nearest_leaf [$block findNet $net_name] $x $y 0]
  if { $nearest == "" } {
    utl::error FLW 911 "CTS repair: no clock leaf of $net_name for [$sram getName]"
  }

  # Branch buffer one level up, if the leaf has one
  set branch [[[$nearest findITerm [buffer_input $nearest]] getNet] getFirstOutput]
  if { $branch != "NULL" && [buffer_output [$branch getInst]] != "" } {
    set nearest [$branch getInst]
  }

  if { [buffer_output $nearest] == "" } {
    utl::error FLW 912 "CTS repair: [$nearest getName] beside [$sram getName] is no buffer"
  }

  set name   "clkbuf_sram_$index"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm [buffer_input $buffer]] connect \
    [[$nearest findITerm [buffer_input $nearest]] getNet]
  [$buffer findITerm [buffer_output $buffer]] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend joined "[$sram getName] beside [$nearest getName]"
  incr index
}
global_connect
utl::report "CTS repair: SRAM clock buffers [join $joined {, }]"

# ----------------------------------------------------------------------------
# SRAM gates onto the branch nets
# ----------------------------------------------------------------------------
# A gate's own delay takes the place of the leaf buffer, so each SRAM gate
# hangs on the branch net that feeds the leaf buffer nearest to it, and its
# SRAM is clocked about as far ahead of the registers as an ungated one.
# The repairs leave clock nets alone, and an ICGx1 took 93 ps at the fast
# corner to drive an SRAM clock pin (layout S28), so the gates are sized
# here.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set hung {}
foreach {iterm net_name} $::sram_gate_pins {
  set gate [$iterm getInst]
  lassign [$gate getLocation] x y
  set nearest [nearest_leaf [$block findNet $net_name] $x $y 1]
  if { $nearest == "" || [buffer_output $nearest] == "" } {
    utl::error FLW 914 "CTS repair: no clock leaf buffer beside [$gate getName]"
  }
  set branch [[$nearest findITerm [buffer_input $nearest]] getNet]
  $iterm connect $branch
  $gate swapMaster $sram_gate_master
  lappend hung "[$gate getName] on [$branch getName]"
}
utl::report "CTS repair: [llength $hung] SRAM gates on branch nets"

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------
# The constraints take the mean register arrival as the reference of every
# port budget once the tree is built, so they are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice clock pins against the top's registers
# ----------------------------------------------------------------------------
# The tree builder balances the slices' pins, with their views' insertion
# delay, against the top's clock gates rather than the flip-flops behind
# them, so the slices' registers come a gate and its leaf net early.
if { [info exists ::env(SLICE_MASTER)] } {
  source [file join [file dirname [info script]] slice_clock.tcl]
  balance_slice_clocks -placement
}

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] repair_modes.tcl]
function_setup_repair
if { ![info exists ::env(HOLD_REPAIR_ROUTED)] } {
  repair_timing_helper -hold {*}[hold_repair_args]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
