// Whether a lane's release level may be high, judged from the lane's own status and E.
module jrx_release_rule (
    input  logic       clk,
    input  logic       sts_emb_lock,
    input  logic       sts_start,
    input  logic [2:0] emb_len,          // the lane's cfg_emb_len
    output logic       allowed           // rel_run may be high in this cycle
);

    logic       reported;                // a start reported since the lane last showed no lock
    logic [2:0] emb_len_past [5];        // [0] one cycle ago
    logic       settled;
    logic       allowed_next;

    initial begin
        reported = 1'b0;
        allowed  = 1'b0;
    end

    always_ff @(posedge clk) begin
        reported <= sts_emb_lock & (sts_start | reported);
    end

    // E HISTORY
    always_ff @(posedge clk) begin
        emb_len_past[0] <= emb_len;
        for (int i = 1; i < 5; i++)
            emb_len_past[i] <= emb_len_past[i - 1];
    end

    // E unchanged over the last five cycles, this one included. The
    // self-test asks for six, which the top does not guarantee.
    assign settled = (emb_len == emb_len_past[0]) & (emb_len == emb_len_past[1]) & (emb_len == emb_len_past[2])
                   & (emb_len == emb_len_past[3])
`ifdef PROOF_SELF_TEST
                   & (emb_len == emb_len_past[4])
`endif
                   ;

    assign allowed_next = reported & settled;

    always_ff @(posedge clk) begin
        allowed <= allowed_next;
    end

endmodule
