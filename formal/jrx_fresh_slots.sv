// Buffer slots whose latest word 0 was written, so that the correction table cleared their entry.
module jrx_fresh_slots (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        wr_valid,
    input  logic [3:0]  wr_slot,
    input  logic [3:0]  wr_word,
    output logic [15:0] fresh
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fresh <= 16'd0;
        else if (wr_word == 4'd0)
            fresh[wr_slot] <= wr_valid;
    end

endmodule
