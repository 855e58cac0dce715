# PLACED VIEWS
# The placed database goes out as DEF for the early sign-off run and the
# pictures, and as Verilog for the equivalence check. That copy leaves out
# the scan outputs, which functional mode does not drive, and their nets'
# protection from repair, which does not matter to a copy.
read_db $::env(VIEW_DB)
set name $::env(VIEW_NAME)
write_def $::env(VIEW_DIR)/$name.def
write_verilog $::env(VIEW_DIR)/$name.v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(VIEW_DIR)/${name}_func.v
