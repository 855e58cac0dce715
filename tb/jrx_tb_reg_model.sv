// Core side of the register port's own testbench: one 32-bit register at one address.
module jrx_tb_reg_model #(
    parameter bit [11:2] ADDRESS     = 10'h029,
    parameter bit [31:0] RESET_VALUE = 32'h5A0F_C3A5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        acc_valid,
    input  logic        acc_write,
    input  logic [11:2] acc_addr,
    input  logic [31:0] acc_wdata,
    output logic [31:0] rd_data
);

    timeunit 1ns;
    timeprecision 1ps;

    logic [31:0] value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else if (acc_valid && acc_write && acc_addr == ADDRESS) begin
            value <= acc_wdata;
        end
    end

    assign rd_data = (acc_addr == ADDRESS) ? value : 32'd0;

endmodule
