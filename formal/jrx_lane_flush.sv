// Two lanes from any two states, which the same inputs and two edges of reset make equal at their ports.
module jrx_lane_flush (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [131:0] sd_data,
    input  logic         sd_ready,
    input  logic [2:0]   cfg_emb_len,
    input  logic         cfg_polarity,
    input  logic         cfg_sd_reset,
    input  logic         rel_run
);

    logic [1:0]   cycle;                  // cycles since the start, up to 3
    logic [7:0]   first_address;          // read address that the SRAMs took at the last edge
    logic [7:0]   second_address;
    logic         first_sd_reset;
    logic         first_sd_polarity;
    logic [6:0]   first_status;
    logic [127:0] first_out;
    logic         second_sd_reset;
    logic         second_sd_polarity;
    logic [6:0]   second_status;
    logic [127:0] second_out;

    jrx_lane u_first (
        .core_clk          (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (),
        .sd_data           (sd_data),
        .sd_ready          (sd_ready),
        .sd_reset          (first_sd_reset),
        .sd_polarity       (first_sd_polarity),
        .cfg_enable        (1'b1),
        .cfg_emb_len       (cfg_emb_len),
        .cfg_polarity      (cfg_polarity),
        .cfg_sd_reset      (cfg_sd_reset),
        .rel_run           (rel_run),
        .sts_header_lock   (first_status[0]),
        .sts_mb_lock       (first_status[1]),
        .sts_emb_lock      (first_status[2]),
        .sts_start         (first_status[3]),
        .sts_corrected     (first_status[4]),
        .sts_uncorrectable (first_status[5]),
        .sts_overrun       (first_status[6]),
        .out_data          (first_out)
    );

    jrx_lane u_second (
        .core_clk          (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (4'd0),
        .scan_out          (),
        .sd_data           (sd_data),
        .sd_ready          (sd_ready),
        .sd_reset          (second_sd_reset),
        .sd_polarity       (second_sd_polarity),
        .cfg_enable        (1'b1),
        .cfg_emb_len       (cfg_emb_len),
        .cfg_polarity      (cfg_polarity),
        .cfg_sd_reset      (cfg_sd_reset),
        .rel_run           (rel_run),
        .sts_header_lock   (second_status[0]),
        .sts_mb_lock       (second_status[1]),
        .sts_emb_lock      (second_status[2]),
        .sts_start         (second_status[3]),
        .sts_corrected     (second_status[4]),
        .sts_uncorrectable (second_status[5]),
        .sts_overrun       (second_status[6]),
        .out_data          (second_out)
    );

    // ENVIRONMENT
    // Reset for the first two edges and not again. The SRAMs hold the same
    // entries in both lanes, so once both have read the same address their
    // read data agree.
    initial cycle = 2'd0;

    always_ff @(posedge clk) begin
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;
        first_address  <= u_first.read_address;
        second_address <= u_second.read_address;
    end

    // The self-test lets the SRAMs differ, which must reach the ports.
    always @* begin
        assume (rst_n == (cycle >= 2'd2));
`ifndef PROOF_SELF_TEST
        if (cycle != 2'd0 && first_address == second_address)
            assume (u_first.read_data == u_second.read_data);
`endif
    end

    // SRAM WRITES
    // Equal writes keep the SRAM contents equal, which the read data above
    // rely on.
    always @* begin
        assert (u_first.wr_valid == u_second.wr_valid);
        if (u_first.wr_valid) begin
            assert (u_first.wr_slot == u_second.wr_slot && u_first.wr_word == u_second.wr_word);
            assert (u_first.wr_data == u_second.wr_data);
        end
    end

    // PORTS
    always @* begin
        assert (first_sd_reset == second_sd_reset);
        assert (first_sd_polarity == second_sd_polarity);
        assert (first_status == second_status);
        assert (first_out == second_out);
    end

endmodule
