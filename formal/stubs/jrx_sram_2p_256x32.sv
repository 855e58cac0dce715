// Buffer SRAM without contents, whose read data the lane proof cuts free.
module jrx_sram_2p_256x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    assign rd_data = 32'd0;

endmodule
