module pdcr_tap_error (
    input  wire              clk,
    input  wire signed [6:0] value_i,
    input  wire signed [6:0] value_q,
    input  wire              cma,
    output reg signed [19:0] error_i,
    output reg signed [19:0] error_q
);

    // power
    reg signed [6:0]  value_i_power;
    reg signed [6:0]  value_q_power;
    reg        [13:0] power;

    always @(posedge clk) begin
        value_i_power <= value_i;
        value_q_power <= value_q;
        power <= value_i * value_i + value_q * value_q;
    end

    // distance to the radius
    reg signed [6:0]  value_i_distance;
    reg signed [6:0]  value_q_distance;
    reg signed [13:0] distance;
    reg        [13:0] radius;

    always @(*) begin
        if (cma) begin
            radius = 14'd3379;
        end else if (power < 14'd1536) begin
            radius = 14'd512;
        end else if (power < 14'd3584) begin
            radius = 14'd2560;
        end else begin
            radius = 14'd4608;
        end
    end

    always @(posedge clk) begin
        value_i_distance <= value_i_power;
        value_q_distance <= value_q_power;
        distance <= power - radius;
    end

    // error
    always @(posedge clk) begin
        error_i <= value_i_distance * distance;
        error_q <= value_q_distance * distance;
    end

endmodule
