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
    output logic       read_enable,     // port B reads on this edge
    output logic [3:0] mask_slot,
    output logic [3:0] mask_word,
    output logic       read_released,   // the word in the read-data register was issued under rel_run
    output logic       overrun
);

    logic running;                      // read_address holds a released read
    logic sampled;                      // the address that the SRAM took was released
    logic [7:0] previous_address;       // the address that the SRAM took on the last edge
    logic write_hit;                    // this edge writes the entry at read_address
    logic previous_hit;                 // the last edge wrote it, or reset ended

    // READ ISSUE
    // The first edge that sees rel_run takes the start entry. While stopped
    // the read data holds the entry before it, so the descrambler holds the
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

    // READ ENABLE
    // A stopped lane reads the priming entry only when its address changes
    // or the entry is written, because port B holds its data between reads.
    // The read data is then the same on every edge as if port B read every
    // cycle. rel_run stays out of the enable, since it arrives late at the
    // partition's north edge.
    assign write_hit = wr_valid & ({wr_slot, wr_word} == read_address);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_address <= 8'd0;
            previous_hit     <= 1'b1;
        end else begin
            previous_address <= read_address;
            previous_hit     <= write_hit;
        end
    end

    assign read_enable = running | (read_address != previous_address) | write_hit | previous_hit;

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
