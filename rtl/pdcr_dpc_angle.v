module pdcr_dpc_angle (
    input  wire              clk,
    input  wire signed [6:0] x_i,
    input  wire signed [6:0] x_q,
    input  wire signed [6:0] y_i,
    input  wire signed [6:0] y_q,
    output reg  signed [4:0] difference
);

    // z = x * conj(y)
    reg signed [14:0] z_i;
    reg signed [14:0] z_q;

    always @(posedge clk) begin
        z_i <= x_i * y_i + x_q * y_q;
        z_q <= x_q * y_i - x_i * y_q;
    end

    // quarter-turn reduction into -45 to 45 degrees
    wire signed [15:0] real_part;
    wire signed [15:0] imaginary_part;
    wire        [13:0] real_magnitude;
    wire        [13:0] imaginary_magnitude;
    wire               sector_right;
    wire               sector_up;
    wire               sector_left;
    wire               sector_horizontal;
    wire               reduced_negative;

    assign real_part = {z_i[14], z_i};
    assign imaginary_part = {z_q[14], z_q};
    assign real_magnitude = z_i[14] ? ~z_i[13:0] + 14'd1 : z_i[13:0];
    assign imaginary_magnitude = z_q[14] ? ~z_q[13:0] + 14'd1 : z_q[13:0];
    assign sector_right = (real_part > 0) && (imaginary_part >= -real_part) && (imaginary_part < real_part);
    assign sector_up = (imaginary_part > 0) && (imaginary_part >= real_part) && (imaginary_part > -real_part);
    assign sector_left = (real_part < 0) && (imaginary_part > real_part) && (imaginary_part <= -real_part);
    assign sector_horizontal = sector_right || sector_left;
    assign reduced_negative = sector_right ? imaginary_part < 0 : sector_up ? real_part > 0 : sector_left ? imaginary_part > 0 : real_part < 0;

    reg [13:0] angle_a;
    reg [13:0] angle_b_magnitude;
    reg        angle_b_negative;
    reg        angle_zero;

    always @(posedge clk) begin
        angle_a <= sector_horizontal ? real_magnitude : imaginary_magnitude;
        angle_b_magnitude <= sector_horizontal ? imaginary_magnitude : real_magnitude;
        angle_b_negative <= reduced_negative;
        angle_zero <= (z_i == 15'sd0) && (z_q == 15'sd0);
    end

    // threshold count in steps of pi/32
    wire [23:0] scaled_b;
    wire [7:0]  above;
    reg  [3:0]  steps;
    integer     index;

    assign scaled_b = {angle_b_magnitude, 10'd0};
    assign above[0] = scaled_b >= angle_a * 24'd50;
    assign above[1] = scaled_b >= angle_a * 24'd152;
    assign above[2] = scaled_b >= angle_a * 24'd256;
    assign above[3] = scaled_b >= angle_a * 24'd366;
    assign above[4] = scaled_b >= angle_a * 24'd484;
    assign above[5] = scaled_b >= angle_a * 24'd614;
    assign above[6] = scaled_b >= angle_a * 24'd759;
    assign above[7] = scaled_b >= angle_a * 24'd928;

    always @(*) begin
        steps = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            steps = steps + {3'd0, above[index]};
        end
    end

    always @(posedge clk) begin
        if (angle_zero) begin
            difference <= 5'sd0;
        end else if (angle_b_negative) begin
            difference <= -$signed({1'b0, steps});
        end else begin
            difference <= $signed({1'b0, steps});
        end
    end

endmodule
