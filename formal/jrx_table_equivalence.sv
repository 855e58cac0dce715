// Correction table of release 2.2 against that of 2.1, with the same inputs on every cycle.
module jrx_table_equivalence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_valid,
    input  logic [3:0]  clear_slot,
    input  logic        write_valid,
    input  logic [3:0]  write_slot,
    input  logic [11:0] write_top,
    input  logic [8:1]  write_pattern,
    input  logic [3:0]  mask_slot,
    input  logic [3:0]  mask_word
);

    logic         first;                  // first cycle of the trace
    logic [127:0] gold_mask;
    logic [127:0] power_mask;

    // RELEASE 2.1
    jrx_correction_table_gold u_gold (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear_valid   (clear_valid),
        .clear_slot    (clear_slot),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .write_top     (write_top),
        .write_pattern (write_pattern),
        .mask_slot     (mask_slot),
        .mask_word     (mask_word),
        .mask          (gold_mask)
    );

    // RELEASE 2.2
    jrx_correction_table u_power (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear_valid   (clear_valid),
        .clear_slot    (clear_slot),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .write_top     (write_top),
        .write_pattern (write_pattern),
        .mask_slot     (mask_slot),
        .mask_word     (mask_word),
        .mask          (power_mask)
    );

    // ENVIRONMENT
    // Both copies power up in any state, each its own, and the trace starts
    // in reset. The entries have no reset, so they only agree once written.
    initial first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first)
            assume (!rst_n);
    end

    // MASK
    always @* begin
        assert (gold_mask == power_mask);
    end

endmodule
