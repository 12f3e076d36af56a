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

proc clock_leaves { root } {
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
                 ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && $net != $root } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Output pin name of a cell with one input and one output, else "".
proc buffer_output { inst } {
  set inputs 0
  set output ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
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

proc buffer_input { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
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
  set nearest  ""
  set distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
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
  if { $nearest == "" } {
    utl::error FLW 911 "CTS repair: no clock leaf of $net_name for [$sram getName]"
  }

  # Branch buffer one level up, if the leaf has one
  set branch [[[$nearest findITerm [buffer_input $nearest]] getNet] getFirstOutput]
  if { $branch != "NULL" && [buffer_output [$branch getInst]] != "" } {
    set nearest [$branch getInst]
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
# Slice clock pins against the top's registers
# ----------------------------------------------------------------------------
# The tree builder balances the slices' pins, with their views' insertion
# delay, against the top's clock gates rather than the flip-flops behind
# them, so the slices' registers come a gate and its leaf net early. Each
# slice pin gets buffers in front of it until its registers' mean arrival
# meets the top's.
if { [info exists ::env(SLICE_MASTER)] } {
  set ::ps [expr { 1e12 * [sta::time_ui_sta 1] }]
  proc clock_arrival { pin } {
    expr { $::ps * ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
  }

  # Mean of the view's earliest and latest register, at the sharpest edge
  set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(SLICE_MASTER)_slow.lib]
  set text [read [set channel [open $view]]]
  close $channel
  set internal {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 912 "CTS repair: no $kind clock tree path in $view"
    }
    lappend internal $value
  }
  set internal [expr { [tcl::mathop::+ {*}$internal] / 2.0 }]

  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if { [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(SLICE_MASTER) } {
      continue
    }
    set pin_name "[$inst getName]/core_clk"
    set added 0
    while { $added < 10 } {
      set late [expr { [clock_arrival [get_pins $pin_name]] + $internal }]
      if { $target - $late < 10.0 } {
        break
      }
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y + 1000 }]]] \
        -buffer_name clkbuf_slice -net_name clknet_slice
      estimate_parasitics -placement
      incr added
    }
    utl::report [format "CTS repair: %s with %d buffers, registers at %.1f ps against %.1f ps" \
      [$inst getName] $added [expr { [clock_arrival [get_pins $pin_name]] + $internal }] $target]
  }
}

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------
# The constraints take the mean register arrival as the reference of every
# port budget once the tree is built, so they are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] repair_modes.tcl]
function_setup_repair
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
