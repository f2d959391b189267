`timescale 1ns / 1ps

module tb_pdcr_tap_loop;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          samp_valid_q = 1'b0;
    reg  [55:0]  samp_q = 56'd0;
    reg          eq_valid = 1'b0;
    reg  [27:0]  eq_data = 28'd0;
    reg          state_acq = 1'b0;
    reg  [15:0]  acq_len = 16'd1500;
    reg          acq_entry = 1'b0;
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
        .state_trk(1'b0),
        .freeze(1'b0),
        .step_acq(4'd6),
        .step_trk(4'd8),
        .acq_len(acq_len),
        .acq_entry(acq_entry),
        .seed_load(1'b0),
        .seed_cos(18'd0),
        .seed_xy_i(18'd0),
        .seed_xy_q(18'd0),
        .tap_wr(tap_wr),
        .tap_addr(tap_addr),
        .tap_wdata(tap_wdata),
        .tap_data(tap_data),
        .tap_rdata(tap_rdata),
        .acq_done(acq_done)
    );

    always #5 clk = ~clk;

    // butterfly FIR of the interface specification, taps from the tap-out register
    function signed [31:0] tap_part;
        input [159:0] taps;
        input integer index;
        begin
            tap_part = $signed(taps[10 * index +: 10]);
        end
    endfunction

    function signed [31:0] sample_part;
        input [55:0] samples;
        input integer offset;
        begin
            sample_part = $signed(samples[offset +: 7]);
        end
    endfunction

    function [6:0] rounded;
        input signed [31:0] value;
        reg signed [31:0] scaled;
        begin
            scaled = (value + 128) >>> 8;
            if (scaled > 63) begin
                scaled = 63;
            end
            if (scaled < -63) begin
                scaled = -63;
            end
            rounded = scaled[6:0];
        end
    endfunction

    function [27:0] equalize;
        input [159:0] taps;
        input [55:0] samples;
        integer output_index;
        integer term;
        integer tap;
        integer offset;
        reg signed [31:0] real_sum;
        reg signed [31:0] imaginary_sum;
        reg signed [31:0] h_i;
        reg signed [31:0] h_q;
        reg signed [31:0] s_i;
        reg signed [31:0] s_q;
        begin
            equalize = 28'd0;
            for (output_index = 0; output_index < 2; output_index = output_index + 1) begin
                real_sum = 0;
                imaginary_sum = 0;
                for (term = 0; term < 4; term = term + 1) begin
                    tap = 4 * output_index + term;
                    // x0, x1, y0, y1 sit at bit 0, 28, 14, 42 of the slot
                    offset = (term % 2) * 28 + (term / 2) * 14;
                    h_i = tap_part(taps, 2 * tap);
                    h_q = tap_part(taps, 2 * tap + 1);
                    s_i = sample_part(samples, offset);
                    s_q = sample_part(samples, offset + 7);
                    real_sum = real_sum + h_i * s_i - h_q * s_q;
                    imaginary_sum = imaginary_sum + h_i * s_q + h_q * s_i;
                end
                equalize[14 * output_index +: 7] = rounded(real_sum);
                equalize[14 * output_index + 7 +: 7] = rounded(imaginary_sum);
            end
        end
    endfunction

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer fields;
    integer handle;
    integer index;
    reg [8*256-1:0] vector_path;
    reg          in_valid;
    reg [55:0]   in_samples;
    reg [287:0]  expected_acc;
    reg [27:0]   fir_data [0:4];
    reg [4:0]    fir_valid = 5'd0;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "tap_loop.vec";
        end
        handle = $fopen(vector_path, "r");
        if (handle == 0) begin
            $display("cannot open %0s", vector_path);
            $fatal(1, "pdcr_tap_loop unit bench failed");
        end

        // identity taps, then acquisition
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
        acq_entry = 1'b1;
        @(posedge clk);
        #1 acq_entry = 1'b0;
        @(posedge clk);

        // samples in the top's input register, equalized values five cycles later
        while (!$feof(handle)) begin
            fields = $fscanf(handle, "%h %h %h\n", in_valid, in_samples, expected_acc);
            if (fields == 3) begin
                #1;
                samp_valid_q = in_valid;
                samp_q = in_samples;
                eq_valid = fir_valid[4];
                eq_data = fir_data[4];
                for (index = 4; index > 0; index = index - 1) begin
                    fir_data[index] = fir_data[index - 1];
                end
                fir_data[0] = equalize(tap_data, in_samples);
                fir_valid = {fir_valid[3:0], in_valid};
                #3;
                if (dut.acc_value === expected_acc) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 10) begin
                        $display("cycle %0d: accumulators %h, expected %h", cycle, dut.acc_value, expected_acc);
                    end
                end
                cycle = cycle + 1;
                @(posedge clk);
            end
        end
        $fclose(handle);
        if (cycle < 1000) begin
            failed = failed + 1;
        end
        $display("pdcr_tap_loop: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "pdcr_tap_loop unit bench failed");
        end
        $finish;
    end

endmodule
