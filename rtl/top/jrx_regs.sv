// Register block in the core domain.
module jrx_regs #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    // ACCESS
    input  logic             acc_valid,
    input  logic             acc_write,
    input  logic [11:2]      acc_addr,
    input  logic [31:0]      acc_wdata,
    output logic [31:0]      rd_data,

    // CONFIGURATION
    output logic [LANES-1:0] lane_en,
    output logic             realign_en,
    output logic [2:0]       emb_len,
    output logic [LANES-1:0][2:0] emb_len_lane,  // copies of E, one for each lane
    output logic [6:0]       offset,
    output logic [6:0]       ref_phase,
    output logic [LANES-1:0] polarity,
    output logic [LANES-1:0] sd_reset,
    output logic             emb_len_changed,
    output logic             config_changed,

    // STATUS
    input  logic             aligned,
    input  logic             running,
    input  logic [LANES-1:0] sts_header_lock,
    input  logic [LANES-1:0] sts_mb_lock,
    input  logic [LANES-1:0] emb_lock_q,
    input  logic [LANES-1:0][6:0] phase,
    input  logic [LANES-1:0] phase_valid,

    // EVENTS
    input  logic             align_err,
    input  logic             realign,
    input  logic             mismatch,
    input  logic             sysref_found,
    input  logic [LANES-1:0] overrun_q,
    input  logic [LANES-1:0] lock_loss,
    input  logic [LANES-1:0] sts_corrected,
    input  logic [LANES-1:0] sts_uncorrectable,

    // CROSSBAR
    output logic [2*LANES-1:0] sel_write,
    output logic             commit_set,
    input  logic             commit,
    input  logic [2*LANES-1:0][31:0] sel_word
);

    // JRXC for the four-lane link, JRX2 for the two-lane derivative
    localparam logic [31:0] BLOCK_ID = (LANES == 4) ? 32'h4a525843 : 32'h4a525832;

    // Word addresses, byte address bits 11 to 2
    localparam logic [9:0] ADDR_ID       = 10'h000;
    localparam logic [9:0] ADDR_CTRL     = 10'h001;
    localparam logic [9:0] ADDR_LINK     = 10'h002;
    localparam logic [9:0] ADDR_RELEASE  = 10'h003;
    localparam logic [9:0] ADDR_SERDES   = 10'h004;
    localparam logic [9:0] ADDR_STATUS   = 10'h005;
    localparam logic [9:0] ADDR_EVENT    = 10'h006;
    localparam logic [9:0] ADDR_PHASE    = 10'h008;  // one register per lane
    localparam logic [9:0] ADDR_FEC      = 10'h00c;  // one register per lane
    localparam logic [9:0] ADDR_COMMIT   = 10'h010;
    localparam logic [9:0] ADDR_XBAR_SEL = 10'h020;  // one register per converter

    logic        write;
    logic [9:0]  index;
    logic        write_ctrl;
    logic        write_link;
    logic        ctrl_change;
    logic        link_change;
    logic        write_event;
    logic [LANES-1:0] write_fec;

    logic [LANES-1:0] header_lock_q;
    logic [LANES-1:0] mb_lock_q;
    logic [LANES-1:0] corrected_q;
    logic [LANES-1:0] uncorrectable_q;

    logic [2:0]  link_events;   // SYSREF_MISMATCH, REALIGNED, ALIGN_ERR
    logic [4*LANES-1:0] lane_events;  // CORRECTED, UNCORRECTABLE, LOCK_LOSS, OVERRUN
    logic [2:0]  link_set;
    logic        sysref_seen;
    logic [4*LANES-1:0] lane_set;

    logic [LANES-1:0][15:0] corrected_count;
    logic [LANES-1:0][15:0] uncorrectable_count;

    // DECODE
    assign write = acc_valid & acc_write;
    assign index = acc_addr;

    assign write_ctrl  = write && index == ADDR_CTRL;
    assign write_link  = write && index == ADDR_LINK;
    assign write_event = write && index == ADDR_EVENT;
    assign commit_set  = write && index == ADDR_COMMIT && acc_wdata[0];

    assign ctrl_change = write_ctrl & (acc_wdata[LANES-1:0] != lane_en);
    assign link_change = write_link & (acc_wdata[2:0] != emb_len);

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            write_fec[l] = write && index == ADDR_FEC + 10'(l);
        end
        for (int c = 0; c < 2 * LANES; c++) begin
            sel_write[c] = write && index == ADDR_XBAR_SEL + 10'(c);
        end
    end

    // CONFIGURATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_en    <= '0;
            realign_en <= 1'b0;
            emb_len    <= 3'd0;
            offset     <= 7'd0;
            ref_phase  <= 7'd0;
            polarity   <= '0;
            sd_reset   <= '0;
        end else if (write) begin
            if (index == ADDR_CTRL) begin
                lane_en    <= acc_wdata[LANES-1:0];
                realign_en <= acc_wdata[8];
            end
            if (index == ADDR_LINK) begin
                emb_len <= acc_wdata[2:0];
            end
            if (index == ADDR_RELEASE) begin
                offset    <= acc_wdata[6:0];
                ref_phase <= acc_wdata[22:16];
            end
            if (index == ADDR_SERDES) begin
                polarity <= acc_wdata[LANES-1:0];
                sd_reset <= acc_wdata[8 +: LANES];
            end
        end
    end

    // Each lane reads a copy of E of its own. The copies carry the same state
    // as emb_len, and stay apart so that each can be placed beside its
    // partition, away from the loads of E at the release controller.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emb_len_lane <= '0;
        end else if (write && index == ADDR_LINK) begin
            emb_len_lane <= {LANES{acc_wdata[2:0]}};
        end
    end

    // A changed E or lane set acts one cycle after the register takes it, so
    // the LEMC, the phases and the release see the change on one edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emb_len_changed <= 1'b0;
            config_changed  <= 1'b0;
        end else begin
            emb_len_changed <= link_change;
            config_changed  <= link_change | ctrl_change;
        end
    end

    // LANE STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_lock_q   <= '0;
            mb_lock_q       <= '0;
            corrected_q     <= '0;
            uncorrectable_q <= '0;
        end else begin
            header_lock_q   <= sts_header_lock;
            mb_lock_q       <= sts_mb_lock;
            corrected_q     <= sts_corrected;
            uncorrectable_q <= sts_uncorrectable;
        end
    end

    // EVENTS
    // A bit that is set and cleared on the same edge stays set.
    assign link_set = {mismatch, realign, align_err};
    assign lane_set = {corrected_q, uncorrectable_q, lock_loss, overrun_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_events <= 3'd0;
            lane_events <= '0;
        end else if (write_event) begin
            link_events <= (link_events & ~acc_wdata[2:0]) | link_set;
            lane_events <= (lane_events & ~{acc_wdata[16 +: LANES], acc_wdata[12 +: LANES], acc_wdata[8 +: LANES], acc_wdata[4 +: LANES]}) | lane_set;
        end else begin
            link_events <= link_events | link_set;
            lane_events <= lane_events | lane_set;
        end
    end

    // Every SYSREF edge sets SYSREF_SEEN, including the ones that the LEMC
    // ignores, so it has no term in link_set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sysref_seen <= 1'b0;
        end else begin
            sysref_seen <= (sysref_seen & ~(write_event & acc_wdata[20])) | sysref_found;
        end
    end

    // FEC COUNTERS
    // A write clears both counts of the lane and wins over an increment.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_count     <= '0;
            uncorrectable_count <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (write_fec[l]) begin
                    corrected_count[l]     <= 16'd0;
                    uncorrectable_count[l] <= 16'd0;
                end else begin
                    if (corrected_q[l] && corrected_count[l] != 16'hffff) begin
                        corrected_count[l] <= corrected_count[l] + 16'd1;
                    end
                    if (uncorrectable_q[l] && uncorrectable_count[l] != 16'hffff) begin
                        uncorrectable_count[l] <= uncorrectable_count[l] + 16'd1;
                    end
                end
            end
        end
    end

    // READ
    always_comb begin
        rd_data = 32'd0;
        case (index)
            ADDR_ID: begin
                rd_data = BLOCK_ID;
            end
            ADDR_CTRL: begin
                rd_data[LANES-1:0] = lane_en;
                rd_data[8]         = realign_en;
            end
            ADDR_LINK: begin
                rd_data[2:0] = emb_len;
            end
            ADDR_RELEASE: begin
                rd_data[6:0]   = offset;
                rd_data[22:16] = ref_phase;
            end
            ADDR_SERDES: begin
                rd_data[LANES-1:0] = polarity;
                rd_data[8 +: LANES] = sd_reset;
            end
            ADDR_STATUS: begin
                rd_data[0]     = aligned;
                rd_data[1]     = running;
                rd_data[4 +: LANES]  = header_lock_q;
                rd_data[8 +: LANES]  = mb_lock_q;
                rd_data[12 +: LANES] = emb_lock_q;
            end
            ADDR_EVENT: begin
                rd_data[2:0] = link_events;
                for (int group = 0; group < 4; group++) begin
                    rd_data[4 + 4 * group +: LANES] = lane_events[LANES * group +: LANES];
                end
                rd_data[20] = sysref_seen;
            end
            ADDR_COMMIT: begin
                rd_data[0] = commit;
            end
            default: begin
                for (int l = 0; l < LANES; l++) begin
                    if (index == ADDR_PHASE + 10'(l)) begin
                        rd_data[6:0] = phase[l];
                        rd_data[31]  = phase_valid[l];
                    end
                    if (index == ADDR_FEC + 10'(l)) begin
                        rd_data = {uncorrectable_count[l], corrected_count[l]};
                    end
                end
                for (int c = 0; c < 2 * LANES; c++) begin
                    if (index == ADDR_XBAR_SEL + 10'(c)) begin
                        rd_data = sel_word[c];
                    end
                end
            end
        endcase
    end

endmodule
