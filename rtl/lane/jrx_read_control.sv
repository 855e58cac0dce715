// Read addresses of the elastic buffer and the overrun check.
module jrx_read_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rel_run,
    input  logic [3:0] start_slot,
    input  logic [3:0] start_slot_next,
    input  logic       wr_valid,
    input  logic [3:0] wr_slot,
    input  logic [3:0] wr_word,
    output logic [7:0] read_address,
    output logic [3:0] mask_slot,
    output logic [3:0] mask_word,
    output logic       read_released,   // the word in the read-data register was issued under rel_run
    output logic       overrun
);

    logic running;                      // read_address holds a released read
    logic sampled;                      // the address that the SRAM took was released

    // READ ISSUE
    // The first edge that sees rel_run takes the start entry. While stopped
    // the entry before it is read every cycle, so the descrambler holds the
    // right state when the release comes. The priming read follows the start
    // that this edge stores, so a decision on the release edge itself still
    // primes the start that the next edge takes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            read_address <= 8'd0;
        end else begin
            running <= rel_run;
            if (rel_run & ~running)
                read_address <= {start_slot, 4'd0};
            else if (rel_run)
                read_address <= read_address + 8'd1;
            else
                read_address <= {start_slot_next - 4'd1, 4'hF};
        end
    end

    // MASK FETCH AND READ TAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_slot     <= 4'd0;
            mask_word     <= 4'd0;
            sampled       <= 1'b0;
            read_released <= 1'b0;
        end else begin
            mask_slot     <= read_address[7:4];
            mask_word     <= read_address[3:0];
            sampled       <= running;
            read_released <= sampled;
        end
    end

    // OVERRUN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun <= 1'b0;
        else
            overrun <= running & wr_valid & (wr_word == 4'd0) & (wr_slot == read_address[7:4]);
    end

endmodule
