# ============================================================================
# write_mode_sdc.tcl  Stand-alone SDC of one mode from the timed level
# ============================================================================

# One corner alone, as sign-off times it, so that the port budgets refer to
# the register nearest the mean clock arrival at that corner.
source [file join [file dirname [info script]] load_mode.tcl]

write_sdc -digits 4 $::env(SDC_OUT)

# The writer names the first corner's library on every driving cell, which
# a session of another corner can't find. The option is dropped, so that
# each corner takes the cell from its own library.
set sdc_file [open $::env(SDC_OUT)]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set sdc_file [open $::env(SDC_OUT) w]
puts -nonewline $sdc_file $text
close $sdc_file
