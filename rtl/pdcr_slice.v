module pdcr_slice #(
    parameter TEST_PHASES = 12
) (
    input  wire                                        clk,
    input  wire                                        rst_n,
    input  wire                                        samp_valid,
    input  wire [55:0]                                 samp_data,
    input  wire [159:0]                                tap_data,
    input  wire                                        phase_valid,
    input  wire [$clog2(TEST_PHASES)+1:0]              phase_data,
    input  wire                                        cr_start,
    input  wire [5:0]                                  cfg_window,
    output wire                                        wsum_valid,
    output wire [TEST_PHASES*(50/TEST_PHASES+7)-1:0]   wsum_data,
    output reg                                         eq_valid,
    output reg  [27:0]                                 eq_data,
    output wire                                        sym_valid,
    output wire [27:0]                                 sym_data,
    input  wire                                        scan_en,
    input  wire                                        test_mode,
    input  wire [2:0]                                  scan_in,
    output wire [2:0]                                  scan_out
);

    localparam DISTANCE_BITS = 50 / TEST_PHASES;
    localparam INDEX_BITS = $clog2(TEST_PHASES);
    localparam PHASE_BITS = INDEX_BITS + 2;
    localparam DISTANCE_FIELD = TEST_PHASES * DISTANCE_BITS;

    // rotation table, c[p] or s[p] = floor(128 * cos or sin(p * pi / (2 * P)) + 0.5)
    // from a power series in 30-bit fixed point; the nearest value to a rounding
    // boundary for P = 8 to 12 is 0.0097 away, far above the series error
    localparam signed [63:0] PI_SCALED = 64'sd3373259426;
    localparam signed [63:0] ONE_SCALED = 64'sd1 <<< 30;

    function [8*TEST_PHASES-1:0] phase_table;
        input sine;
        integer p;
        integer k;
        reg signed [63:0] order;
        reg signed [63:0] angle;
        reg signed [63:0] square;
        reg signed [63:0] term;
        reg signed [63:0] total;
        reg signed [63:0] entry;
        begin
            for (p = 0; p < TEST_PHASES; p = p + 1) begin
                angle = p * PI_SCALED / (2 * TEST_PHASES);
                square = (angle * angle) >>> 30;
                term = sine ? angle : ONE_SCALED;
                total = term;
                order = sine ? 64'sd1 : 64'sd0;
                for (k = 1; k < 12; k = k + 1) begin
                    term = (term * square) >>> 30;
                    term = term / ((order + 1) * (order + 2));
                    order = order + 2;
                    total = (k % 2 == 1) ? total - term : total + term;
                end
                entry = (128 * total + (ONE_SCALED >>> 1)) >>> 30;
                phase_table[8*p +: 8] = entry[7:0];
            end
        end
    endfunction

    localparam [8*TEST_PHASES-1:0] COSINE = phase_table(1'b0);
    localparam [8*TEST_PHASES-1:0] SINE = phase_table(1'b1);

    // reset: the local register in operation, the pin itself in scan test
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    wire reset_n = test_mode ? rst_n : reset_q;

    // the scan chains are stitched after synthesis
    assign scan_out = 3'b000;

    // input registers
    reg samp_valid_q;
    reg phase_valid_q;
    reg cr_start_q;
    reg [PHASE_BITS-1:0] phase_q;
    reg [5:0] window_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            samp_valid_q <= 1'b0;
            phase_valid_q <= 1'b0;
            cr_start_q <= 1'b0;
        end else begin
            samp_valid_q <= samp_valid;
            phase_valid_q <= phase_valid;
            cr_start_q <= cr_start;
        end
    end

    always @(posedge clk) begin
        phase_q <= phase_data;
        window_q <= cfg_window;
    end

    wire input_clk;

    pdcr_clock_gate u_input_gate (
        .clk     (clk),
        .enable  (samp_valid),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    reg [55:0] samples_q;
    reg [159:0] taps_q;

    always @(posedge input_clk) begin
        samples_q <= samp_data;
        taps_q <= tap_data;
    end

    // butterfly FIR
    wire fir_valid;
    wire [13:0] x_out;
    wire [13:0] y_out;

    pdcr_butterfly_fir u_fir (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (samp_valid_q),
        .samples   (samples_q),
        .taps      (taps_q),
        .out_valid (fir_valid),
        .x_out     (x_out),
        .y_out     (y_out)
    );

    // equalized output register
    wire eq_clk;

    pdcr_clock_gate u_eq_gate (
        .clk     (clk),
        .enable  (fir_valid),
        .scan_en (scan_en),
        .gclk    (eq_clk)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            eq_valid <= 1'b0;
        end else begin
            eq_valid <= fir_valid;
        end
    end

    always @(posedge eq_clk) begin
        eq_data <= {y_out, x_out};
    end

    // test-phase array
    wire write_valid;
    wire y_write_valid;
    wire [13:0] x_write;
    wire [13:0] y_write;
    wire [DISTANCE_FIELD-1:0] x_distances;
    wire [DISTANCE_FIELD-1:0] y_distances;

    pdcr_test_phase #(
        .TEST_PHASES (TEST_PHASES),
        .COSINE      (COSINE),
        .SINE        (SINE)
    ) u_test_x (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (fir_valid),
        .value     (x_out),
        .out_valid (write_valid),
        .out_value (x_write),
        .distances (x_distances)
    );

    pdcr_test_phase #(
        .TEST_PHASES (TEST_PHASES),
        .COSINE      (COSINE),
        .SINE        (SINE)
    ) u_test_y (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (fir_valid),
        .value     (y_out),
        .out_valid (y_write_valid),
        .out_value (y_write),
        .distances (y_distances)
    );

    // history write and read-back
    wire [5:0] write_address;
    wire [5:0] read_address;
    wire first;
    wire subtract;
    wire complete;
    wire output_symbol;
    wire phase_accept;

    pdcr_slice_control u_control (
        .clk           (clk),
        .rst_n         (reset_n),
        .restart       (cr_start_q),
        .window        (window_q),
        .write_valid   (write_valid),
        .write_address (write_address),
        .read_address  (read_address),
        .first         (first),
        .subtract      (subtract),
        .complete      (complete),
        .output_symbol (output_symbol),
        .phase_accept  (phase_accept)
    );

    localparam UNUSED_BITS = 64 - 14 - DISTANCE_FIELD;

    wire [63:0] x_word;
    wire [63:0] y_word;
    wire [63:0] x_read;
    wire [63:0] y_read;

    assign x_word[13:0] = x_write;
    assign y_word[13:0] = y_write;
    assign x_word[14 +: DISTANCE_FIELD] = x_distances;
    assign y_word[14 +: DISTANCE_FIELD] = y_distances;

    generate
        if (UNUSED_BITS > 0) begin : g_unused
            assign x_word[63 -: UNUSED_BITS] = {UNUSED_BITS{1'b0}};
            assign y_word[63 -: UNUSED_BITS] = {UNUSED_BITS{1'b0}};
        end
    endgenerate

    pdcr_hist_ram u_hist_x (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (x_word),
        .read_enable   (write_valid),
        .read_address  (read_address),
        .read_data     (x_read)
    );

    pdcr_hist_ram u_hist_y (
        .clk           (clk),
        .write_enable  (y_write_valid),
        .write_address (write_address),
        .write_data    (y_word),
        .read_enable   (y_write_valid),
        .read_address  (read_address),
        .read_data     (y_read)
    );

    // running window sums
    pdcr_window_sum #(
        .TEST_PHASES (TEST_PHASES)
    ) u_window (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .restart     (cr_start_q),
        .in_valid    (write_valid),
        .in_first    (first),
        .in_subtract (subtract),
        .in_complete (complete),
        .x_new       (x_distances),
        .y_new       (y_distances),
        .x_old       (x_read[14 +: DISTANCE_FIELD]),
        .y_old       (y_read[14 +: DISTANCE_FIELD]),
        .out_valid   (wsum_valid),
        .out_sums    (wsum_data)
    );

    // decided phases wait for their symbol
    reg output_pending;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_pending <= 1'b0;
        end else begin
            output_pending <= write_valid && output_symbol;
        end
    end

    wire phase_empty;
    wire [PHASE_BITS-1:0] phase_head;

    pdcr_phase_fifo #(
        .WIDTH        (PHASE_BITS),
        .ADDRESS_BITS (5)
    ) u_phase_fifo (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .clear     (cr_start_q),
        .push      (phase_valid_q && phase_accept),
        .push_data (phase_q),
        .pop       (output_pending),
        .empty     (phase_empty),
        .head      (phase_head)
    );

    // derotator and symbol output register
    pdcr_derotator #(
        .TEST_PHASES (TEST_PHASES),
        .COSINE      (COSINE),
        .SINE        (SINE)
    ) u_derotator (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .restart   (cr_start_q),
        .in_valid  (output_pending && !phase_empty),
        .phase     (phase_head),
        .x_value   (x_read[13:0]),
        .y_value   (y_read[13:0]),
        .out_valid (sym_valid),
        .out_data  (sym_data)
    );

endmodule
