module pdcr_io (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         samp_valid,
    input  wire [223:0] samp_data,
    output reg          samp_valid_q,
    output reg  [223:0] samp_q,
    input  wire [3:0]   slice_sym_valid,
    input  wire [111:0] slice_sym_data,
    output reg          sym_valid,
    output reg  [111:0] sym_data,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [17:0]  reg_wdata,
    output reg          req_q,
    output reg          we_q,
    output reg  [5:0]   addr_q,
    output reg  [17:0]  wdata_q,
    input  wire         ack,
    input  wire [31:0]  rdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata
);

    wire symbols_valid = &slice_sym_valid;

    // samples in
    always @(posedge clk) begin
        if (!rst_n)
            samp_valid_q <= 1'b0;
        else
            samp_valid_q <= samp_valid;
        samp_q <= samp_data;
    end

    // symbols out, zero while not valid
    always @(posedge clk) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_data  <= 112'd0;
        end else begin
            sym_valid <= symbols_valid;
            sym_data  <= symbols_valid ? slice_sym_data : 112'd0;
        end
    end

    // register port
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            req_q     <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            req_q     <= reg_req;
            reg_ack   <= ack;
            reg_rdata <= rdata;
        end
        we_q    <= reg_we;
        addr_q  <= reg_addr;
        wdata_q <= reg_wdata;
    end

endmodule
