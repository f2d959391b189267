`timescale 1ns / 1ps

module tb_pdcr_phase_combiner;

    parameter TEST_PHASES = 10;

    localparam WIDTH = 4 * TEST_PHASES * (50 / TEST_PHASES + 7);
    localparam PW = $clog2(TEST_PHASES) + 2;

    reg              clk = 1'b0;
    reg              rst_n = 1'b0;
    reg  [3:0]       wsum_valid = 4'd0;
    reg  [WIDTH-1:0] wsum_data = {WIDTH{1'b0}};
    reg              cr_start = 1'b0;
    reg              enable = 1'b0;
    wire             phase_valid;
    wire [PW-1:0]    phase_data;
    wire [PW-1:0]    phase_last;
    wire             phase_seen;

    pdcr_phase_combiner #(
        .TEST_PHASES(TEST_PHASES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .wsum_valid(wsum_valid),
        .wsum_data(wsum_data),
        .cr_start(cr_start),
        .enable(enable),
        .phase_valid(phase_valid),
        .phase_data(phase_data),
        .phase_last(phase_last),
        .phase_seen(phase_seen)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer decisions = 0;
    integer cycle = 0;
    integer fields;
    integer handle;
    reg [8*256-1:0] vector_path;
    reg             in_rst_n;
    reg [3:0]       in_valid;
    reg [WIDTH-1:0] in_data;
    reg             in_start;
    reg             in_enable;
    reg             expected_valid;
    reg [PW-1:0]    expected_data;
    reg [PW-1:0]    expected_last;
    reg             expected_seen;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "phase_combiner.vec";
        end
        handle = $fopen(vector_path, "r");
        if (handle == 0) begin
            $display("cannot open %0s", vector_path);
            $fatal(1, "pdcr_phase_combiner unit bench failed");
        end
        @(posedge clk);
        while (!$feof(handle)) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", in_rst_n, in_valid, in_data, in_start, in_enable,
                expected_valid, expected_data, expected_last, expected_seen);
            if (fields == 9) begin
                #1;
                rst_n = in_rst_n;
                wsum_valid = in_valid;
                wsum_data = in_data;
                cr_start = in_start;
                enable = in_enable;
                #3;
                if (cycle >= 1) begin
                    if (phase_valid === expected_valid && phase_data === expected_data
                            && phase_last === expected_last && phase_seen === expected_seen) begin
                        passed = passed + 1;
                    end else begin
                        failed = failed + 1;
                        if (failed <= 20) begin
                            $display("cycle %0d: valid %b data %h last %h seen %b, expected %b %h %h %b", cycle,
                                phase_valid, phase_data, phase_last, phase_seen,
                                expected_valid, expected_data, expected_last, expected_seen);
                        end
                    end
                    decisions = decisions + expected_valid;
                end
                cycle = cycle + 1;
                @(posedge clk);
            end
        end
        $fclose(handle);
        if (decisions < 100) begin
            $display("only %0d decisions in the vectors", decisions);
            failed = failed + 1;
        end
        $display("pdcr_phase_combiner (%0d phases): %0d passed, %0d failed", TEST_PHASES, passed, failed);
        if (failed != 0) begin
            $fatal(1, "pdcr_phase_combiner unit bench failed");
        end
        $finish;
    end

endmodule
