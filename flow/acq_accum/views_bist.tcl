# Partition views of the bist mode

set view_mode bist
source [file join [file dirname [info script]] views.tcl]
