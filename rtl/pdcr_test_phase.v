module pdcr_test_phase #(
    parameter TEST_PHASES = 12,
    parameter DISTANCE_BITS = 50 / TEST_PHASES,
    parameter [8*TEST_PHASES-1:0] COSINE = {8*TEST_PHASES{1'b0}},
    parameter [8*TEST_PHASES-1:0] SINE = {8*TEST_PHASES{1'b0}}
) (
    input  wire                                 clk,
    input  wire                                 rst_n,
    input  wire                                 scan_en,
    input  wire                                 in_valid,
    input  wire [13:0]                          value,
    output reg                                  out_valid,
    output reg  [13:0]                          out_value,
    output wire [TEST_PHASES*DISTANCE_BITS-1:0] distances
);

    localparam DISTANCE_LIMIT = (1 << DISTANCE_BITS) - 1;

    reg rotate_valid;
    reg slice_valid;
    reg square_valid;

    // valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            rotate_valid <= 1'b0;
            slice_valid <= 1'b0;
            square_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            rotate_valid <= in_valid;
            slice_valid <= rotate_valid;
            square_valid <= slice_valid;
            out_valid <= square_valid;
        end
    end

    wire rotate_clk;
    wire slice_clk;
    wire square_clk;
    wire out_clk;

    pdcr_clock_gate u_rotate_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (rotate_clk)
    );

    pdcr_clock_gate u_slice_gate (
        .clk     (clk),
        .enable  (rotate_valid),
        .scan_en (scan_en),
        .gclk    (slice_clk)
    );

    pdcr_clock_gate u_square_gate (
        .clk     (clk),
        .enable  (slice_valid),
        .scan_en (scan_en),
        .gclk    (square_clk)
    );

    pdcr_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (square_valid),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    // equalized value beside the distances
    reg [13:0] rotate_value;
    reg [13:0] slice_value;
    reg [13:0] square_value;

    always @(posedge rotate_clk) begin
        rotate_value <= value;
    end

    always @(posedge slice_clk) begin
        slice_value <= rotate_value;
    end

    always @(posedge square_clk) begin
        square_value <= slice_value;
    end

    always @(posedge out_clk) begin
        out_value <= square_value;
    end

    // error to the nearest grid point of one component
    function signed [6:0] grid_error;
        input signed [7:0] component;
        reg signed [6:0] point;
        begin
            if (component >= 8'sd32) begin
                point = 7'sd48;
            end else if (component >= 8'sd0) begin
                point = 7'sd16;
            end else if (component > -8'sd32) begin
                point = -7'sd16;
            end else begin
                point = -7'sd48;
            end
            // the error is within -41 to 41, so seven bits of the difference are exact
            grid_error = component[6:0] - point;
        end
    endfunction

    wire signed [6:0] value_i = value[6:0];
    wire signed [6:0] value_q = value[13:7];

    genvar p;
    generate
        for (p = 0; p < TEST_PHASES; p = p + 1) begin : g_phase
            localparam signed [8:0] C = {1'b0, COSINE[8*p +: 8]};
            localparam signed [8:0] S = {1'b0, SINE[8*p +: 8]};

            // rotate by exp(-j * angle)
            wire signed [15:0] product_i = value_i * C + value_q * S + 16'sd64;
            wire signed [15:0] product_q = value_q * C - value_i * S + 16'sd64;
            reg signed [7:0] rotated_i;
            reg signed [7:0] rotated_q;

            always @(posedge rotate_clk) begin
                rotated_i <= product_i[14:7];
                rotated_q <= product_q[14:7];
            end

            // slice
            reg signed [6:0] error_i;
            reg signed [6:0] error_q;

            always @(posedge slice_clk) begin
                error_i <= grid_error(rotated_i);
                error_q <= grid_error(rotated_q);
            end

            // squared distance
            reg [11:0] square;

            always @(posedge square_clk) begin
                square <= error_i * error_i + error_q * error_q;
            end

            // quantize
            wire [11:0] scaled = square >> (9 - DISTANCE_BITS);
            reg [DISTANCE_BITS-1:0] distance;

            always @(posedge out_clk) begin
                if (scaled > DISTANCE_LIMIT) begin
                    distance <= DISTANCE_LIMIT;
                end else begin
                    distance <= scaled[DISTANCE_BITS-1:0];
                end
            end

            assign distances[DISTANCE_BITS*p +: DISTANCE_BITS] = distance;
        end
    endgenerate

endmodule
