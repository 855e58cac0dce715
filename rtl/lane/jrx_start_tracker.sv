// Newest extended-multiblock start in the buffer whose FEC decision is made.
module jrx_start_tracker (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       locked,          // header, multiblock and extended-multiblock lock
    input  logic       clear,           // the number of multiblocks changed
    input  logic [3:0] word,
    input  logic [3:0] slot,
    input  logic       start,           // the current multiblock is a start
    input  logic       dec_valid,
    input  logic [3:0] dec_slot,
    output logic [3:0] start_slot,
    output logic [3:0] start_slot_next, // start_slot after this edge
    output logic       start_pulse
);

    logic [15:0] is_start;              // per buffer slot
    logic        decided;

    assign decided = locked & ~clear & dec_valid & is_start[dec_slot];

    assign start_slot_next = decided ? dec_slot : start_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            is_start    <= 16'd0;
            start_slot  <= 4'd0;
            start_pulse <= 1'b0;
        end else begin
            if (!locked | clear)
                is_start <= 16'd0;
            else if (word == 4'd0)
                is_start[slot] <= start;
            if (decided)
                start_slot <= dec_slot;
            start_pulse <= decided;
        end
    end

endmodule
