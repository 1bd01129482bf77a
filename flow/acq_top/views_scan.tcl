# Top views of the scan mode

set view_mode scan
source [file join [file dirname [info script]] views.tcl]
