// Scan shift of the lane partition, with its reset asserted and its clock gate disabled.
module scan_shift_lane_tb;

    logic       clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    scan_shift_check #(.CHAINS(4)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // The top drives rst_n from a flop that shifts with its own chain, so the
    // lane must shift whatever rst_n holds. It is held asserted here.
    jrx_lane u_dut (
        .core_clk          (clk),
        .rst_n             (1'b0),
        .test_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .sd_data           (132'd0),
        .sd_ready          (1'b0),
        .sd_reset          (),
        .sd_polarity       (),
        .cfg_enable        (1'b0),
        .cfg_emb_len       (3'd0),
        .cfg_polarity      (1'b0),
        .cfg_sd_reset      (1'b0),
        .rel_run           (1'b0),
        .sts_header_lock   (),
        .sts_mb_lock       (),
        .sts_emb_lock      (),
        .sts_start         (),
        .sts_corrected     (),
        .sts_uncorrectable (),
        .sts_overrun       (),
        .out_data          ()
    );

endmodule
