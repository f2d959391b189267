module scan_shift_dut (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // both clocks shift together, functional inputs held still, resets off, test mode on
    pdcr_top u_top (
        .clk        (clk),
        .rst_n      (1'b1),
        .samp_valid (1'b0),
        .samp_data  (224'd0),
        .sym_valid  (),
        .sym_data   (),
        .reg_clk    (clk),
        .reg_rst_n  (1'b1),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (6'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (),
        .reg_rdata  (),
        .scan_en    (scan_en),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
