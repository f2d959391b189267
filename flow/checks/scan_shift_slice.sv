module scan_shift_dut (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire [2:0] chain_out;

    // functional inputs held still, resets off, test mode on
    pdcr_slice u_slice (
        .clk         (clk),
        .rst_n       (1'b1),
        .samp_valid  (1'b0),
        .samp_data   (56'd0),
        .tap_data    (160'd0),
        .phase_valid (1'b0),
        .phase_data  (6'd0),
        .cr_start    (1'b0),
        .cfg_window  (6'd32),
        .wsum_valid  (),
        .wsum_data   (),
        .eq_valid    (),
        .eq_data     (),
        .sym_valid   (),
        .sym_data    (),
        .scan_en     (scan_en),
        .test_mode   (1'b1),
        .scan_in     (scan_in[2:0]),
        .scan_out    (chain_out)
    );

    assign scan_out = {13'd0, chain_out};

endmodule
