// a top whose symbol valid flop has no reset, so that it stays unknown after reset
module pdcr_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         samp_valid,
    input  wire [223:0] samp_data,
    output wire         sym_valid,
    output wire [111:0] sym_data,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    reg valid_q;
    reg ack_q;

    always @(posedge clk) begin
        valid_q <= valid_q ^ samp_valid;
    end

    always @(posedge reg_clk) begin
        ack_q <= reg_rst_n & reg_req;
    end

    assign sym_valid = valid_q;
    assign sym_data = 112'd0;
    assign reg_ack = ack_q;
    assign reg_rdata = 32'd0;
    assign scan_out = 16'd0;

endmodule
