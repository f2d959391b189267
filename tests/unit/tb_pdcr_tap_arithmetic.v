`timescale 1ns / 1ps

module tb_pdcr_tap_arithmetic;

    reg         clk = 1'b0;
    reg  [27:0] value = 28'd0;
    reg         cma = 1'b0;
    reg         cma_power = 1'b0;
    wire [19:0] error_x_i;
    wire [19:0] error_x_q;
    wire [19:0] error_y_i;
    wire [19:0] error_y_q;
    wire [4:0]  difference;

    // cma is aligned with the first register stage, as in the engine
    always @(posedge clk) begin
        cma_power <= cma;
    end

    pdcr_tap_error u_error_x (
        .clk(clk),
        .value_i(value[6:0]),
        .value_q(value[13:7]),
        .cma(cma_power),
        .error_i(error_x_i),
        .error_q(error_x_q)
    );

    pdcr_tap_error u_error_y (
        .clk(clk),
        .value_i(value[20:14]),
        .value_q(value[27:21]),
        .cma(cma_power),
        .error_i(error_y_i),
        .error_q(error_y_q)
    );

    pdcr_dpc_angle u_angle (
        .clk(clk),
        .x_i(value[6:0]),
        .x_q(value[13:7]),
        .y_i(value[20:14]),
        .y_q(value[27:21]),
        .difference(difference)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer fields;
    integer handle;
    reg [8*256-1:0] vector_path;
    reg [27:0] next_value;
    reg        next_cma;
    reg [79:0] next_errors;
    reg [4:0]  next_difference;
    reg [79:0] expected_errors [0:3];
    reg [4:0]  expected_difference [0:3];
    reg [3:0]  expected_valid = 4'd0;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "tap_arithmetic.vec";
        end
        handle = $fopen(vector_path, "r");
        if (handle == 0) begin
            $display("cannot open %0s", vector_path);
            $fatal(1, "pdcr_tap_arithmetic unit bench failed");
        end
        @(posedge clk);
        while (!$feof(handle) || expected_valid != 4'd0) begin
            #1;
            if (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h\n", next_value, next_cma, next_errors, next_difference);
            end else begin
                fields = 0;
            end
            value = next_value;
            cma = next_cma;
            expected_errors[0] = next_errors;
            expected_difference[0] = next_difference;
            expected_valid = {expected_valid[2:0], fields == 4};

            // results appear three registers later
            #3;
            if (expected_valid[3]) begin
                if ({error_y_q, error_y_i, error_x_q, error_x_i} === expected_errors[3] && difference === expected_difference[3]) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 20) begin
                        $display("case %0d: errors %h difference %0d, expected %h %0d", cycle - 3,
                            {error_y_q, error_y_i, error_x_q, error_x_i}, difference,
                            expected_errors[3], expected_difference[3]);
                    end
                end
            end
            expected_errors[3] = expected_errors[2];
            expected_errors[2] = expected_errors[1];
            expected_errors[1] = expected_errors[0];
            expected_difference[3] = expected_difference[2];
            expected_difference[2] = expected_difference[1];
            expected_difference[1] = expected_difference[0];
            cycle = cycle + 1;
            @(posedge clk);
        end
        $fclose(handle);
        if (passed < 1000) begin
            failed = failed + 1;
        end
        $display("pdcr_tap_arithmetic: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pdcr_tap_arithmetic unit bench failed");
        end
        $finish;
    end

endmodule
