// three short chains: the first sound, the second with a flop held out of shift, the third with an
// inverter that its chain file does not predict
module pdcr_slice (clk, rst_n, samp_valid, samp_data, tap_data, phase_valid, phase_data, cr_start, cfg_window,
    wsum_valid, wsum_data, eq_valid, eq_data, sym_valid, sym_data, scan_en, test_mode, scan_in, scan_out);
    input clk;
    input rst_n;
    input samp_valid;
    input [55:0] samp_data;
    input [159:0] tap_data;
    input phase_valid;
    input [5:0] phase_data;
    input cr_start;
    input [5:0] cfg_window;
    output wsum_valid;
    output [119:0] wsum_data;
    output eq_valid;
    output [27:0] eq_data;
    output sym_valid;
    output [27:0] sym_data;
    input scan_en;
    input test_mode;
    input [2:0] scan_in;
    output [2:0] scan_out;

    wire [3:0] first;
    wire [3:0] second;
    wire [2:0] third;
    wire turned;

    SDFHx1_ASAP7_75t_L first_0 (.QN(first[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
    SDFHx1_ASAP7_75t_L first_1 (.QN(first[1]), .D(1'b0), .SE(scan_en), .SI(first[0]), .CLK(clk));
    SDFHx1_ASAP7_75t_L first_2 (.QN(first[2]), .D(1'b0), .SE(scan_en), .SI(first[1]), .CLK(clk));
    SDFHx1_ASAP7_75t_L first_3 (.QN(first[3]), .D(1'b0), .SE(scan_en), .SI(first[2]), .CLK(clk));
    assign scan_out[0] = first[3];

    SDFHx1_ASAP7_75t_L second_0 (.QN(second[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
    SDFHx1_ASAP7_75t_L second_1 (.QN(second[1]), .D(1'b0), .SE(scan_en), .SI(second[0]), .CLK(clk));
    SDFHx1_ASAP7_75t_L second_2 (.QN(second[2]), .D(1'b0), .SE(1'b0), .SI(second[1]), .CLK(clk));
    SDFHx1_ASAP7_75t_L second_3 (.QN(second[3]), .D(1'b0), .SE(scan_en), .SI(second[2]), .CLK(clk));
    assign scan_out[1] = second[3];

    SDFHx1_ASAP7_75t_L third_0 (.QN(third[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
    INVx1_ASAP7_75t_SL third_turn (.Y(turned), .A(third[0]));
    SDFHx1_ASAP7_75t_L third_1 (.QN(third[1]), .D(1'b0), .SE(scan_en), .SI(turned), .CLK(clk));
    SDFHx1_ASAP7_75t_L third_2 (.QN(third[2]), .D(1'b0), .SE(scan_en), .SI(third[1]), .CLK(clk));
    assign scan_out[2] = third[2];

    assign wsum_valid = 1'b0;
    assign wsum_data = 120'd0;
    assign eq_valid = 1'b0;
    assign eq_data = 28'd0;
    assign sym_valid = 1'b0;
    assign sym_data = 28'd0;

endmodule
