module pdcr_slice_xcheck_tb;

    localparam TEST_PHASES = 10;
    localparam SUM_WIDTH = TEST_PHASES * (50 / TEST_PHASES + 7);

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg samp_valid = 1'b0;
    reg [55:0] samp_data;
    reg [159:0] tap_data;
    reg phase_valid = 1'b0;
    reg [5:0] phase_data;
    reg cr_start = 1'b0;
    reg [5:0] cfg_window = 6'd24;
    wire wsum_valid;
    wire [SUM_WIDTH-1:0] wsum_data;
    wire eq_valid;
    wire [27:0] eq_data;
    wire sym_valid;
    wire [27:0] sym_data;
    wire [2:0] scan_out;

    pdcr_slice #(.TEST_PHASES(TEST_PHASES)) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .samp_valid  (samp_valid),
        .samp_data   (samp_data),
        .tap_data    (tap_data),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .cr_start    (cr_start),
        .cfg_window  (cfg_window),
        .wsum_valid  (wsum_valid),
        .wsum_data   (wsum_data),
        .eq_valid    (eq_valid),
        .eq_data     (eq_data),
        .sym_valid   (sym_valid),
        .sym_data    (sym_data),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (3'b000),
        .scan_out    (scan_out)
    );

    always #5 clk = ~clk;

    // the combiner has seven registers from the wsum pins to the phase pins
    reg [6:0] decision_delay = 7'd0;

    integer cycle = 0;
    integer symbols = 0;
    integer sums = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        decision_delay <= {decision_delay[5:0], wsum_valid === 1'b1};
        phase_valid <= decision_delay[6];
        phase_data <= {$urandom_range(3, 0), 4'(($urandom_range(TEST_PHASES - 1, 0)))};
        samp_valid <= rst_n && cycle > 12 && ($urandom_range(9, 0) < 8);
        samp_data <= {$urandom, $urandom};
        tap_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        rst_n <= cycle >= 4;
        cr_start <= cycle == 40;
        if (cycle >= 7) begin
            if ($isunknown({eq_valid, wsum_valid, sym_valid, sym_data, scan_out})) begin
                $error("unknown control output or symbol data in cycle %0d", cycle);
            end
            if (eq_valid && $isunknown(eq_data)) begin
                $error("unknown eq_data while eq_valid in cycle %0d", cycle);
            end
            if (wsum_valid && $isunknown(wsum_data)) begin
                $error("unknown wsum_data while wsum_valid in cycle %0d", cycle);
            end
            if (wsum_valid && cycle < 40) begin
                $error("window sum before the first start in cycle %0d", cycle);
            end
            if (sym_valid && cycle < 40) begin
                $error("symbol before the first start in cycle %0d", cycle);
            end
        end
        if (sym_valid === 1'b1) begin
            symbols <= symbols + 1;
        end
        if (wsum_valid === 1'b1) begin
            sums <= sums + 1;
        end
        if (cycle == 400) begin
            if (symbols == 0 || sums == 0) begin
                $error("no output after the start: %0d sums, %0d symbols", sums, symbols);
            end
            $display("four-state run: %0d sums, %0d symbols, no unknown control output", sums, symbols);
            $finish;
        end
    end

endmodule
