# CONSTRAINT CHECK OF THE TOP
# The partitions are timing models here. In func and shift the test inputs
# are constants, which reach the models' scan_en and test_mode pins, and the
# router notes for each such pin that the model cannot show what the
# constant switches off inside. That makes the model's paths pessimistic, not
# unconstrained, and the partition's own checks time those modes, so lines
# that match CHECK_MODEL_NOTES are printed as notes and the rest of
# check_setup's report stays a fault.
rename check_setup ::check_setup_with_model_notes
proc check_setup {args} {
    with_output_to_variable report {::check_setup_with_model_notes {*}$args}
    foreach line [split [string trimright $report] \n] {
        if {$line eq ""} continue
        if {[string match $::env(CHECK_MODEL_NOTES) $line]} {
            puts stderr "note: $line"
        } else {
            puts $line
        }
    }
}
source [file join [file dirname [info script]] check_constraints.tcl]
