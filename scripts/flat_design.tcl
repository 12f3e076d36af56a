# ============================================================================
# flat_design.tcl  Top and slice netlists read as one design
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design jdu_top

set slices [get_cells -filter "ref_name == jdu_slice" *]
if { [llength $slices] != 4 } {
  error "flat design: [llength $slices] slice instances linked, 4 expected"
}

# Constraints
# The clocks are propagated only when the levels have their trees.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source $::env(SDC_FILE)

# Parasitics
# The reader only warns of a net or pin that the netlist lacks, which
# means the file comes from another run of the flow, so that fails here.
proc read_level_spef { file args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } message]
  set log [sta::redirect_string_end]
  if { $failed } {
    error "$file: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if { [llength $warnings] > 0 } {
    puts [join [lrange $warnings 0 4] \n]
    error "$file: [llength $warnings] warnings, parasitics do not match the netlist"
  }
}

read_level_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_level_spef $::env(SLICE_SPEF) -path [get_full_name $slice]
}
