# LAYER PARASITICS
source [file join $::env(PLATFORM_DIR) setRC.tcl]
source [file join [file dirname [info script]] via_resistance.tcl]
