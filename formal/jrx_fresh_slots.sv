// Buffer slots whose latest word 0, or words 0 and 1, were written, so that the correction table cleared their entry.
module jrx_fresh_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        wr_valid,
    input  logic [3:0]  wr_slot,
    input  logic [3:0]  wr_word,
    output logic [15:0] fresh,           // word 0 written since the writer entered the slot
    output logic [15:0] fresh_pair       // words 0 and 1 written since then
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh      <= 16'd0;
            fresh_pair <= 16'd0;
        end else if (wr_word == 4'd0) begin
            fresh[wr_slot]      <= wr_valid;
            fresh_pair[wr_slot] <= 1'b0;
        end else if (wr_word == 4'd1) begin
            fresh_pair[wr_slot] <= wr_valid & fresh[wr_slot];
        end
    end

endmodule
