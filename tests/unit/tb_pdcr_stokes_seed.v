`timescale 1ns / 1ps

module tb_pdcr_stokes_seed;

    localparam RECORD = 1028;
    localparam MAX_CASES = 40;
    localparam LIMIT_CYCLES = 10000;

    reg         clk;
    reg         rst_n;
    reg         start;
    reg         cap_valid;
    reg  [13:0] cap_x;
    reg  [13:0] cap_y;
    reg  [15:0] trace_min;
    reg  [7:0]  gap_min;
    wire        capturing;
    wire        seeding;
    wire        done;
    wire        fallback;
    wire [17:0] seed_cos;
    wire [17:0] seed_xy_i;
    wire [17:0] seed_xy_q;

    pdcr_stokes_seed dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (start),
        .cap_valid (cap_valid),
        .cap_x     (cap_x),
        .cap_y     (cap_y),
        .trace_min (trace_min),
        .gap_min   (gap_min),
        .capturing (capturing),
        .seeding   (seeding),
        .done      (done),
        .fallback  (fallback),
        .seed_cos  (seed_cos),
        .seed_xy_i (seed_xy_i),
        .seed_xy_q (seed_xy_q)
    );

    initial clk = 1'b0;
    always #0.5 clk = !clk;

    reg [31:0] vectors [0:1 + MAX_CASES * RECORD - 1];
    reg [1023:0] vector_path;
    integer case_count;
    integer passed;
    integer failed;
    integer seed_cycles;
    integer lfsr;

    // each cycle begins just after the clock edge: inputs change as from a register, outputs are settled
    task tick;
        begin
            @(posedge clk);
            #0.2;
            lfsr = lfsr * 1103515245 + 12345;
        end
    endtask

    task drive_idle;
        begin
            tick;
            start = 1'b0;
            cap_valid = 1'b0;
            cap_x = lfsr[13:0];
            cap_y = lfsr[27:14];
        end
    endtask

    task pulse_start;
        input integer index;
        begin
            tick;
            start = 1'b1;
            cap_valid = 1'b0;
            trace_min = vectors[1 + index * RECORD][15:0];
            gap_min = vectors[1 + index * RECORD][23:16];
            tick;
            start = 1'b0;
            trace_min = lfsr[15:0];
            gap_min = lfsr[23:16];
        end
    endtask

    // present samples first to last of a case, with idle cycles when gaps is set
    task present;
        input integer index;
        input integer first;
        input integer last;
        input integer gaps;
        integer n;
        begin
            for (n = first; n <= last; n = n + 1) begin
                while (gaps != 0 && lfsr[20:19] == 2'b00) begin
                    drive_idle;
                end
                tick;
                cap_valid = 1'b1;
                cap_x = vectors[1 + index * RECORD + 4 + n][13:0];
                cap_y = vectors[1 + index * RECORD + 4 + n][27:14];
            end
        end
    endtask

    task check;
        input integer index;
        input condition;
        input [255:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("case %0d: %0s", index, what);
            end
        end
    endtask

    // wait for done, count the cycles after the one with the last sample, compare with the model
    task expect_seed;
        input integer index;
        input integer noisy;
        integer cycles;
        reg [31:0] expected_cos;
        begin
            cycles = 0;
            while (done !== 1'b1 && cycles < LIMIT_CYCLES) begin
                tick;
                cap_valid = noisy != 0;
                cap_x = lfsr[13:0];
                cap_y = lfsr[29:16];
                cycles = cycles + 1;
                if (done !== 1'b1) begin
                    check(index, seeding === 1'b1 && capturing === 1'b0, "not seeding after the last sample");
                end
            end
            expected_cos = vectors[1 + index * RECORD + 1];
            check(index, done === 1'b1, "no done");
            check(index, fallback === expected_cos[18], "fallback");
            check(index, seed_cos === expected_cos[17:0], "seed_cos");
            check(index, seed_xy_i === vectors[1 + index * RECORD + 2][17:0], "seed_xy_i");
            check(index, seed_xy_q === vectors[1 + index * RECORD + 3][17:0], "seed_xy_q");
            if (seed_cycles < 0) begin
                seed_cycles = cycles;
            end
            check(index, cycles == seed_cycles, "seed cycle count changed");
            $display("case %0d: fallback %0d cos %0d xy %0d %0d after %0d cycles", index, fallback,
                $signed(seed_cos), $signed(seed_xy_i), $signed(seed_xy_q), cycles);
            drive_idle;
            check(index, done === 1'b0, "done longer than one cycle");
            check(index, seeding === 1'b0 && capturing === 1'b0, "not idle after done");
            repeat (3) drive_idle;
            check(index, dut.gclk === 1'b0, "engine clock runs when idle");
            check(index, seed_cos === expected_cos[17:0] && fallback === expected_cos[18], "seed not held");
        end
    endtask

    // done only ever marks the end of a seed, and the levels are never unknown out of reset
    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            if (done === 1'b1 && seeding !== 1'b1) begin
                failed = failed + 1;
                $display("done outside a seed at %0t", $time);
            end
            if (^{done, capturing, seeding, fallback} === 1'bx) begin
                failed = failed + 1;
                $display("unknown control output at %0t", $time);
            end
        end
    end

    integer index;

    initial begin
        passed = 0;
        failed = 0;
        seed_cycles = -1;
        lfsr = 1;
        start = 1'b0;
        cap_valid = 1'b0;
        cap_x = 14'd0;
        cap_y = 14'd0;
        trace_min = 16'd0;
        gap_min = 8'd0;
        rst_n = 1'b0;
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            $display("pdcr_stokes_seed: no +vectors= given");
            $display("0 passed, 1 failed");
            $finish;
        end
        $readmemh(vector_path, vectors);
        case_count = vectors[0];
        repeat (4) tick;
        rst_n = 1'b1;
        repeat (2) tick;
        check(-1, done === 1'b0 && fallback === 1'b0 && capturing === 1'b0 && seeding === 1'b0, "outputs after reset");

        // every case, with idle cycles in every other one
        for (index = 0; index < case_count; index = index + 1) begin
            pulse_start(index);
            check(index, capturing === 1'b1 && seeding === 1'b0, "not capturing after start");
            present(index, 0, 1023, index % 2);
            expect_seed(index, index % 3 == 0);
        end

        // a start in the middle of a capture begins a new one
        pulse_start(1);
        present(1, 0, 499, 1);
        pulse_start(0);
        present(0, 0, 1023, 0);
        expect_seed(0, 0);

        // a start in the middle of a seed discards it
        pulse_start(1);
        present(1, 0, 1023, 0);
        repeat (2000) drive_idle;
        check(1, seeding === 1'b1, "not seeding before the abort");
        pulse_start(2);
        check(2, done === 1'b0, "done after an abort");
        present(2, 0, 1023, 1);
        expect_seed(2, 1);

        // a start late in the seed, during the angle steps
        pulse_start(3);
        present(3, 0, 1023, 0);
        repeat (seed_cycles - 40) drive_idle;
        pulse_start(4);
        present(4, 0, 1023, 0);
        expect_seed(4, 0);

        $display("FIGURE seed_cycles %0d", seed_cycles);
        check(-1, seed_cycles > 0 && seed_cycles < LIMIT_CYCLES, "seed cycle count");
        $display("pdcr_stokes_seed: %0d cases", case_count);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
