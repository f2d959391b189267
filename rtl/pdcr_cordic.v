module pdcr_cordic (
    input  wire               clk,
    input  wire               load,
    input  wire               run,
    input  wire               vectoring,
    input  wire signed [23:0] load_x,
    input  wire signed [23:0] load_y,
    input  wire signed [17:0] load_angle,
    output reg  signed [23:0] x,
    output reg  signed [23:0] y,
    output reg  signed [17:0] angle
);

    // step count from the load
    reg [3:0] index;

    always @(posedge clk) begin
        if (load) begin
            index <= 4'd0;
        end else if (run) begin
            index <= index + 4'd1;
        end
    end

    // atan(2^-i) in units of 2^-18 turn
    reg [15:0] arctangent;

    always @(*) begin
        case (index)
            4'd0: arctangent = 16'd32768;
            4'd1: arctangent = 16'd19344;
            4'd2: arctangent = 16'd10221;
            4'd3: arctangent = 16'd5188;
            4'd4: arctangent = 16'd2604;
            4'd5: arctangent = 16'd1303;
            4'd6: arctangent = 16'd652;
            4'd7: arctangent = 16'd326;
            4'd8: arctangent = 16'd163;
            4'd9: arctangent = 16'd81;
            4'd10: arctangent = 16'd41;
            4'd11: arctangent = 16'd20;
            4'd12: arctangent = 16'd10;
            4'd13: arctangent = 16'd5;
            4'd14: arctangent = 16'd3;
            default: arctangent = 16'd1;
        endcase
    end

    // one step: clockwise drives y to zero when vectoring, z to zero when rotating
    wire signed [23:0] shifted_x;
    wire signed [23:0] shifted_y;
    wire signed [17:0] step_angle;
    wire               clockwise;

    assign shifted_x = x >>> index;
    assign shifted_y = y >>> index;
    assign step_angle = $signed({2'b00, arctangent});
    assign clockwise = vectoring ? !y[23] : angle[17];

    always @(posedge clk) begin
        if (load) begin
            x <= load_x;
            y <= load_y;
            angle <= load_angle;
        end else if (run) begin
            if (clockwise) begin
                x <= x + shifted_y;
                y <= y - shifted_x;
                angle <= angle + step_angle;
            end else begin
                x <= x - shifted_y;
                y <= y + shifted_x;
                angle <= angle - step_angle;
            end
        end
    end

endmodule
