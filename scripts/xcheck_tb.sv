// Four-state run of the top from an unknown state through both resets, with clocks and static inputs only.
module xcheck_tb;

    localparam real CORE_PERIOD = 7.5;    // ns
    localparam real REG_PERIOD  = 20.0;   // ns
    localparam real RESET_START = 31.0;   // ns, between clock edges
    localparam real RESET_LOW   = 60.0;   // ns, minimum length in func mode
    localparam real RUN_AFTER   = 3000.0; // ns checked after the release

    logic         core_clk;
    logic         reg_clk;
    logic         core_rst_n;
    logic         reg_rst_n;
    logic [3:0]   sd_reset;
    logic [3:0]   sd_polarity;
    logic [511:0] dac_data;
    logic         dac_valid;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [19:0]  scan_out;
    bit           checking;
    int           faults;

    jrx_top u_dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .lane0_sd_data     (132'd0),
        .lane0_sd_ready    (1'b0),
        .lane0_sd_reset    (sd_reset[0]),
        .lane0_sd_polarity (sd_polarity[0]),
        .lane1_sd_data     (132'd0),
        .lane1_sd_ready    (1'b0),
        .lane1_sd_reset    (sd_reset[1]),
        .lane1_sd_polarity (sd_polarity[1]),
        .lane2_sd_data     (132'd0),
        .lane2_sd_ready    (1'b0),
        .lane2_sd_reset    (sd_reset[2]),
        .lane2_sd_polarity (sd_polarity[2]),
        .lane3_sd_data     (132'd0),
        .lane3_sd_ready    (1'b0),
        .lane3_sd_reset    (sd_reset[3]),
        .lane3_sd_polarity (sd_polarity[3]),
        .sysref            (1'b0),
        .dac_data          (dac_data),
        .dac_valid         (dac_valid),
        .reg_req           (1'b0),
        .reg_we            (1'b0),
        .reg_addr          (12'd0),
        .reg_wdata         (32'd0),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (20'd0),
        .scan_out          (scan_out)
    );

    // CLOCKS
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        reg_clk = 1'b0;
        #3.3;
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // CHECKS
    // Outputs are sampled on the falling edge of their own clock, half a
    // cycle after the edge that changed them.
    task automatic unknown(string name, logic [511:0] value);
        int bits;

        if ($isunknown(value)) begin
            bits = 0;
            for (int i = 0; i < 512; i++) begin
                bits += $isunknown(value[i]);
            end
            if (faults < 40) begin
                $display("%0.1f ns: %s has %0d unknown bits", $realtime, name, bits);
            end
            faults++;
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            unknown("dac_valid", dac_valid);
            unknown("dac_data", dac_data);
            unknown("laneN_sd_reset", sd_reset);
            unknown("laneN_sd_polarity", sd_polarity);
            unknown("scan_out", scan_out);
        end
    end

    always @(negedge reg_clk) begin
        if (checking) begin
            unknown("reg_ack", reg_ack);
            unknown("reg_rdata", reg_rdata);
        end
    end

    // RESET
    initial begin
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        checking   = 1'b0;
        faults     = 0;

        // Before the reset the outputs must still be unknown, or the run
        // did not start from an unknown state and proves nothing.
        #(RESET_START - 1.0);
        if (!$isunknown(dac_valid)) begin
            $error("XCHECK FAIL: dac_valid is known before any reset, so the run is not four-state from an unknown start");
            $finish;
        end
        #1.0;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;

        // Assertion is asynchronous, and two core edges let it reach the
        // output registers that are cleared through logic.
        #(2 * CORE_PERIOD);
        checking = 1'b1;
        #(RESET_LOW - 2 * CORE_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        #RUN_AFTER;

        if (faults > 0) begin
            $error("XCHECK FAIL: %0d unknown output samples from two core cycles into the reset", faults);
        end else begin
            $display("XCHECK PASS: every control, data and scan output known from two core cycles into the reset to %0.0f ns after it", RUN_AFTER);
        end
        $finish;
    end

endmodule
