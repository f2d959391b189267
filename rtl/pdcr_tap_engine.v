module pdcr_tap_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         samp_valid_q,
    input  wire [55:0]  samp_q,
    input  wire         eq_valid,
    input  wire [27:0]  eq_data,
    input  wire         state_acq,
    input  wire         state_trk,
    input  wire         freeze,
    input  wire [3:0]   step_acq,
    input  wire [3:0]   step_trk,
    input  wire [15:0]  acq_len,
    input  wire         acq_entry,
    input  wire         seed_load,
    input  wire [17:0]  seed_cos,
    input  wire [17:0]  seed_xy_i,
    input  wire [17:0]  seed_xy_q,
    input  wire         tap_wr,
    input  wire [3:0]   tap_addr,
    input  wire [17:0]  tap_wdata,
    output reg  [159:0] tap_data,
    output wire [17:0]  tap_rdata,
    output reg          acq_done
);

    // samples wait six cycles for their equalized values
    reg [335:0] sample_line;
    reg [5:0]   sample_valid_line;

    always @(posedge clk) begin
        sample_line <= {sample_line[279:0], samp_q};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid_line <= 6'd0;
        end else begin
            sample_valid_line <= {sample_valid_line[4:0], samp_valid_q};
        end
    end

    // input register
    reg        judge_valid;
    reg [27:0] judge_data;

    always @(posedge clk) begin
        judge_data <= eq_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            judge_valid <= 1'b0;
        end else begin
            judge_valid <= eq_valid;
        end
    end

    // judge
    reg  [15:0] acq_count;
    reg         acq_pending;
    wire        active;
    wire        judged;
    wire        acquisition;
    wire        judged_cma;

    assign active = (state_acq || state_trk) && !freeze;
    assign judged = judge_valid && sample_valid_line[5] && active;
    assign acquisition = state_acq && (acq_count < acq_len);
    assign judged_cma = judged && acquisition;

    // acquisition count
    always @(posedge clk) begin
        if (!rst_n) begin
            acq_count <= 16'd0;
        end else if (acq_entry) begin
            acq_count <= 16'd0;
        end else if (judged_cma) begin
            acq_count <= acq_count + 16'd1;
        end
    end

    // the count is compared with the live ACQ_LEN, so a length written below the count still ends acquisition
    always @(posedge clk) begin
        if (!rst_n) begin
            acq_pending <= 1'b0;
            acq_done <= 1'b0;
        end else if (acq_entry) begin
            acq_pending <= acq_len != 16'd0;
            acq_done <= acq_len == 16'd0;
        end else if (acq_pending && state_acq && (acq_count >= acq_len)) begin
            acq_pending <= 1'b0;
            acq_done <= 1'b1;
        end else begin
            acq_done <= 1'b0;
        end
    end

    // stage valid flags
    reg valid_power;
    reg valid_distance;
    reg valid_error;
    reg valid_product;
    reg valid_gradient;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_power <= 1'b0;
            valid_distance <= 1'b0;
            valid_error <= 1'b0;
            valid_product <= 1'b0;
            valid_gradient <= 1'b0;
        end else begin
            valid_power <= judged;
            valid_distance <= valid_power;
            valid_error <= valid_distance;
            valid_product <= valid_error;
            valid_gradient <= valid_product;
        end
    end

    // clock gates
    wire error_enable;
    wire gradient_enable;
    wire acc_enable;
    wire out_enable;
    wire error_clk;
    wire gradient_clk;
    wire acc_clk;
    wire out_clk;
    reg  acc_changed;

    assign error_enable = judged || valid_power || valid_distance;
    assign gradient_enable = valid_error || valid_product;
    assign acc_enable = valid_gradient || tap_wr || seed_load || !rst_n;
    assign out_enable = acc_changed || !rst_n;

    always @(posedge clk) begin
        acc_changed <= acc_enable;
    end

    pdcr_clock_gate u_gate_error (
        .clk(clk),
        .enable(error_enable),
        .scan_en(scan_en),
        .gclk(error_clk)
    );

    pdcr_clock_gate u_gate_gradient (
        .clk(clk),
        .enable(gradient_enable),
        .scan_en(scan_en),
        .gclk(gradient_clk)
    );

    pdcr_clock_gate u_gate_acc (
        .clk(clk),
        .enable(acc_enable),
        .scan_en(scan_en),
        .gclk(acc_clk)
    );

    pdcr_clock_gate u_gate_out (
        .clk(clk),
        .enable(out_enable),
        .scan_en(scan_en),
        .gclk(out_clk)
    );

    // error stages
    reg        cma_power;
    reg        cma_distance;
    reg        cma_error;
    reg [55:0] sample_power;
    reg [55:0] sample_distance;
    reg [55:0] sample_error;

    always @(posedge error_clk) begin
        cma_power <= judged_cma;
        cma_distance <= cma_power;
        cma_error <= cma_distance;
        sample_power <= sample_line[335:280];
        sample_distance <= sample_power;
        sample_error <= sample_distance;
    end

    wire signed [19:0] error_x_i;
    wire signed [19:0] error_x_q;
    wire signed [19:0] error_y_i;
    wire signed [19:0] error_y_q;
    wire signed [4:0]  difference;

    pdcr_tap_error u_error_x (
        .clk(error_clk),
        .value_i(judge_data[6:0]),
        .value_q(judge_data[13:7]),
        .cma(cma_power),
        .error_i(error_x_i),
        .error_q(error_x_q)
    );

    pdcr_tap_error u_error_y (
        .clk(error_clk),
        .value_i(judge_data[20:14]),
        .value_q(judge_data[27:21]),
        .cma(cma_power),
        .error_i(error_y_i),
        .error_q(error_y_q)
    );

    pdcr_dpc_angle u_angle (
        .clk(error_clk),
        .x_i(judge_data[6:0]),
        .x_q(judge_data[13:7]),
        .y_i(judge_data[20:14]),
        .y_q(judge_data[27:21]),
        .difference(difference)
    );

    // step codes of the two tap groups
    reg               cma_product;
    reg signed [11:0] dpc_gain;
    reg signed [11:0] dpc_gain_negated;
    reg [4:0]         shift_diagonal;
    reg [4:0]         shift_cross;
    wire [4:0]        step_diagonal;
    wire [4:0]        step_cross;

    assign step_diagonal = cma_product ? {1'b0, step_acq} : {1'b0, step_trk};
    assign step_cross = cma_product ? {1'b0, step_acq} : {1'b0, step_trk};

    always @(posedge gradient_clk) begin
        cma_product <= cma_error;
        dpc_gain <= difference * 12'sd201;
        dpc_gain_negated <= difference * -12'sd201;
        shift_diagonal <= step_diagonal;
        shift_cross <= step_cross;
    end

    // gradients, tap order hxx0 hxx1 hxy0 hxy1 hyx0 hyx1 hyy0 hyy1
    wire [287:0] acc_value;
    wire [335:0] gradient_value;
    wire [13:0]  tap_sample [0:3];

    assign tap_sample[0] = sample_error[13:0];
    assign tap_sample[1] = sample_error[41:28];
    assign tap_sample[2] = sample_error[27:14];
    assign tap_sample[3] = sample_error[55:42];

    genvar tap;
    generate
        for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
            pdcr_tap_gradient #(
                .SUBTRACT_DPC(tap / 4)
            ) u_gradient (
                .clk(gradient_clk),
                .error_i(tap < 4 ? error_x_i : error_y_i),
                .error_q(tap < 4 ? error_x_q : error_y_q),
                .sample_i(tap_sample[tap % 4][6:0]),
                .sample_q(tap_sample[tap % 4][13:7]),
                .dpc_gain(dpc_gain),
                .dpc_gain_negated(dpc_gain_negated),
                .tap_i(acc_value[36 * tap + 8 +: 10]),
                .tap_q(acc_value[36 * tap + 26 +: 10]),
                .gradient_i(gradient_value[42 * tap +: 21]),
                .gradient_q(gradient_value[42 * tap + 21 +: 21])
            );
        end
    endgenerate

    // seed values, addressed like tap_addr
    wire [17:0] seed_xy_i_negated;
    wire [287:0] seed_value;

    assign seed_xy_i_negated = -seed_xy_i;
    assign seed_value = {
        54'd0, seed_cos,
        36'd0, seed_xy_q, seed_xy_i_negated,
        36'd0, seed_xy_q, seed_xy_i,
        54'd0, seed_cos
    };

    // accumulators
    wire update;

    assign update = valid_gradient && !tap_wr && !seed_load;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_acc
            wire load;
            wire [17:0] load_value;

            assign load = seed_load || (tap_wr && (tap_addr == index));
            assign load_value = seed_load ? seed_value[18 * index +: 18] : tap_wdata;

            pdcr_tap_accumulate u_accumulate (
                .clk(acc_clk),
                .rst_n(rst_n),
                .update(update),
                .gradient(gradient_value[21 * index +: 21]),
                .shift((index >= 4 && index < 12) ? shift_cross : shift_diagonal),
                .load(load),
                .load_value(load_value),
                .acc(acc_value[18 * index +: 18])
            );
        end
    endgenerate

    // tap-out register and read port
    integer slot;

    always @(posedge out_clk) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            tap_data[10 * slot +: 10] <= acc_value[18 * slot + 8 +: 10];
        end
    end

    assign tap_rdata = acc_value[18 * tap_addr +: 18];

endmodule
