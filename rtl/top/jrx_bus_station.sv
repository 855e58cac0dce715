// Bus station for one lane's sample word, placed at the crossbar.
module jrx_bus_station (
    input  logic         clk,
    input  logic [127:0] in_data,
    output logic [127:0] out_data,
    output logic         live          // out_data has a bit set
);

    // No reset: the lane drives zeros while it is in reset or holds no
    // released word, and the clock runs through every core reset.
    always_ff @(posedge clk) begin
        out_data <= in_data;
    end

    // The crossbar's load enable reads this beside the word, so that it need
    // not gather all the station bits across the strip in one cycle.
    always_ff @(posedge clk) begin
        live <= |in_data;
    end

endmodule
