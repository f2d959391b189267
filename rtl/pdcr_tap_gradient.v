module pdcr_tap_gradient #(
    parameter SUBTRACT_DPC = 0
) (
    input  wire               clk,
    input  wire signed [19:0] error_i,
    input  wire signed [19:0] error_q,
    input  wire signed [6:0]  sample_i,
    input  wire signed [6:0]  sample_q,
    input  wire signed [11:0] dpc_gain,
    input  wire signed [11:0] dpc_gain_negated,
    input  wire signed [9:0]  tap_i,
    input  wire signed [9:0]  tap_q,
    output reg  signed [20:0] gradient_i,
    output reg  signed [20:0] gradient_q
);

    // error times conjugate sample
    wire signed [7:0]  conjugate_q;
    reg  signed [26:0] product_i;
    reg  signed [26:0] product_q;

    assign conjugate_q = -{sample_q[6], sample_q};

    always @(posedge clk) begin
        product_i <= error_i * sample_i - error_q * conjugate_q;
        product_q <= error_q * sample_i + error_i * conjugate_q;
    end

    // differential-phase term from the taps held in this cycle
    wire signed [21:0] dpc_full_i;
    wire signed [21:0] dpc_full_q;
    wire signed [26:0] dpc_i;
    wire signed [26:0] dpc_q;
    wire signed [26:0] total_i;
    wire signed [26:0] total_q;

    assign dpc_full_i = dpc_gain_negated * tap_q;
    assign dpc_full_q = dpc_gain * tap_i;
    assign dpc_i = {{9{dpc_full_i[21]}}, dpc_full_i[21:4]};
    assign dpc_q = {{9{dpc_full_q[21]}}, dpc_full_q[21:4]};

    generate
        if (SUBTRACT_DPC != 0) begin : g_subtract
            assign total_i = product_i - dpc_i + 27'sd32;
            assign total_q = product_q - dpc_q + 27'sd32;
        end else begin : g_add
            assign total_i = product_i + dpc_i + 27'sd32;
            assign total_q = product_q + dpc_q + 27'sd32;
        end
    endgenerate

    always @(posedge clk) begin
        gradient_i <= total_i[26:6];
        gradient_q <= total_q[26:6];
    end

    wire [19:0] unused_fraction;

    assign unused_fraction = {dpc_full_i[3:0], dpc_full_q[3:0], total_i[5:0], total_q[5:0]};

endmodule
