// Lane resets, held while a lane is disabled and released two cycles after its enable.
module jrx_lane_reset #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [LANES-1:0] lane_en,
    output logic [LANES-1:0] lane_rst_n
);

    logic [LANES-1:0] enabled;

    // The lane's clock gate opens on lane_en, so its reset is released only
    // after the gated clock runs. A disable asserts the reset on the next edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled    <= '0;
            lane_rst_n <= '0;
        end else begin
            enabled    <= lane_en;
            lane_rst_n <= enabled & lane_en;
        end
    end

endmodule
