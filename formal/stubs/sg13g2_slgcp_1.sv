// Scan clock gate of the standard cell kit, as a latch and an AND.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;                       // GATE | SCE held while CLK is high

    always_latch begin
        if (!CLK)
            enable <= GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
