// JESD204C receive link and transport layer with four lane partitions.
module jrx_top #(
    parameter int XBAR_SLOTS = 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // SERDES
    input  logic [131:0] lane0_sd_data,
    input  logic         lane0_sd_ready,
    output logic         lane0_sd_reset,
    output logic         lane0_sd_polarity,
    input  logic [131:0] lane1_sd_data,
    input  logic         lane1_sd_ready,
    output logic         lane1_sd_reset,
    output logic         lane1_sd_polarity,
    input  logic [131:0] lane2_sd_data,
    input  logic         lane2_sd_ready,
    output logic         lane2_sd_reset,
    output logic         lane2_sd_polarity,
    input  logic [131:0] lane3_sd_data,
    input  logic         lane3_sd_ready,
    output logic         lane3_sd_reset,
    output logic         lane3_sd_polarity,

    // SYSREF
    input  logic         sysref,

    // CONVERTER BUS
    output logic [511:0] dac_data,
    output logic         dac_valid,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

endmodule
