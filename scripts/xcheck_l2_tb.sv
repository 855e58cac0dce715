// Four-state run of the two-lane top through both resets, then with selects that name missing lane slots.
module xcheck_l2_tb;

    localparam real CORE_PERIOD = 7.5;    // ns
    localparam real REG_PERIOD  = 20.0;   // ns
    localparam real RESET_START = 31.0;   // ns, between clock edges
    localparam real RESET_LOW   = 60.0;   // ns, minimum length in func mode
    localparam real RUN_AFTER   = 3000.0; // ns checked after the release
    localparam int  ACK_CYCLES  = 40;     // reg_clk cycles a handshake phase may take
    localparam int  HOLD_CYCLES = 16;     // core_clk cycles of forced lane words

    logic         core_clk;
    logic         reg_clk;
    logic         core_rst_n;
    logic         reg_rst_n;
    logic [1:0]   sd_reset;
    logic [1:0]   sd_polarity;
    logic [255:0] dac_data;
    logic         dac_valid;
    logic         reg_req;
    logic         reg_we;
    logic [11:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [10:0]  scan_out;
    logic [255:0] forced;            // lane words held at the partition ports
    bit           checking;
    int           faults;

    jrx_top_l2 u_dut (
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
        .sysref            (1'b0),
        .dac_data          (dac_data),
        .dac_valid         (dac_valid),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (11'd0),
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
    task automatic unknown(string name, logic [255:0] value);
        int bits;

        if ($isunknown(value)) begin
            bits = 0;
            for (int i = 0; i < 256; i++) begin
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

    // REGISTER PORT
    // One four-phase transfer, driven on the falling edge of reg_clk.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read);
        int cycles;

        @(negedge reg_clk);
        reg_addr  = address;
        reg_we    = write;
        reg_wdata = data;
        reg_req   = 1'b1;
        cycles    = 0;
        while (reg_ack !== 1'b1) begin
            @(negedge reg_clk);
            cycles++;
            if (cycles > ACK_CYCLES) begin
                $fatal(1, "XCHECK FAIL: no reg_ack for the access of 0x%03h", address);
            end
        end
        read    = reg_rdata;
        reg_req = 1'b0;
        cycles  = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge reg_clk);
            cycles++;
            if (cycles > ACK_CYCLES) begin
                $fatal(1, "XCHECK FAIL: reg_ack stays high after the access of 0x%03h", address);
            end
        end
    endtask

    // SELECTS
    // Output slot 4c + k takes lane slot first + 4c + k. The selects must
    // read back as written, and COMMIT must clear once they are copied.
    task automatic map_selects(int first);
        logic [31:0] word;
        logic [31:0] read;
        int          polls;

        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k++) begin
                word[8 * k +: 8] = 8'(first + 4 * c + k);
            end
            access(1'b1, 12'h080 + 12'(4 * c), word, read);
        end
        access(1'b1, 12'h040, 32'd1, read);
        polls = 0;
        do begin
            access(1'b0, 12'h040, 32'd0, read);
            polls++;
            if (polls > 8) begin
                $fatal(1, "XCHECK FAIL: XBAR_COMMIT.COMMIT does not clear with the output stopped");
            end
        end while (read[0] !== 1'b0);
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k++) begin
                word[8 * k +: 8] = 8'(first + 4 * c + k);
            end
            access(1'b0, 12'h080 + 12'(4 * c), 32'd0, read);
            if (read !== word) begin
                $display("XBAR_SEL %0d reads 0x%08h, written 0x%08h", c, read, word);
                faults++;
            end
        end
    endtask

    // FORCED LANE WORDS
    // The lanes are idle, so their words are forced at the partition ports
    // to give the crossbar non-zero slots. Each slot carries its own number
    // in every nibble, so a slot that goes to the wrong output shows.
    function automatic logic [255:0] slot_pattern();
        for (int slot = 0; slot < 16; slot++) begin
            slot_pattern[16 * slot +: 16] = {4{4'(slot) ^ 4'h9}};
        end
    endfunction

    task automatic hold_lane_words(string label, logic [255:0] expected);
        int wrong;

        forced = slot_pattern();
        @(posedge core_clk);
        force u_dut.u_lane0.out_data = forced[127:0];
        force u_dut.u_lane1.out_data = forced[255:128];
        wrong = 0;
        for (int n = 0; n < HOLD_CYCLES; n++) begin
            @(negedge core_clk);
            if (n >= 3 && dac_data !== expected) begin
                wrong++;
            end
        end
        release u_dut.u_lane0.out_data;
        release u_dut.u_lane1.out_data;
        if (wrong > 0) begin
            $display("%s: dac_data differs from the expected word in %0d of %0d cycles (last 0x%064h)",
                label, wrong, HOLD_CYCLES - 3, dac_data);
            faults++;
        end else begin
            $display("%s: dac_data as expected for %0d cycles", label, HOLD_CYCLES - 3);
        end
        repeat (8) @(posedge core_clk);
    endtask

    // RESET
    initial begin
        logic [31:0] read;

        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        reg_req    = 1'b0;
        reg_we     = 1'b0;
        reg_addr   = 12'd0;
        reg_wdata  = 32'd0;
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

        // MISSING LANE SLOTS
        // Every output names one of lane slots 16 to 31 and must play zeros.
        // The identity map then shows that the forced words reach dac_data.
        map_selects(16);
        hold_lane_words("selects of lane slots 16 to 31", 256'd0);
        map_selects(0);
        hold_lane_words("identity selects", slot_pattern());

        if (faults > 0) begin
            $error("XCHECK FAIL: %0d unknown output samples or wrong words from two core cycles into the reset", faults);
        end else begin
            $display("XCHECK PASS: every control, data and scan output known from two core cycles into the reset to the end, and lane slots 16 to 31 play zeros");
        end
        $finish;
    end

endmodule
