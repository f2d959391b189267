module pdcr_seed_multiply #(
    parameter WIDTH = 18
) (
    input  wire                       clk,
    input  wire signed [WIDTH-1:0]    a,
    input  wire signed [WIDTH-1:0]    b,
    output reg  signed [2*WIDTH-1:0]  product
);

    localparam PART = WIDTH / 3;

    // partial products of the three thirds of b, the top third signed
    reg signed [WIDTH+PART:0]   low;
    reg signed [WIDTH+PART:0]   middle;
    reg signed [WIDTH+PART-1:0] high;

    always @(posedge clk) begin
        low <= a * $signed({1'b0, b[PART-1:0]});
        middle <= a * $signed({1'b0, b[2*PART-1:PART]});
        high <= a * $signed(b[WIDTH-1:2*PART]);
    end

    // sum
    always @(posedge clk) begin
        product <= (high <<< (2 * PART)) + (middle <<< PART) + low;
    end

endmodule
