# LAYOUT EXTRACTION
# The router's own extraction of the routed lane for each corner's rules,
# written as STEM_CORNER.spef. The lane's layout views are written from it,
# and the top is placed, clocked and repaired against those views, so it
# stays as the layout was made with (runs/correlation-1.rst).
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] via_resistance.tcl]
set stem $::env(EXTRACT_STEM)
foreach {corner rules} $::env(EXTRACT_RULES) {
    if {![file isfile $rules]} {
        error "extract_layout: no rules file $rules for the $corner corner"
    }
    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    puts "extract $corner: [file tail ${stem}_$corner.spef] from [file tail $rules]"
}
