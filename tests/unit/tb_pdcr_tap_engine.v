`timescale 1ns / 1ps

module tb_pdcr_tap_engine;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          samp_valid_q = 1'b0;
    reg  [55:0]  samp_q = 56'd0;
    reg          eq_valid = 1'b0;
    reg  [27:0]  eq_data = 28'd0;
    reg          state_acq = 1'b0;
    reg          state_trk = 1'b0;
    reg          freeze = 1'b0;
    reg  [3:0]   step_acq = 4'd4;
    reg  [3:0]   step_trk = 4'd6;
    reg  [15:0]  acq_len = 16'd2048;
    reg          acq_entry = 1'b0;
    reg          seed_load = 1'b0;
    reg  [17:0]  seed_cos = 18'd0;
    reg  [17:0]  seed_xy_i = 18'd0;
    reg  [17:0]  seed_xy_q = 18'd0;
    reg          tap_wr = 1'b0;
    reg  [3:0]   tap_addr = 4'd0;
    reg  [17:0]  tap_wdata = 18'd0;
    wire [159:0] tap_data;
    wire [17:0]  tap_rdata;
    wire         acq_done;

    pdcr_tap_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .samp_valid_q(samp_valid_q),
        .samp_q(samp_q),
        .eq_valid(eq_valid),
        .eq_data(eq_data),
        .state_acq(state_acq),
        .state_trk(state_trk),
        .freeze(freeze),
        .step_acq(step_acq),
        .step_trk(step_trk),
        .acq_len(acq_len),
        .acq_entry(acq_entry),
        .seed_load(seed_load),
        .seed_cos(seed_cos),
        .seed_xy_i(seed_xy_i),
        .seed_xy_q(seed_xy_q),
        .tap_wr(tap_wr),
        .tap_addr(tap_addr),
        .tap_wdata(tap_wdata),
        .tap_data(tap_data),
        .tap_rdata(tap_rdata),
        .acq_done(acq_done)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;

    task check;
        input [287:0] actual;
        input [287:0] expected;
        input [8*24-1:0] name;
        input integer cycle;
        begin
            if (actual === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20) begin
                    $display("cycle %0d %0s: got %h, expected %h", cycle, name, actual, expected);
                end
            end
        end
    endtask

    // hand-worked CMA update from identity taps at step code 4
    reg [17:0] hand [0:15];

    initial begin
        hand[0] = 18'd65945;
        hand[1] = 18'd797;
        hand[2] = 18'd0;
        hand[3] = 18'd0;
        hand[4] = -18'sd1638;
        hand[5] = -18'sd1229;
        hand[6] = 18'd0;
        hand[7] = 18'd0;
        hand[8] = -18'sd410;
        hand[9] = 18'd819;
        hand[10] = 18'd0;
        hand[11] = 18'd0;
        hand[12] = 18'd65536;
        hand[13] = -18'sd2026;
        hand[14] = 18'd0;
        hand[15] = 18'd0;
    end

    task directed;
        integer index;
        integer wait_cycles;
        begin
            repeat (3) @(posedge clk);
            #1 rst_n = 1'b1;
            for (index = 0; index < 16; index = index + 1) begin
                tap_wr = 1'b1;
                tap_addr = index[3:0];
                tap_wdata = (index == 0 || index == 12) ? 18'd65536 : 18'd0;
                @(posedge clk);
                #1;
            end
            tap_wr = 1'b0;
            state_acq = 1'b1;
            acq_len = 16'd1;
            step_acq = 4'd4;
            acq_entry = 1'b1;
            @(posedge clk);
            #1 acq_entry = 1'b0;

            // slot 1 samples x0 = (16, -16), y0 = (-48, 16), x1 = y1 = 0
            samp_valid_q = 1'b1;
            samp_q = {28'd0, 7'sd16, -7'sd48, -7'sd16, 7'sd16};
            @(posedge clk);
            #1 samp_valid_q = 1'b0;
            samp_q = 56'd0;
            repeat (4) @(posedge clk);

            // X = (48, 16), Y = (16, 48)
            #1 eq_valid = 1'b1;
            eq_data = {7'sd48, 7'sd16, 7'sd16, 7'sd48};
            @(posedge clk);
            #1 eq_valid = 1'b0;
            eq_data = 28'd0;
            wait_cycles = 0;
            while (!acq_done && wait_cycles < 20) begin
                @(posedge clk);
                #1 wait_cycles = wait_cycles + 1;
            end
            check({287'd0, acq_done}, 288'd1, "hand acq_done", wait_cycles);
            repeat (10) @(posedge clk);
            for (index = 0; index < 16; index = index + 1) begin
                #1 tap_addr = index[3:0];
                #1 check({270'd0, tap_rdata}, {270'd0, hand[index]}, "hand accumulator", index);
            end
            check({128'd0, tap_data}, {128'd0,
                hand[15][17:8], hand[14][17:8], hand[13][17:8], hand[12][17:8],
                hand[11][17:8], hand[10][17:8], hand[9][17:8], hand[8][17:8],
                hand[7][17:8], hand[6][17:8], hand[5][17:8], hand[4][17:8],
                hand[3][17:8], hand[2][17:8], hand[1][17:8], hand[0][17:8]}, "hand tap_data", 0);
            state_acq = 1'b0;
        end
    endtask

    // vectors from the generator, one line per cycle
    reg [287:0] expected_acc;
    reg [159:0] expected_taps;
    reg [17:0]  expected_rdata;
    reg         expected_done;
    reg [55:0]  next_samp_q;
    reg [27:0]  next_eq_data;

    task replay;
        input [8*256-1:0] path;
        integer handle;
        integer fields;
        integer cycle;
        reg in_rst_n;
        reg in_samp_valid;
        reg in_eq_valid;
        reg in_state_acq;
        reg in_state_trk;
        reg in_freeze;
        reg [3:0] in_step_acq;
        reg [3:0] in_step_trk;
        reg [15:0] in_acq_len;
        reg in_acq_entry;
        reg in_seed_load;
        reg [17:0] in_seed_cos;
        reg [17:0] in_seed_xy_i;
        reg [17:0] in_seed_xy_q;
        reg in_tap_wr;
        reg [3:0] in_tap_addr;
        reg [17:0] in_tap_wdata;
        begin
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("cannot open %0s", path);
                failed = failed + 1;
            end else begin
                cycle = 0;
                @(posedge clk);
                while (!$feof(handle)) begin
                    fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                        in_rst_n, in_samp_valid, next_samp_q, in_eq_valid, next_eq_data,
                        in_state_acq, in_state_trk, in_freeze, in_step_acq, in_step_trk,
                        in_acq_len, in_acq_entry, in_seed_load, in_seed_cos, in_seed_xy_i,
                        in_seed_xy_q, in_tap_wr, in_tap_addr, in_tap_wdata,
                        expected_acc, expected_taps, expected_rdata, expected_done);
                    if (fields == 23) begin
                        #1;
                        rst_n = in_rst_n;
                        samp_valid_q = in_samp_valid;
                        samp_q = next_samp_q;
                        eq_valid = in_eq_valid;
                        eq_data = next_eq_data;
                        state_acq = in_state_acq;
                        state_trk = in_state_trk;
                        freeze = in_freeze;
                        step_acq = in_step_acq;
                        step_trk = in_step_trk;
                        acq_len = in_acq_len;
                        acq_entry = in_acq_entry;
                        seed_load = in_seed_load;
                        seed_cos = in_seed_cos;
                        seed_xy_i = in_seed_xy_i;
                        seed_xy_q = in_seed_xy_q;
                        tap_wr = in_tap_wr;
                        tap_addr = in_tap_addr;
                        tap_wdata = in_tap_wdata;
                        #3;
                        if (cycle >= 2) begin
                            check(dut.acc_value, expected_acc, "accumulators", cycle);
                            check({128'd0, tap_data}, {128'd0, expected_taps}, "tap_data", cycle);
                            check({270'd0, tap_rdata}, {270'd0, expected_rdata}, "tap_rdata", cycle);
                            check({287'd0, acq_done}, {287'd0, expected_done}, "acq_done", cycle);
                        end
                        cycle = cycle + 1;
                        @(posedge clk);
                    end
                end
                $fclose(handle);
                if (cycle < 1000) begin
                    $display("only %0d vector cycles read", cycle);
                    failed = failed + 1;
                end
            end
        end
    endtask

    reg [8*256-1:0] vector_path;

    initial begin
        directed;
        #1 rst_n = 1'b0;
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "tap_engine.vec";
        end
        replay(vector_path);
        $display("pdcr_tap_engine: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pdcr_tap_engine unit bench failed");
        end
        $finish;
    end

endmodule
