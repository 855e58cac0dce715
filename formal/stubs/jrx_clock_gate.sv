// Open clock gate for the lane and release proofs, which run every register on every core_clk edge.
module jrx_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    assign gclk = clk;

endmodule
