// Write stage of the elastic buffer and of the FEC datapath.
module jrx_write_control (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aligned,       // header and multiblock lock
    input  logic [3:0]   word,
    input  logic [3:0]   slot,
    input  logic [131:0] blocks,
    output logic         wr_valid,
    output logic [3:0]   wr_slot,
    output logic [3:0]   wr_word,
    output logic [127:0] wr_data,       // scrambled payload, bit 0 first in time
    output logic [1:0]   wr_header      // sync-header stream bits, [0] the first block
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_slot  <= 4'd0;
            wr_word  <= 4'd0;
        end else begin
            wr_valid <= aligned;
            wr_slot  <= slot;
            wr_word  <= word;
        end
    end

    // Headers are not stored. The stream bit of a header is its second bit.
    always_ff @(posedge clk) begin
        wr_data   <= {blocks[131:68], blocks[65:2]};
        wr_header <= {blocks[67], blocks[1]};
    end

endmodule
