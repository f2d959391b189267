module pdcr_stokes_vector (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               sample_valid,
    input  wire               sample_first,
    input  wire [1:0]         sample_slot,
    input  wire [1:0]         sample_third,
    input  wire [55:0]        word_x,
    input  wire [55:0]        word_y,
    output reg  signed [11:0] stokes_1,
    output reg  signed [11:0] stokes_2,
    output reg  signed [11:0] stokes_3,
    output reg  signed [21:0] sum_1,
    output reg  signed [21:0] sum_2,
    output reg  signed [21:0] sum_3
);

    // sample of the slot
    wire [13:0]       sample_x;
    wire [13:0]       sample_y;
    wire signed [7:0] x_i;
    wire signed [7:0] x_q;
    wire signed [7:0] y_i;
    wire signed [7:0] y_q;

    assign sample_x = word_x[14 * sample_slot +: 14];
    assign sample_y = word_y[14 * sample_slot +: 14];
    assign x_i = {sample_x[6], sample_x[6:0]};
    assign x_q = {sample_x[13], sample_x[13:7]};
    assign y_i = {sample_y[6], sample_y[6:0]};
    assign y_q = {sample_y[13], sample_y[13:7]};

    // operands: third 0 forms S1, third 1 S2, third 2 S3
    reg signed [7:0] operand_a0;
    reg signed [7:0] operand_b0;
    reg signed [7:0] operand_a1;
    reg signed [7:0] operand_b1;

    always @(posedge clk) begin
        case (sample_third)
            2'd0: begin
                operand_a0 <= x_i - y_i;
                operand_b0 <= x_i + y_i;
                operand_a1 <= x_q - y_q;
                operand_b1 <= x_q + y_q;
            end
            2'd1: begin
                operand_a0 <= x_i;
                operand_b0 <= y_i;
                operand_a1 <= x_q;
                operand_b1 <= y_q;
            end
            default: begin
                operand_a0 <= x_i;
                operand_b0 <= y_q;
                operand_a1 <= x_q;
                operand_b1 <= y_i;
            end
        endcase
    end

    // products
    reg signed [15:0] product_0;
    reg signed [15:0] product_1;

    always @(posedge clk) begin
        product_0 <= operand_a0 * operand_b0;
        product_1 <= operand_a1 * operand_b1;
    end

    // stage tags
    reg       operand_valid;
    reg       operand_first;
    reg [1:0] operand_third;
    reg       product_valid;
    reg       product_first;
    reg [1:0] product_third;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= sample_valid;
            product_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        operand_first <= sample_first;
        operand_third <= sample_third;
        product_first <= operand_first;
        product_third <= operand_third;
    end

    // component: S1 >>> 4, and S2, S3 (twice the sums) >>> 4
    wire signed [16:0] total;
    wire signed [16:0] difference;
    reg  signed [11:0] component;

    assign total = product_0 + product_1;
    assign difference = product_0 - product_1;

    always @(*) begin
        case (product_third)
            2'd0: component = total[15:4];
            2'd1: component = total[14:3];
            default: component = difference[14:3];
        endcase
    end

    // vector, complete after the third component
    reg signed [11:0] pending_1;
    reg signed [11:0] pending_2;

    always @(posedge clk) begin
        if (product_valid) begin
            case (product_third)
                2'd0: pending_1 <= component;
                2'd1: pending_2 <= component;
                default: begin
                    stokes_1 <= pending_1;
                    stokes_2 <= pending_2;
                    stokes_3 <= component;
                end
            endcase
        end
    end

    // sums over the block
    reg  signed [21:0] sum_old;
    wire signed [21:0] sum_new;

    always @(*) begin
        case (product_third)
            2'd0: sum_old = sum_1;
            2'd1: sum_old = sum_2;
            default: sum_old = sum_3;
        endcase
    end

    assign sum_new = (product_first ? 22'sd0 : sum_old) + component;

    always @(posedge clk) begin
        if (product_valid) begin
            case (product_third)
                2'd0: sum_1 <= sum_new;
                2'd1: sum_2 <= sum_new;
                default: sum_3 <= sum_new;
            endcase
        end
    end

endmodule
