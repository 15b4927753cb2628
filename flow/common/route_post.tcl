# Hook after detailed routing: the kit's cut spacing again (cut_spacing.tcl)
source [file join [file dirname [info script]] cut_spacing.tcl]
cut_spacing_restore
