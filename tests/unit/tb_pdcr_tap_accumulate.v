`timescale 1ns / 1ps

module tb_pdcr_tap_accumulate;

    reg                clk = 1'b0;
    reg                rst_n = 1'b0;
    reg                update = 1'b0;
    reg  signed [20:0] gradient = 21'sd0;
    reg  [4:0]         shift = 5'd0;
    reg                load = 1'b0;
    reg  [17:0]        load_value = 18'd0;
    wire [17:0]        acc;

    pdcr_tap_accumulate dut (
        .clk(clk),
        .rst_n(rst_n),
        .update(update),
        .gradient(gradient),
        .shift(shift),
        .load(load),
        .load_value(load_value),
        .acc(acc)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;

    task expect_acc;
        input [17:0] expected;
        input integer number;
        begin
            if (acc === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20) begin
                    $display("case %0d: acc %h, expected %h (gradient %0d, shift %0d)", number, acc, expected, gradient, shift);
                end
            end
        end
    endtask

    // rounded step as a division, written apart from the shifter
    function integer reference_step;
        input integer value;
        input integer code;
        integer scale;
        integer quotient;
        begin
            scale = 1 << code;
            quotient = value / scale;
            if (value < 0 && quotient * scale != value) begin
                quotient = quotient - 1;
            end
            if (code > 0 && (value - quotient * scale) * 2 >= scale) begin
                quotient = quotient + 1;
            end
            reference_step = quotient;
        end
    endfunction

    function [17:0] reference_acc;
        input integer start;
        input integer value;
        input integer code;
        integer result;
        begin
            result = start - reference_step(value, code);
            if (result > 131071) begin
                result = 131071;
            end
            if (result < -131072) begin
                result = -131072;
            end
            reference_acc = result[17:0];
        end
    endfunction

    task apply;
        input integer start;
        input integer value;
        input integer code;
        input [17:0] expected;
        input integer number;
        begin
            load = 1'b1;
            load_value = start[17:0];
            update = 1'b0;
            @(posedge clk);
            #1 load = 1'b0;
            update = 1'b1;
            gradient = value[20:0];
            shift = code[4:0];
            @(posedge clk);
            #1 update = 1'b0;
            expect_acc(expected, number);
        end
    endtask

    integer number;
    integer start;
    integer value;
    integer code;

    initial begin
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        expect_acc(18'd0, -1);

        // hand-worked cases
        apply(65536, -6552, 4, 18'd65945, 0);
        apply(0, -12752, 4, 18'd797, 1);
        apply(0, 19656, 4, -18'sd1229, 2);
        apply(0, 3, 1, -18'sd2, 3);
        apply(0, -3, 1, 18'd1, 4);
        apply(0, -1, 1, 18'd0, 5);
        apply(0, 1, 1, -18'sd1, 6);
        apply(0, -1048576, 16, 18'd16, 7);
        apply(0, 32768, 16, -18'sd1, 8);
        apply(0, 32767, 16, 18'd0, 9);
        apply(0, 1048575, 16, -18'sd16, 10);
        apply(131000, -1048576, 0, 18'h1ffff, 11);
        apply(-131000, 1048575, 0, 18'h20000, 12);
        apply(-131072, 0, 0, 18'h20000, 13);
        apply(131071, -1, 0, 18'h1ffff, 14);
        apply(100, 200, 0, -18'sd100, 15);

        // random, every code from 0 to 16
        for (number = 0; number < 40000; number = number + 1) begin
            start = $random % 131072;
            value = $random % 1048576;
            if (number % 7 == 0) begin
                value = value / 4096;
            end
            code = number % 17;
            apply(start, value, code, reference_acc(start, value, code), 100 + number);
        end

        // an update without the enable, a load over an update, reset over both
        load = 1'b1;
        load_value = 18'h12345;
        @(posedge clk);
        #1 load = 1'b0;
        gradient = 21'sd4000;
        shift = 5'd0;
        @(posedge clk);
        #1 expect_acc(18'h12345, 50000);
        load = 1'b1;
        load_value = 18'h00777;
        update = 1'b1;
        @(posedge clk);
        #1 expect_acc(18'h00777, 50001);
        rst_n = 1'b0;
        @(posedge clk);
        #1 expect_acc(18'h00000, 50002);
        rst_n = 1'b1;
        load = 1'b0;
        update = 1'b0;

        $display("pdcr_tap_accumulate: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pdcr_tap_accumulate unit bench failed");
        end
        $finish;
    end

endmodule
