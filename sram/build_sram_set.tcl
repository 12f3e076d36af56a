#!/usr/bin/env tclsh
# ============================================================================
# build_sram_set.tcl  Builds the SRAM set and checks netlists against it
# ============================================================================

set macro      fakeregfile_64x64
set here       [file dirname [file normalize [info script]]]
set flow_home  [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform   [file join $flow_home platforms asap7]

proc fail {message} {
    puts stderr "build_sram_set: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# A file is rewritten only when its content changes, so that make sees no
# new date on a rebuild that changes nothing.
proc write_if_changed {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return 0
    }
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
    return 1
}

# ----------------------------------------------------------------------------
# Kit cells by LEF class
# ----------------------------------------------------------------------------
proc kit_cells {platform} {
    set blocks {}
    set cells {}
    foreach lef [glob -directory [file join $platform lef] *.lef] {
        set name ""
        foreach line [split [read_text $lef] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> found]} {
                set name $found
            } elseif {$name ne "" && [regexp {^\s*CLASS\s+(\w+)} $line -> class]} {
                if {$class eq "BLOCK"} {
                    dict set blocks $name 1
                } else {
                    dict set cells $name 1
                }
                set name ""
            }
        }
    }
    return [list $blocks $cells]
}

# ----------------------------------------------------------------------------
# Netlist scan
# ----------------------------------------------------------------------------
set keywords {
    module macromodule interface package function task begin end else if for
    case casez casex unique unique0 priority return assign always always_ff
    always_comb always_latch initial generate genvar input output inout wire
    logic reg typedef localparam parameter import automatic posedge negedge
}

proc strip_comments {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text "" text
    return $text
}

# Instances are taken as a cell name, an optional parameter list, an instance
# name and a port list that connects by name, which is how the RTL and every
# netlist of the synthesis are written.
proc instances {text} {
    set found {}
    set pattern {([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(\s*[.)]}
    foreach {all cell name} [regexp -all -inline $pattern $text] {
        if {$cell ni $::keywords && $name ni $::keywords} {
            lappend found $cell $name
        }
    }
    return $found
}

proc check_netlists {paths allowed} {
    lassign [kit_cells $::platform] blocks cells
    set errors {}
    set defined {}
    set texts {}

    foreach path $paths {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
        set text [strip_comments [read_text $path]]
        dict set texts $path $text
        foreach {all name} [regexp -all -inline {\mmodule\s+([A-Za-z_][\w$]*)} $text] {
            dict set defined $name 1
        }
    }

    dict for {path text} $texts {
        set found [instances $text]
        foreach word [lsort -unique [regexp -all -inline {\mfake(?:ram|regfile)\w*} $text]] {
            if {$word ne $::macro && [dict exists $blocks $word] && $word ni [dict keys $found]} {
                lappend errors "$path names the kit macro $word, which the SRAM set leaves out"
            }
        }
        foreach {cell name} $found {
            if {$cell eq $::macro || [dict exists $defined $cell] || [dict exists $cells $cell]
                    || $cell in $allowed} {
                continue
            }
            if {[dict exists $blocks $cell]} {
                lappend errors "$path: instance $name is the kit macro $cell, which the SRAM set leaves out"
            } else {
                lappend errors "$path: instance $name is of $cell, which is no kit cell, no module of these files and no allowed block"
            }
        }
    }

    if {[llength $errors]} {
        foreach line [lsort -unique $errors] {
            puts stderr "build_sram_set: $line"
        }
        fail "[llength [lsort -unique $errors]] fault(s); the only SRAM is $::macro"
    }
    puts "build_sram_set: [llength $paths] file(s) use no macro but $::macro"
}

# ----------------------------------------------------------------------------
# Set build
# ----------------------------------------------------------------------------
proc build_set {out_dir} {
    set sources [list \
        [file join $::platform lef $::macro.lef] \
        [file join $::platform lib NLDM $::macro.lib] \
        [file join $::here $::macro.v]]

    # Views of other kit memories left by an older set are removed, so that
    # nothing can link against them.
    file mkdir $out_dir
    set names [lmap source $sources {file tail $source}]
    foreach path [glob -nocomplain -directory $out_dir fake*] {
        if {[file tail $path] ni $names} {
            file delete $path
        }
    }

    set written 0
    foreach source $sources {
        if {![file readable $source]} {
            fail "cannot read $source"
        }
        incr written [write_if_changed [file join $out_dir [file tail $source]] [read_text $source]]
    }
    puts "build_sram_set: $out_dir holds $::macro (LEF, Liberty, model), $written file(s) renewed"
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
if {[lindex $argv 0] eq "-check"} {
    set allowed {}
    set paths {}
    set words [lrange $argv 1 end]
    while {[llength $words]} {
        set words [lassign $words word]
        if {$word eq "-allow"} {
            set words [lassign $words name]
            lappend allowed $name
        } else {
            lappend paths $word
        }
    }
    if {![llength $paths]} {
        fail "-check needs at least one netlist"
    }
    check_netlists $paths $allowed
} elseif {[llength $argv] == 1} {
    build_set [lindex $argv 0]
} else {
    fail "usage: build_sram_set.tcl OUT_DIR | -check \[-allow MODULE\]... NETLIST..."
}
