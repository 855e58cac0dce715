// Buffer macro whose read port loads a word that the proof cuts free, with the read condition of the PDK model.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory_word;           // word at B_ADDR, cut free
    logic        read;                  // B_DOUT loads on this edge

    // TIE-OFFS
    // The read below holds only while port B never writes and BIST is off,
    // so a wrapper that drives these pins fails the proof.
    always @* begin
        assert (!B_WEN);
        assert (!A_BIST_EN);
        assert (!B_BIST_EN);
    end

    // PORT B READ
    // B_DOUT loads on an edge with B_MEN and B_REN both high and holds
    // otherwise, as in the PDK model.
    assign read = B_MEN & B_REN;

    always_ff @(posedge B_CLK) begin
        if (read)
            B_DOUT <= memory_word;
    end

    assign A_DOUT = 32'd0;

endmodule
