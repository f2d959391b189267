module pdcr_butterfly_fir (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [55:0]  samples,
    input  wire [159:0] taps,
    output reg          out_valid,
    output reg  [13:0]  x_out,
    output reg  [13:0]  y_out
);

    reg product_valid;
    reg sum_valid;

    // valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            sum_valid <= product_valid;
            out_valid <= sum_valid;
        end
    end

    wire product_clk;
    wire sum_clk;
    wire out_clk;

    pdcr_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    pdcr_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (product_valid),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    pdcr_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (sum_valid),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    // complex products, tap k against sample (x0, x1, y0, y1)[k mod 4]
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_product
            wire [13:0] sample = samples[14 * ((k % 2) * 2 + (k / 2) % 2) +: 14];
            wire signed [6:0] sample_i = sample[6:0];
            wire signed [6:0] sample_q = sample[13:7];
            wire signed [9:0] tap_i = taps[20 * k +: 10];
            wire signed [9:0] tap_q = taps[20 * k + 10 +: 10];
            wire signed [17:0] real_part = tap_i * sample_i - tap_q * sample_q;
            wire signed [17:0] imaginary_part = tap_i * sample_q + tap_q * sample_i;
            reg signed [17:0] product_i;
            reg signed [17:0] product_q;

            always @(posedge product_clk) begin
                product_i <= real_part;
                product_q <= imaginary_part;
            end

            wire signed [19:0] wide_i = {{2{product_i[17]}}, product_i};
            wire signed [19:0] wide_q = {{2{product_q[17]}}, product_q};
        end
    endgenerate

    // filter sums, rounded; the eight fraction bits are dropped before the register
    wire signed [19:0] total_x_i = g_product[0].wide_i + g_product[1].wide_i + g_product[2].wide_i + g_product[3].wide_i + 20'sd128;
    wire signed [19:0] total_x_q = g_product[0].wide_q + g_product[1].wide_q + g_product[2].wide_q + g_product[3].wide_q + 20'sd128;
    wire signed [19:0] total_y_i = g_product[4].wide_i + g_product[5].wide_i + g_product[6].wide_i + g_product[7].wide_i + 20'sd128;
    wire signed [19:0] total_y_q = g_product[4].wide_q + g_product[5].wide_q + g_product[6].wide_q + g_product[7].wide_q + 20'sd128;
    reg signed [11:0] sum_x_i;
    reg signed [11:0] sum_x_q;
    reg signed [11:0] sum_y_i;
    reg signed [11:0] sum_y_q;

    always @(posedge sum_clk) begin
        sum_x_i <= total_x_i[19:8];
        sum_x_q <= total_x_q[19:8];
        sum_y_i <= total_y_i[19:8];
        sum_y_q <= total_y_q[19:8];
    end

    // saturate
    function [6:0] saturate;
        input signed [11:0] value;
        begin
            if (value > 12'sd63) begin
                saturate = 7'd63;
            end else if (value < -12'sd63) begin
                saturate = -7'd63;
            end else begin
                saturate = value[6:0];
            end
        end
    endfunction

    always @(posedge out_clk) begin
        x_out <= {saturate(sum_x_q), saturate(sum_x_i)};
        y_out <= {saturate(sum_y_q), saturate(sum_y_i)};
    end

endmodule
