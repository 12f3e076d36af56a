# ============================================================================
# synth.tcl  gatesyn script for either level at the slow corner
# ============================================================================

set rtl_files [lassign $argv level out_dir sram_dir sdc_file]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $flow_home/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first and so gives the units; the SRAM's Liberty, in ns, comes
# last for the same reason.
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libs
read_liberty $sram_dir/fakeregfile_64x64.lib

read_lef \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $sram_dir/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan and clock gate cells are placed by the
# RTL or by the layout flow alone. The rest are the platform's own bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$level eq "jdu_top"} {
    read_rtl -blackbox jdu_slice
}
read_rtl -top $level {*}$rtl_files

# Registers pair by name with the RTL for the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules only for naming and counts; logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, not from the
# clock's source, so the clocks are ideal here. The root clock gates' early
# edge is then not seen, which costs their enables up to the tree's depth.
set_clock_latency 0 [all_clocks]

# Synthesis keeps no margin of its own, so its late derate stands 5% over
# the layout's, to leave room for placement and the tree.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# A hardened level's constant outputs each get a tie cell of their own. A
# shared tie joins the parent's nets inside the block, which LVS reports as
# a short at the parent.
set_tie_cells -per_port

# Every clock gate is the cell u_gate inside its RTL wrapper, and none may
# be folded away.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *u_gate]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slice's storage rows (lane queues, job and completion FIFOs) hold
# between writes but sat on the slice's root gate, so every row took a clock
# in every cycle of a load. Each row now gets a gate on its write enable, of
# at most 33 flip-flops, and the hold multiplexers go. The gates' test
# enables are tied low here and joined to scan_en by the layout flow.
if {$level eq "jdu_slice"} {
    unset_dont_use ICGx1_ASAP7_75t_R
    set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 33 {*store*}
}

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
report_results                            > $out_dir/results.txt
report_estimate -path_count 4             > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1    > $out_dir/paths.txt
report_cell_usage                         > $out_dir/cell_usage.txt

# ----------------------------------------------------------------------------
# Cell counts by unit and flavour
# ----------------------------------------------------------------------------
proc cell_kind {cell} {
    switch -glob -- $cell {
        BUF*   - HB*     { return buffer }
        TIE*             { return tie }
        DFF*   - SDF*    - DHL* - DLL* - ASYNC* { return register }
        ICG*             { return gate }
        fakeregfile*     { return macro }
        jdu_*            { return block }
        default          { return logic }
    }
}

set channel [open $out_dir/synth.v r]
set text [read $channel]
close $channel

set counts {}
set flavours {}
set pattern {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(}
foreach {all cell name} [regexp -all -inline $pattern $text] {
    if {$cell in {module input output wire assign}} {
        continue
    }
    set unit [string trimleft [lindex [split $name .] 0] \\]
    if {![string match u_* $unit] || $unit eq $name} {
        set unit (own)
    }
    dict incr counts [list $unit [cell_kind $cell]]
    dict incr counts [list all [cell_kind $cell]]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        dict incr flavours $flavour
    }
}

set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set kinds {logic register gate macro block buffer tie}
set channel [open $out_dir/units.txt w]
puts $channel [format "%-20s %8s %9s %5s %6s %6s %7s %5s" unit {*}$kinds]
foreach unit [concat [lsearch -all -inline -not $units all] all] {
    set row [lmap kind $kinds {
        expr {[dict exists $counts [list $unit $kind]] ? [dict get $counts [list $unit $kind]] : 0}
    }]
    puts $channel [format "%-20s %8d %9d %5d %6d %6d %7d %5d" $unit {*}$row]
}
set total 0
foreach count [dict values $flavours] {
    incr total $count
}
puts $channel ""
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $channel [format "%-4s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
}
close $channel
