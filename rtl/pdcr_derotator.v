module pdcr_derotator #(
    parameter TEST_PHASES = 12,
    parameter INDEX_BITS = $clog2(TEST_PHASES),
    parameter [8*TEST_PHASES-1:0] COSINE = {8*TEST_PHASES{1'b0}},
    parameter [8*TEST_PHASES-1:0] SINE = {8*TEST_PHASES{1'b0}}
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  restart,
    input  wire                  in_valid,
    input  wire [INDEX_BITS+1:0] phase,
    input  wire [13:0]           x_value,
    input  wire [13:0]           y_value,
    output reg                   out_valid,
    output reg  [27:0]           out_data
);

    reg rotate_valid;
    reg round_valid;
    reg turn_valid;

    // valid pipeline, emptied by a restart
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            rotate_valid <= 1'b0;
            round_valid <= 1'b0;
            turn_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            rotate_valid <= in_valid;
            round_valid <= rotate_valid;
            turn_valid <= round_valid;
            out_valid <= turn_valid;
        end
    end

    wire rotate_clk;
    wire round_clk;
    wire turn_clk;

    pdcr_clock_gate u_rotate_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (rotate_clk)
    );

    pdcr_clock_gate u_round_gate (
        .clk     (clk),
        .enable  (rotate_valid),
        .scan_en (scan_en),
        .gclk    (round_clk)
    );

    pdcr_clock_gate u_turn_gate (
        .clk     (clk),
        .enable  (round_valid),
        .scan_en (scan_en),
        .gclk    (turn_clk)
    );

    // table look-up
    wire [INDEX_BITS-1:0] fine = phase[INDEX_BITS-1:0];
    reg [7:0] cosine;
    reg [7:0] sine;
    integer index;

    always @(*) begin
        cosine = COSINE[7:0];
        sine = SINE[7:0];
        for (index = 1; index < TEST_PHASES; index = index + 1) begin
            if (fine == index[INDEX_BITS-1:0]) begin
                cosine = COSINE[8*index +: 8];
                sine = SINE[8*index +: 8];
            end
        end
    end

    reg [27:0] rotate_value;
    reg [7:0] rotate_cosine;
    reg [7:0] rotate_sine;
    reg [1:0] rotate_quadrant;

    always @(posedge rotate_clk) begin
        rotate_value <= {y_value, x_value};
        rotate_cosine <= cosine;
        rotate_sine <= sine;
        rotate_quadrant <= phase[INDEX_BITS+1:INDEX_BITS];
    end

    // rotate by exp(-j * angle)
    wire signed [8:0] c = {1'b0, rotate_cosine};
    wire signed [8:0] s = {1'b0, rotate_sine};
    reg [1:0] round_quadrant;

    always @(posedge round_clk) begin
        round_quadrant <= rotate_quadrant;
    end

    genvar u;
    generate
        for (u = 0; u < 2; u = u + 1) begin : g_polarization
            wire signed [6:0] value_i = rotate_value[14*u +: 7];
            wire signed [6:0] value_q = rotate_value[14*u + 7 +: 7];
            wire signed [15:0] product_i = value_i * c + value_q * s + 16'sd64;
            wire signed [15:0] product_q = value_q * c - value_i * s + 16'sd64;
            reg signed [7:0] rotated_i;
            reg signed [7:0] rotated_q;

            always @(posedge round_clk) begin
                rotated_i <= product_i[14:7];
                rotated_q <= product_q[14:7];
            end

            // quarter turns, negated at 8 bits
            reg signed [7:0] turned_i;
            reg signed [7:0] turned_q;

            always @(posedge turn_clk) begin
                case (round_quadrant)
                    2'd0: begin
                        turned_i <= rotated_i;
                        turned_q <= rotated_q;
                    end
                    2'd1: begin
                        turned_i <= rotated_q;
                        turned_q <= -rotated_i;
                    end
                    2'd2: begin
                        turned_i <= -rotated_i;
                        turned_q <= -rotated_q;
                    end
                    default: begin
                        turned_i <= -rotated_q;
                        turned_q <= rotated_i;
                    end
                endcase
            end
        end
    endgenerate

    // saturate
    function [6:0] saturate;
        input signed [7:0] value;
        begin
            if (value > 8'sd63) begin
                saturate = 7'd63;
            end else if (value < -8'sd63) begin
                saturate = -7'd63;
            end else begin
                saturate = value[6:0];
            end
        end
    endfunction

    // output data is zero while out_valid is low
    always @(posedge clk) begin
        if (rst_n && turn_valid && !restart) begin
            out_data <= {saturate(g_polarization[1].turned_q), saturate(g_polarization[1].turned_i),
                         saturate(g_polarization[0].turned_q), saturate(g_polarization[0].turned_i)};
        end else begin
            out_data <= 28'd0;
        end
    end

endmodule
