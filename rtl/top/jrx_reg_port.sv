// Register port on reg_clk with a four-phase handshake into the core domain.
module jrx_reg_port (
    // REGISTER PORT
    input  logic        reg_clk,
    input  logic        reg_rst_n,   // synchronized register reset
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // CORE SIDE
    input  logic        core_clk,
    input  logic        core_rst_n,  // synchronized core reset
    input  logic        core_rst_in_n,  // core_rst_n from the port
    output logic        acc_valid,
    output logic        acc_write,
    output logic [11:2] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] rd_data
);

    logic        core_ready;
    logic        ack_seen;
    logic        req_level;
    logic        idle;
    logic        take;
    logic        done;
    logic        ack_keep;
    logic        hold_we;
    logic [11:2] hold_addr;
    logic [31:0] hold_wdata;

    logic        req_seen;
    logic        ack_level;
    logic        acc_armed;   // ~ack_level, but cleared by a core reset
    logic        acc_done;    // access at the last edge
    logic [31:0] rd_hold;

    // CROSSINGS
    // The register side sees the core reset only through a synchronizer, so
    // that its acknowledge, read data and request level decide on one
    // sampled value at every edge. After a register reset the core side
    // counts as busy until its acknowledge is seen low.
    jrx_sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_core_ready (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_rst_in_n),
        .q     (core_ready)
    );

    jrx_sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    jrx_sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (req_level),
        .q     (req_seen)
    );

    // REGISTER SIDE
    // The holding registers follow the port while the side is idle and freeze
    // once the request level rises. Their load does not depend on core_ready,
    // so a core reset at that edge can only delay the request.
    assign idle     = ~req_level & ~reg_ack;
    assign take     = idle & reg_req & ~ack_seen;
    assign done     = req_level & ~reg_ack & ack_seen & core_ready;
    assign ack_keep = reg_ack & (reg_req | ack_seen);

    always_ff @(posedge reg_clk) begin
        if (take) begin
            hold_we    <= reg_we;
            hold_addr  <= reg_addr[11:2];
            hold_wdata <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            if (req_level) begin
                req_level <= ~reg_ack;
            end else begin
                req_level <= take & core_ready;
            end

            reg_ack <= done | ack_keep;

            if (done) begin
                reg_rdata <= hold_we ? 32'd0 : rd_hold;
            end else if (!ack_keep) begin
                reg_rdata <= 32'd0;
            end
        end
    end

    // CORE SIDE
    // A request still up after a core reset is performed again from the
    // reset state. The access term is built only from flops that the core
    // reset clears, so the reset's assertion can end an access but never
    // start one, whatever order it reaches them in.
    //
    // The acknowledge rises one edge after the access, and only if the reset
    // has not reached acc_done and ack_level by then. No core flop sees the
    // reset before its synchronizer's output falls, and the tree from there
    // reaches these two within one period, so an access that read a
    // register already in reset is never acknowledged.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_level <= 1'b0;
            acc_armed <= 1'b0;
            acc_done  <= 1'b0;
        end else begin
            if (ack_level) begin
                ack_level <= req_seen;
            end else begin
                ack_level <= acc_done;
            end
            acc_armed <= ~req_seen;
            acc_done  <= acc_valid;
        end
    end

    assign acc_valid = req_seen & acc_armed;
    assign acc_write = hold_we;
    assign acc_addr  = hold_addr;
    assign acc_wdata = hold_wdata;

    always_ff @(posedge core_clk) begin
        if (acc_valid && !hold_we) begin
            rd_hold <= rd_data;
        end
    end

endmodule
