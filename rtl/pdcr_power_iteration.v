module pdcr_power_iteration (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               abort,
    input  wire               stat_valid,
    input  wire [1:0]         stat_third,
    input  wire               stat_first,
    input  wire               launch,
    input  wire signed [11:0] stokes_1,
    input  wire signed [11:0] stokes_2,
    input  wire signed [11:0] stokes_3,
    input  wire signed [21:0] sum_1,
    input  wire signed [21:0] sum_2,
    input  wire signed [21:0] sum_3,
    input  wire [15:0]        trace_min,
    input  wire [7:0]         gap_min,
    output reg                finished,
    output reg                fallback,
    output reg  [17:0]        seed_cos,
    output reg  [17:0]        seed_xy_i,
    output reg  [17:0]        seed_xy_q
);

    localparam PHASE_IDLE    = 3'd0;
    localparam PHASE_SETUP   = 3'd1;
    localparam PHASE_ITERATE = 3'd2;
    localparam PHASE_GAP     = 3'd3;
    localparam PHASE_ANGLES  = 3'd4;
    localparam PHASE_TAPS    = 3'd5;

    localparam ITERATIONS = 5'd24;

    localparam OP_NONE   = 4'd0;
    localparam OP_STAT   = 4'd1;
    localparam OP_MEAN   = 4'd2;
    localparam OP_ROW    = 4'd3;
    localparam OP_DOT    = 4'd4;
    localparam OP_HGAP   = 4'd5;
    localparam OP_BGAP   = 4'd6;
    localparam OP_KGAIN  = 4'd7;
    localparam OP_TAPS_I = 4'd8;
    localparam OP_TAPS_Q = 4'd9;

    localparam signed [17:0] THIRD_Q16 = 18'sd21845;
    localparam signed [17:0] GAIN_Q16 = 18'sd107922;
    localparam signed [23:0] ROTATION_START = 24'sd636751;
    localparam signed [17:0] QUARTER_TURN = 18'sd65536;

    function [5:0] leading_one;
        input [35:0] value;
        integer bit_index;
        begin
            leading_one = 6'd0;
            for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    leading_one = bit_index[5:0];
                end
            end
        end
    endfunction

    // program counter
    reg [2:0] phase;
    reg [4:0] step;
    reg [4:0] round;

    wire last_step;

    assign last_step = (phase == PHASE_SETUP && step == 5'd23)
        || (phase == PHASE_ITERATE && step == 5'd15)
        || (phase == PHASE_GAP && step == 5'd18)
        || (phase == PHASE_ANGLES && step == 5'd16)
        || (phase == PHASE_TAPS && step == 5'd5);

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            phase <= PHASE_IDLE;
            step <= 5'd0;
            round <= 5'd0;
        end else if (launch) begin
            phase <= PHASE_SETUP;
            step <= 5'd0;
            round <= 5'd0;
        end else if (phase != PHASE_IDLE) begin
            if (!last_step) begin
                step <= step + 5'd1;
            end else begin
                step <= 5'd0;
                case (phase)
                    PHASE_SETUP: begin
                        phase <= PHASE_ITERATE;
                    end
                    PHASE_ITERATE: begin
                        if (round == ITERATIONS - 5'd1) begin
                            phase <= PHASE_GAP;
                            round <= 5'd0;
                        end else begin
                            round <= round + 5'd1;
                        end
                    end
                    PHASE_GAP: begin
                        phase <= PHASE_ANGLES;
                    end
                    PHASE_ANGLES: begin
                        if (round == 5'd3) begin
                            phase <= PHASE_TAPS;
                            round <= 5'd0;
                        end else begin
                            round <= round + 5'd1;
                        end
                    end
                    default: begin
                        phase <= PHASE_IDLE;
                    end
                endcase
            end
        end
    end

    // steps without a multiply
    wire in_setup;
    wire in_iterate;
    wire in_gap;
    wire in_angles;
    wire do_scale;
    wire do_load_matrix;
    wire do_diagonal_sum;
    wire do_diagonal;
    wire do_start;
    wire do_norm;
    wire do_load_vector;
    wire do_gap_test;
    wire do_finish;

    assign in_setup = phase == PHASE_SETUP;
    assign in_iterate = phase == PHASE_ITERATE;
    assign in_gap = phase == PHASE_GAP;
    assign in_angles = phase == PHASE_ANGLES;
    assign do_scale = in_setup && step == 5'd9;
    assign do_load_matrix = in_setup && step >= 5'd10 && step <= 5'd15;
    assign do_diagonal_sum = in_setup && step == 5'd16;
    assign do_diagonal = in_setup && step == 5'd17;
    assign do_start = in_setup && step == 5'd18;
    assign do_norm = in_iterate && step == 5'd12;
    assign do_load_vector = in_iterate && step >= 5'd13;
    assign do_gap_test = in_gap && step == 5'd18;
    assign do_finish = phase == PHASE_TAPS && step == 5'd5;

    // multiply op of this cycle: the matrix ops walk rows and columns in step order
    reg [3:0] op;
    reg [1:0] row;
    reg [1:0] column;
    reg [2:0] target;
    reg       clear;

    always @(*) begin
        op = OP_NONE;
        row = 2'd0;
        column = 2'd0;
        target = 3'd0;
        clear = 1'b1;
        if (stat_valid) begin
            op = OP_STAT;
            target = {stat_third, 1'b0};
            clear = stat_first;
        end else if (in_setup && step <= 5'd5) begin
            op = OP_MEAN;
            target = step[2:0];
            clear = 1'b0;
        end else if (in_setup && step == 5'd19) begin
            op = OP_HGAP;
            target = 3'd4;
        end else if (in_setup && step == 5'd23) begin
            op = OP_BGAP;
            target = 3'd5;
        end else if ((in_iterate || in_gap) && step <= 5'd8) begin
            op = OP_ROW;
            case (step[3:0])
                4'd0, 4'd1, 4'd2: row = 2'd0;
                4'd3, 4'd4, 4'd5: row = 2'd1;
                default: row = 2'd2;
            endcase
            case (step[3:0])
                4'd0, 4'd3, 4'd6: column = 2'd0;
                4'd1, 4'd4, 4'd7: column = 2'd1;
                default: column = 2'd2;
            endcase
            target = {1'b0, row};
            clear = column == 2'd0;
        end else if (in_gap && step >= 5'd12 && step <= 5'd14) begin
            op = OP_DOT;
            column = step[1:0];
            target = 3'd3;
            clear = column == 2'd0;
        end else if (in_angles && round == 5'd0 && step == 5'd0) begin
            op = OP_KGAIN;
            target = 3'd4;
        end else if (phase == PHASE_TAPS && step == 5'd0) begin
            op = OP_TAPS_I;
            target = 3'd0;
        end else if (phase == PHASE_TAPS && step == 5'd1) begin
            op = OP_TAPS_Q;
            target = 3'd1;
        end
    end

    // accumulators, matrix, vector
    reg signed [35:0] accumulator [0:5];
    reg signed [15:0] matrix [0:5];
    reg signed [15:0] trace_scaled;
    reg signed [14:0] vector [0:2];
    reg [4:0]         shift;
    reg               trace_fail;
    reg               gap_pass;

    wire signed [17:0] mean_1;
    wire signed [17:0] mean_2;
    wire signed [17:0] mean_3;
    wire signed [16:0] bound;

    assign mean_1 = sum_1[21:4];
    assign mean_2 = sum_2[21:4];
    assign mean_3 = sum_3[21:4];
    assign bound = accumulator[5][31:15];

    // the axis with a non-negative first component
    wire               flip;
    wire signed [15:0] axis_1;
    wire signed [15:0] axis_2;
    wire signed [15:0] axis_3;

    assign flip = vector[0][14];
    assign axis_1 = flip ? -vector[0] : vector[0];
    assign axis_2 = flip ? -vector[1] : vector[1];
    assign axis_3 = flip ? -vector[2] : vector[2];

    // cordic results rounded to 65536 for 1.0
    wire signed [23:0] cordic_x;
    wire signed [23:0] cordic_y;
    wire signed [17:0] cordic_angle;
    wire signed [23:0] rounded_x;
    wire signed [23:0] rounded_y;
    wire signed [17:0] cosine_out;
    wire signed [17:0] sine_out;
    reg  signed [17:0] cos_theta;
    reg  signed [17:0] sin_theta;
    reg  signed [17:0] phi;

    assign rounded_x = cordic_x + 24'sd8;
    assign rounded_y = cordic_y + 24'sd8;
    assign cosine_out = rounded_x[21:4];
    assign sine_out = rounded_y[21:4];

    // matrix entry and vector component of a row op, the diagonal less the bound in the gap test
    reg signed [17:0] entry;
    reg signed [14:0] component;
    reg signed [17:0] reduced;

    always @(*) begin
        case ({row, column})
            4'b0000: entry = in_gap ? matrix[0] - bound : matrix[0];
            4'b0101: entry = in_gap ? matrix[1] - bound : matrix[1];
            4'b1010: entry = in_gap ? matrix[2] - bound : matrix[2];
            4'b0001, 4'b0100: entry = matrix[3];
            4'b0010, 4'b1000: entry = matrix[4];
            default: entry = matrix[5];
        endcase
    end

    always @(*) begin
        case (column)
            2'd0: component = vector[0];
            2'd1: component = vector[1];
            default: component = vector[2];
        endcase
    end

    always @(*) begin
        case (column)
            2'd0: reduced = accumulator[0][31:14];
            2'd1: reduced = accumulator[1][31:14];
            default: reduced = accumulator[2][31:14];
        endcase
    end

    // operands
    reg signed [17:0] operand_a1;
    reg signed [17:0] operand_a2;
    reg signed [11:0] operand_b1;
    reg signed [11:0] operand_b2;

    always @(posedge clk) begin
        case (op)
            OP_STAT: begin
                operand_a1 <= stat_third == 2'd1 ? stokes_3 : stokes_1;
                operand_a2 <= stat_third == 2'd0 ? stokes_1 : stokes_3;
            end
            OP_MEAN: begin
                operand_a1 <= (step == 5'd1 || step == 5'd5) ? mean_2 : (step == 5'd2 ? mean_3 : mean_1);
                operand_a2 <= (step == 5'd1 || step == 5'd3) ? mean_2 : (step == 5'd0 ? mean_1 : mean_3);
            end
            OP_ROW: begin
                operand_a1 <= entry;
                operand_a2 <= component;
            end
            OP_DOT: begin
                operand_a1 <= reduced;
                operand_a2 <= component;
            end
            OP_HGAP: begin
                operand_a1 <= {8'd2, gap_min};
                operand_a2 <= THIRD_Q16;
            end
            OP_BGAP: begin
                operand_a1 <= trace_scaled;
                operand_a2 <= {2'b00, accumulator[4][24:9]};
            end
            OP_KGAIN: begin
                operand_a1 <= axis_1;
                operand_a2 <= GAIN_Q16;
            end
            OP_TAPS_I: begin
                operand_a1 <= sin_theta;
                operand_a2 <= cosine_out;
            end
            OP_TAPS_Q: begin
                operand_a1 <= sin_theta;
                operand_a2 <= sine_out;
            end
            default: begin
                operand_a1 <= 18'sd0;
                operand_a2 <= 18'sd0;
            end
        endcase
    end

    // the second multiplier serves the covariance sums alone
    always @(posedge clk) begin
        operand_b1 <= stat_third == 2'd0 ? stokes_2 : (stat_third == 2'd1 ? stokes_1 : stokes_2);
        operand_b2 <= stat_third == 2'd0 ? stokes_2 : (stat_third == 2'd1 ? stokes_2 : stokes_3);
    end

    // multipliers
    wire signed [35:0] product_a;
    wire signed [23:0] product_b;

    pdcr_seed_multiply #(
        .WIDTH (18)
    ) u_multiply_a (
        .clk     (clk),
        .a       (operand_a1),
        .b       (operand_a2),
        .product (product_a)
    );

    pdcr_seed_multiply #(
        .WIDTH (12)
    ) u_multiply_b (
        .clk     (clk),
        .a       (operand_b1),
        .b       (operand_b2),
        .product (product_b)
    );

    // op line to the accumulate stage, three cycles behind the issue
    reg [3:0] op_operand;
    reg [3:0] op_partial;
    reg [3:0] op_product;
    reg [2:0] target_operand;
    reg [2:0] target_partial;
    reg [2:0] target_product;
    reg       clear_operand;
    reg       clear_partial;
    reg       clear_product;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            op_operand <= OP_NONE;
            op_partial <= OP_NONE;
            op_product <= OP_NONE;
        end else begin
            op_operand <= op;
            op_partial <= op_operand;
            op_product <= op_partial;
        end
    end

    always @(posedge clk) begin
        target_operand <= target;
        target_partial <= target_operand;
        target_product <= target_partial;
        clear_operand <= clear;
        clear_partial <= clear_operand;
        clear_product <= clear_partial;
    end

    // accumulate: the first port takes every op, the second the covariance products of the small multiplier
    wire               write_a;
    wire               write_b;
    wire               subtract;
    wire [2:0]         target_b;
    wire signed [35:0] term_a;
    wire signed [35:0] base_a;
    wire signed [35:0] base_b;
    wire signed [35:0] result_a;
    wire signed [35:0] result_b;

    assign write_a = op_product != OP_NONE;
    assign write_b = op_product == OP_STAT;
    assign subtract = op_product == OP_MEAN;
    assign target_b = target_product + 3'd1;

    reg signed [35:0] held_a;
    reg signed [35:0] held_b;

    always @(*) begin
        case (target_product)
            3'd0: held_a = accumulator[0];
            3'd1: held_a = accumulator[1];
            3'd2: held_a = accumulator[2];
            3'd3: held_a = accumulator[3];
            3'd4: held_a = accumulator[4];
            default: held_a = accumulator[5];
        endcase
    end

    always @(*) begin
        case (target_product)
            3'd0: held_b = accumulator[1];
            3'd2: held_b = accumulator[3];
            default: held_b = accumulator[5];
        endcase
    end

    // the mean correction subtracts a quarter of the product
    assign term_a = subtract ? ~(product_a >>> 2) : product_a;
    assign base_a = clear_product ? 36'sd0 : held_a;
    assign base_b = clear_product ? 36'sd0 : held_b;
    assign result_a = base_a + term_a + {35'd0, subtract};
    assign result_b = base_b + product_b;

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 6; index = index + 1) begin
            if (write_a && target_product == index) begin
                accumulator[index] <= result_a;
            end else if (write_b && target_b == index) begin
                accumulator[index] <= result_b;
            end
        end
    end

    // shared right shift for the scaled matrix and the normalized vector
    wire [2:0]         shift_select;
    reg  signed [35:0] shift_input;
    wire signed [35:0] shift_output;

    assign shift_select = do_load_matrix ? step[2:0] - 3'd2 : step[2:0] - 3'd5;

    always @(*) begin
        case (shift_select)
            3'd0: shift_input = accumulator[0];
            3'd1: shift_input = accumulator[1];
            3'd2: shift_input = accumulator[2];
            3'd3: shift_input = accumulator[3];
            3'd4: shift_input = accumulator[4];
            default: shift_input = accumulator[5];
        endcase
    end

    assign shift_output = shift_input >>> shift;

    // trace scale and vector norm
    wire signed [35:0] trace_block;
    wire [35:0]        magnitude;
    wire [5:0]         trace_lead;
    wire [5:0]         magnitude_lead;
    wire               trace_positive;

    assign trace_block = accumulator[0] + accumulator[1] + accumulator[2];
    assign magnitude = (accumulator[0] ^ {36{accumulator[0][35]}})
        | (accumulator[1] ^ {36{accumulator[1][35]}})
        | (accumulator[2] ^ {36{accumulator[2][35]}});
    assign trace_lead = leading_one(trace_block);
    assign magnitude_lead = leading_one(magnitude);
    assign trace_positive = !trace_block[35] && trace_block != 36'sd0;

    always @(posedge clk) begin
        if (do_scale) begin
            shift <= (trace_positive && trace_lead > 6'd13) ? trace_lead - 6'd13 : 5'd0;
        end else if (do_norm) begin
            shift <= (magnitude_lead > 6'd13) ? magnitude_lead - 6'd13 : 5'd0;
        end
    end

    always @(posedge clk) begin
        if (do_scale) begin
            trace_fail <= trace_block < $signed({4'd0, trace_min, 16'd0});
        end
    end

    always @(posedge clk) begin
        if (do_gap_test) begin
            gap_pass <= !accumulator[3][35] && accumulator[3] != 36'sd0;
        end
    end

    // matrix: scaled covariance, then trace times identity less the covariance
    always @(posedge clk) begin
        if (do_load_matrix) begin
            matrix[shift_select] <= shift_output[15:0];
        end else if (do_diagonal) begin
            matrix[0] <= trace_scaled - matrix[0];
            matrix[1] <= trace_scaled - matrix[1];
            matrix[2] <= trace_scaled - matrix[2];
            matrix[3] <= -matrix[3];
            matrix[4] <= -matrix[4];
            matrix[5] <= -matrix[5];
        end
    end

    always @(posedge clk) begin
        if (do_diagonal_sum) begin
            trace_scaled <= matrix[0] + matrix[1] + matrix[2];
        end
    end

    // start on the axis of the largest diagonal entry
    always @(posedge clk) begin
        if (do_start) begin
            vector[0] <= 15'sd0;
            vector[1] <= 15'sd0;
            vector[2] <= 15'sd0;
            if (matrix[0] >= matrix[1] && matrix[0] >= matrix[2]) begin
                vector[0] <= 15'sd8192;
            end else if (matrix[1] >= matrix[2]) begin
                vector[1] <= 15'sd8192;
            end else begin
                vector[2] <= 15'sd8192;
            end
        end else if (do_load_vector) begin
            vector[shift_select[1:0]] <= shift_output[14:0];
        end
    end

    // cordic runs: phi and 2 theta by vectoring, then cos and sin of theta and phi
    reg signed [23:0] load_x;
    reg signed [23:0] load_y;
    reg signed [17:0] load_angle;
    reg signed [17:0] rotate_angle;

    wire signed [23:0] level;
    wire signed [23:0] plane_x;
    wire signed [23:0] plane_y;

    assign level = accumulator[4][35:12];
    assign plane_x = {{4{axis_2[15]}}, axis_2, 4'd0};
    assign plane_y = {{4{axis_3[15]}}, axis_3, 4'd0};

    always @(*) begin
        rotate_angle = (round == 5'd2) ? (cordic_angle >>> 1) : phi;
        load_x = plane_x;
        load_y = plane_y;
        load_angle = 18'sd0;
        case (round)
            5'd0: begin
                if (plane_x < 0) begin
                    if (plane_y >= 0) begin
                        load_x = plane_y;
                        load_y = -plane_x;
                        load_angle = QUARTER_TURN;
                    end else begin
                        load_x = -plane_y;
                        load_y = plane_x;
                        load_angle = -QUARTER_TURN;
                    end
                end
            end
            5'd1: begin
                load_x = level;
                load_y = cordic_x;
            end
            default: begin
                if (rotate_angle > QUARTER_TURN) begin
                    load_x = 24'sd0;
                    load_y = ROTATION_START;
                    load_angle = rotate_angle - QUARTER_TURN;
                end else if (rotate_angle < -QUARTER_TURN) begin
                    load_x = 24'sd0;
                    load_y = -ROTATION_START;
                    load_angle = rotate_angle + QUARTER_TURN;
                end else begin
                    load_x = ROTATION_START;
                    load_y = 24'sd0;
                    load_angle = rotate_angle;
                end
            end
        endcase
    end

    pdcr_cordic u_cordic (
        .clk        (clk),
        .load       (in_angles && step == 5'd0),
        .run        (in_angles && step != 5'd0),
        .vectoring  (round < 5'd2),
        .load_x     (load_x),
        .load_y     (load_y),
        .load_angle (load_angle),
        .x          (cordic_x),
        .y          (cordic_y),
        .angle      (cordic_angle)
    );

    always @(posedge clk) begin
        if (in_angles && step == 5'd0 && round == 5'd1) begin
            phi <= cordic_angle;
        end
    end

    always @(posedge clk) begin
        if (in_angles && step == 5'd0 && round == 5'd3) begin
            cos_theta <= cosine_out;
            sin_theta <= sine_out;
        end
    end

    // seed taps, rounded to 65536 for 1.0
    wire signed [35:0] rounded_i;
    wire signed [35:0] rounded_q;
    wire               failed;

    assign rounded_i = accumulator[0] + 36'sd32768;
    assign rounded_q = accumulator[1] + 36'sd32768;
    assign failed = trace_fail || !gap_pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            finished <= 1'b0;
            fallback <= 1'b0;
        end else begin
            finished <= do_finish && !abort;
            if (do_finish && !abort) begin
                fallback <= failed;
            end
        end
    end

    always @(posedge clk) begin
        if (do_finish) begin
            seed_cos <= failed ? 18'd65536 : cos_theta;
            seed_xy_i <= failed ? 18'd0 : rounded_i[33:16];
            seed_xy_q <= failed ? 18'd0 : -rounded_q[33:16];
        end
    end

endmodule
