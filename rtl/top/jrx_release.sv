// Release controller: decision phases, window check and the release register.
module jrx_release (
    input  logic             clk,
    input  logic             rst_n,

    // LEMC
    input  logic [6:0]       lemc,
    input  logic             lemc_last,
    input  logic             aligned,
    input  logic             restart,
    input  logic             realign,

    // CONFIGURATION
    input  logic [3:0]       lane_en,
    input  logic [2:0]       emb_len,
    input  logic [6:0]       offset,
    input  logic [6:0]       ref_phase,
    input  logic             config_changed,  // LANE_EN or EMB_LEN written with a new value

    // LANE STATUS
    input  logic [3:0]       sts_start,
    input  logic [3:0]       sts_emb_lock,
    input  logic [3:0]       sts_overrun,

    // RELEASE
    output logic [3:0]       rel_run,
    output logic             running,
    output logic             word_valid,      // a released word enters the bus stations
    output logic             dac_valid,

    // REGISTER BLOCK
    output logic [3:0][6:0]  phase,
    output logic [3:0]       phase_valid,
    output logic [3:0]       emb_lock_q,
    output logic [3:0]       overrun_q,
    output logic [3:0]       lock_loss,
    output logic             align_err
);

    logic [6:0] lemc_next;
    logic       at_offset;
    logic [2:0] ref_high;
    logic [6:0] ref_mod;
    logic       offset_past_ref;
    logic [3:0] phase_past_ref;
    logic [3:0] lane_before;
    logic [3:0] lane_after;
    logic       in_window;
    logic       all_valid;
    logic       stop;
    logic       check;
    logic       release_now;
    logic       running_next;
    logic [5:0] valid_pipe;

    // LANE STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emb_lock_q <= 4'd0;
            overrun_q  <= 4'd0;
        end else begin
            emb_lock_q <= sts_emb_lock;
            overrun_q  <= sts_overrun;
        end
    end

    assign lock_loss = lane_en & emb_lock_q & ~sts_emb_lock;

    // DECISION PHASES
    // A start that arrives with a restart or without lock is dropped, because
    // its phase was taken on a counter that no longer holds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            phase_valid <= 4'd0;
        end else begin
            for (int l = 0; l < 4; l++) begin
                if (restart || !sts_emb_lock[l]) begin
                    phase_valid[l] <= 1'b0;
                end else if (sts_start[l]) begin
                    phase_valid[l] <= 1'b1;
                    phase[l]       <= lemc;
                end
            end
        end
    end

    // RELEASE POINT
    assign lemc_next = lemc_last ? 7'd0 : lemc + 7'd1;
    assign at_offset = lemc_next == offset;

    // WINDOW CHECK
    // Phases and offset count from the reference phase modulo 16E. With all
    // values below 16E, the order of two such distances follows from plain
    // compares against the reference reduced modulo 16E.
    assign ref_high = 3'(4'(ref_phase[6:4]) % (4'(emb_len) + 4'd1));
    assign ref_mod  = {ref_high, ref_phase[3:0]};

    assign offset_past_ref = offset >= ref_mod;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            phase_past_ref[l] = phase[l] >= ref_mod;
            if (offset_past_ref == phase_past_ref[l]) begin
                lane_before[l] = phase[l] < offset;
                lane_after[l]  = phase[l] > offset;
            end else begin
                lane_before[l] = ~offset_past_ref;
                lane_after[l]  = offset_past_ref;
            end
        end
    end

    assign in_window = (&(lane_before | ~lane_en)) | (&(lane_after | ~lane_en));
    assign all_valid = &(phase_valid | ~lane_en);

    // RELEASE AND STOP
    assign stop = realign | config_changed | (|(lane_en & ~emb_lock_q)) | (|(lane_en & overrun_q));

    assign check        = at_offset & aligned & ~running & (|lane_en) & all_valid & ~realign & ~config_changed;
    assign release_now  = check & in_window;
    assign align_err    = check & ~in_window;
    assign running_next = running ? ~stop : release_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= running_next;
        end
    end

    // The lane copies carry the same state as running. They must stay apart
    // so that each can be placed beside its partition.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_run <= 4'd0;
        end else begin
            rel_run <= {4{running_next}};
        end
    end

    // OUTPUT PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], running};
        end
    end

    assign word_valid = valid_pipe[3];
    assign dac_valid  = valid_pipe[5];

endmodule
