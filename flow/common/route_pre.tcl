# Hook before detailed routing: cut spacing margin (cut_spacing.tcl)
source [file join [file dirname [info script]] cut_spacing.tcl]
cut_spacing_widen
