// Spacing of the syndrome unit's pulses, for any input sequence.
module jrx_syndrome_spacing (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         wr_valid,
    input  logic [3:0]   wr_slot,
    input  logic [3:0]   wr_word,
    input  logic [127:0] wr_data,
    input  logic [1:0]   wr_header
);

    logic        syndrome_valid;
    logic [3:0]  syndrome_slot;
    logic [25:0] syndrome;
    logic [2:0]  recent_valid;           // [0] the latest

    jrx_syndrome u_syndrome (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_valid       (wr_valid),
        .wr_slot        (wr_slot),
        .wr_word        (wr_word),
        .wr_data        (wr_data),
        .wr_header      (wr_header),
        .syndrome_valid (syndrome_valid),
        .syndrome_slot  (syndrome_slot),
        .syndrome       (syndrome)
    );

    initial recent_valid = 3'd0;

    always_ff @(posedge clk) begin
        recent_valid <= {recent_valid[1:0], syndrome_valid};
    end

    always @* begin
        if (syndrome_valid)
            assert (recent_valid == 3'd0);
    end

endmodule
