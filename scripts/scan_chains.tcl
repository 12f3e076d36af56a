# ============================================================================
# scan_chains.tcl  Scan chain lengths and inversions from the layout
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of a hardened block, from its own trace
# ----------------------------------------------------------------------------
# Each block chain is known by its scan_in pin as a length and an inversion.
set block_chains {}
if { [info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) != "" } {
  set file [open $::env(BLOCK_CHAINS)]
  set text [read $file]
  close $file
  foreach {- index length} [regexp -all -inline {\+length(\d+)=(\d+)} $text] {
    if { ![regexp "\\+invert$index=(\[01\])" $text -> invert] } {
      error "$::env(BLOCK_CHAINS): chain $index has no inversion"
    }
    dict set block_chains $index [list $length $invert]
  }
  if { [dict size $block_chains] == 0 } {
    error "$::env(BLOCK_CHAINS): no chains"
  }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Scan loads of a net, found through buffers and inverters. Each load is a
# scan flip-flop's SI, a block's scan_in pin or a scan_out port, with the
# number of inverters passed on the way.
proc scan_loads { net } {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend loads [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend loads [list flop $inst $inverted]
      } elseif { [$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        lappend loads [list block [list $inst $index] $inverted]
      } elseif { [regexp {^(BUF|HB\d)} $master] || [regexp {^(INV|CKINV)} $master] } {
        set step [regexp {^(INV|CKINV)} $master]
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output [expr { $inverted + $step }]]
        }
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set block_flops 0
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [dict size $block_chains] > 0 && \
       [[$inst getMaster] getName] == $::env(BLOCK_MASTER) } {
    dict for {index chain} $block_chains {
      incr block_flops [lindex $chain 0]
    }
  }
}

set chains   {}
set failures {}
set threaded 0
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } { continue }
  $bterm getName
}]]
foreach port $ports {
  regexp {\[(\d+)\]} $port -> index
  set net    [[$block findBTerm $port] getNet]
  set length 0
  set invert 0
  set route  {}
  set flops  0
  while { 1 } {
    if { $net == "NULL" } {
      lappend failures "$port is open after $length flip-flops"
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend failures "$port has [llength $loads] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    incr invert $inverted
    if { $kind == "port" } {
      if { $target != "scan_out\[$index\]" } {
        lappend failures "$port ends at $target"
      }
      break
    }
    if { $kind == "block" } {
      lassign $target inst pin_index
      if { ![dict exists $block_chains $pin_index] } {
        lappend failures "$port enters [$inst getName] at an unknown chain"
        break
      }
      lassign [dict get $block_chains $pin_index] block_length block_invert
      incr length $block_length
      incr invert $block_invert
      lappend route "[$inst getName]:$pin_index"
      set net [[$inst findITerm "scan_out\[$pin_index\]"] getNet]
      continue
    }
    incr length
    incr flops
    incr invert
    set net [[$target findITerm QN] getNet]
    if { $flops > $scan_flops } {
      lappend failures "$port loops"
      break
    }
  }
  incr threaded $flops
  lappend chains $index $length [expr { $invert % 2 }] $route
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if { $threaded != $scan_flops } {
  lappend failures "$threaded of $scan_flops scan flip-flops threaded"
}
set total [expr { $scan_flops + $block_flops }]
set file [open $::env(CHAINS_FILE) w]
puts $file "+chains=[expr { [llength $chains] / 4 }]"
puts $file "+flops=$total"
foreach {index length invert route} $chains {
  puts $file "+length$index=$length"
  puts $file "+invert$index=$invert"
  puts "chain $index: $length flip-flops, [expr { $invert ? "inverting" : "not inverting" }][join [lmap step $route { string cat ", through " $step }] {}]"
}
close $file

foreach failure $failures {
  puts "FAIL  $failure"
}
exit [expr { [llength $failures] > 0 || [llength $chains] == 0 }]
