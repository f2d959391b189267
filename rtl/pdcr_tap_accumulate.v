module pdcr_tap_accumulate (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               update,
    input  wire signed [20:0] gradient,
    input  wire [4:0]         shift,
    input  wire               load,
    input  wire [17:0]        load_value,
    output reg  [17:0]        acc
);

    // one shifter gives the step and the rounding bit below it
    wire signed [21:0] gradient_wide;
    wire signed [21:0] gradient_shifted;
    wire signed [20:0] step;
    wire               round_bit;

    assign gradient_wide = {gradient, 1'b0};
    assign gradient_shifted = gradient_wide >>> shift;
    assign step = gradient_shifted[21:1];
    assign round_bit = gradient_shifted[0];

    // subtract and saturate
    wire signed [21:0] acc_wide;
    wire signed [21:0] step_wide;
    wire signed [21:0] difference;
    wire               overflow;
    wire [17:0]        saturated;

    assign acc_wide = {{4{acc[17]}}, acc};
    assign step_wide = {step[20], step};
    assign difference = acc_wide - step_wide - {21'd0, round_bit};
    assign overflow = (difference[21:17] != 5'b00000) && (difference[21:17] != 5'b11111);
    assign saturated = overflow ? {difference[21], {17{~difference[21]}}} : difference[17:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            acc <= 18'd0;
        end else if (load) begin
            acc <= load_value;
        end else if (update) begin
            acc <= saturated;
        end
    end

endmodule
