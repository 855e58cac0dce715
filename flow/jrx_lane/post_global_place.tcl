# SIDE COLUMNS
# The column blockages have steered global placement. The detailed placer
# takes any blockage as full, so they go before it.
set column_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr column_blockages
    }
}
if {$column_blockages != 2} {
    error "side columns: $column_blockages partial blockages, not 2"
}

# SCAN STITCH
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# SPARE CELLS
# One island beside each part of the lane most likely to change: the link
# state, the FEC status and the write and read pointers of the buffer.
set ::spare_islands {
    link  {^u_(header_lock\.(locked|bad_count|good_pairs|hold)|mb_align\.|emb_lock\.)}
    fec   {^u_fec\.(dec_|u_decoder\.(live|stage))}
    write {^u_(write_control\.wr_(slot|word|valid)|start_tracker\.)}
    read  {^u_read_control\.(read_address|read_released|running|overrun)}
}
source [file join [file dirname [info script]] .. spares.tcl]

# TIE CELLS
source [file join [file dirname [info script]] .. tie_cells.tcl]

# PORT CELLS
source [file join [file dirname [info script]] .. port_cells.tcl]

# PORT REGISTERS
source [file join [file dirname [info script]] .. port_registers.tcl]
