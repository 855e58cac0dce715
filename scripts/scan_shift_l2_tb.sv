// Scan shift of the two-lane top with its lanes, both clocks on the shift clock and the resets inactive.
module scan_shift_l2_tb;

    logic        clk;
    logic [10:0] scan_in;
    logic [10:0] scan_out;

    scan_shift_check #(.CHAINS(11)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // The reset ports stay high, since the reset synchronizers' own flops
    // are on the chains and an asserted port would hold them.
    jrx_top_l2 u_dut (
        .core_clk          (clk),
        .core_rst_n        (1'b1),
        .reg_clk           (clk),
        .reg_rst_n         (1'b1),
        .lane0_sd_data     (132'd0),
        .lane0_sd_ready    (1'b0),
        .lane0_sd_reset    (),
        .lane0_sd_polarity (),
        .lane1_sd_data     (132'd0),
        .lane1_sd_ready    (1'b0),
        .lane1_sd_reset    (),
        .lane1_sd_polarity (),
        .sysref            (1'b0),
        .dac_data          (),
        .dac_valid         (),
        .reg_req           (1'b0),
        .reg_we            (1'b0),
        .reg_addr          (12'd0),
        .reg_wdata         (32'd0),
        .reg_ack           (),
        .reg_rdata         (),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

endmodule
