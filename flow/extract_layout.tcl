# RC CORNER EXTRACTION
# One extraction of the routed database for each corner's rules, written
# as STEM_CORNER.spef. A net that the extraction reports as faulty stops it.
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] via_resistance.tcl]
set stem $::env(EXTRACT_STEM)
foreach {corner rules} $::env(EXTRACT_RULES) {
    if {![file isfile $rules]} {
        error "extract_corners: no rules file $rules for the $corner corner"
    }
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    puts "extract $corner: [file tail ${stem}_$corner.spef] from [file tail $rules]"
}
