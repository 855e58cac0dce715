# SERDES PORT BUFFERS FIXED
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^lane\d_sd_.*_buffer$} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
}
puts "serdes ports: $fixed port buffers fixed"

source [file join [file dirname [info script]] .. check_supply.tcl]
