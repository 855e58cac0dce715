# SCAN STITCH
# The stitch adds port buffers and the scan output gates after the grid was
# built, so their supply pins are joined to the supply nets here.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
global_connect
