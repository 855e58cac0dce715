# RC CORNER EXTRACTION
# The routed DEF is extracted once with the kit's nominal rules, by the
# extractor that the rules are written for, and written for each corner with
# that corner's capacitance scale: EXTRACT_SCALES holds corner and scale
# pairs, such as max 1.12. Resistance stays nominal at every corner.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]
if {![file isfile $::env(EXTRACT_RULES)]} {
    error "extract_corners: no rules file $::env(EXTRACT_RULES)"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set stem $::env(EXTRACT_STEM)
write_spef ${stem}_nominal.spef

# CORNERS
set source [open ${stem}_nominal.spef]
set text [read $source]
close $source
file delete ${stem}_nominal.spef
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extract_corners: the SPEF has no '*C_UNIT 1 PF' line to scale"
}
foreach {corner scale} $::env(EXTRACT_SCALES) {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set target [open ${stem}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
    puts "extract $corner: [file tail ${stem}_$corner.spef], capacitance times $scale"
}
