module pdcr_phase_unwrap #(
    parameter TEST_PHASES = 12
) (
    input  wire                               clk,
    input  wire                               rst_n,
    input  wire                               start,
    input  wire                               choice_valid,
    input  wire [$clog2(TEST_PHASES) - 1:0]   choice,
    output reg                                phase_valid,
    output reg  [$clog2(TEST_PHASES) + 1:0]   phase_data,
    output wire [$clog2(TEST_PHASES) + 1:0]   phase_last,
    output reg                                phase_seen
);

    localparam P = TEST_PHASES;
    localparam IW = $clog2(P);

    // the count t is kept as its fine index t mod P and quadrant t div P,
    // so the new fine index is always the choice and only the quadrant steps
    localparam signed [IW + 1:0] HALF_TURN = P[IW + 1:0];

    reg  [IW - 1:0]        fine;
    reg  [1:0]             quadrant;
    reg                    first;
    reg                    decided;
    wire signed [IW + 1:0] step;
    wire signed [IW + 1:0] twice_step;
    wire                   step_down;
    wire                   step_up;

    assign step = $signed({2'b00, choice}) - $signed({2'b00, fine});
    assign twice_step = step <<< 1;
    assign step_down = twice_step > HALF_TURN;
    assign step_up = twice_step < -HALF_TURN;

    always @(posedge clk) begin
        if (!rst_n) begin
            fine <= {IW{1'b0}};
            quadrant <= 2'd0;
        end else if (choice_valid) begin
            fine <= choice;
            if (first) begin
                quadrant <= 2'd0;
            end else if (step_down) begin
                quadrant <= quadrant - 2'd1;
            end else if (step_up) begin
                quadrant <= quadrant + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first <= 1'b1;
            phase_seen <= 1'b0;
            decided <= 1'b0;
        end else begin
            decided <= choice_valid;
            if (start) begin
                first <= 1'b1;
                phase_seen <= 1'b0;
            end else if (choice_valid) begin
                first <= 1'b0;
                phase_seen <= 1'b1;
            end
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_data <= {(IW + 2){1'b0}};
        end else begin
            phase_valid <= decided && !start;
            phase_data <= {quadrant, fine};
        end
    end

    assign phase_last = {quadrant, fine};

endmodule
