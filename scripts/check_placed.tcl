# ============================================================================
# check_placed.tcl  Constraints, macros and supplies of a placed level
# ============================================================================

# Read in OpenROAD from LEF_FILES, LIB_FILES, DEF_FILE and SDC_FILE. Exits
# with 1 on an unconstrained endpoint, a macro off the core, the grid or
# another macro, or an unconnected supply.

set failures 0

proc check { ok message } {
  if { $ok } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning of the SDC reader, so the
# make rule that runs this script fails on those lines of its log.
read_sdc $::env(SDC_FILE)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
puts $setup_report

set open_endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> open_endpoints
check [expr { $open_endpoints == 0 }] "timing: $open_endpoints unconstrained endpoints"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  check $inside "macro $name inside the core"
  check [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] \
    "macro $name on the manufacturing grid"
  check [expr { [$macro getPlacementStatus] in {FIRM LOCKED COVER} }] \
    "macro $name fixed"
}

set overlaps 0
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
      && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      incr overlaps
    }
  }
}
check [expr { $overlaps == 0 }] "macros: $overlaps overlapping pairs"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $floating < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr floating
    }
  }
}
check [expr { $floating == 0 }] "supplies: $floating unconnected supply pins"

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    set wires [llength [$net getSWires]]
    check [expr { $wires > 0 }] "supply net [$net getName] has its grid"
  }
}

if { $failures > 0 } {
  puts "PLACED CHECK FAILED: $failures"
  exit 1
}
puts "PLACED CHECK PASSED"
