module pdcr_stokes_seed (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        cap_valid,
    input  wire [13:0] cap_x,
    input  wire [13:0] cap_y,
    input  wire [15:0] trace_min,
    input  wire [7:0]  gap_min,
    output wire        capturing,
    output wire        seeding,
    output wire        done,
    output wire        fallback,
    output wire [17:0] seed_cos,
    output wire [17:0] seed_xy_i,
    output wire [17:0] seed_xy_q
);

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_CAPTURE = 2'd1;
    localparam STATE_SEED    = 2'd2;

    // the loop runs two samples past the block to issue the products of the last two
    localparam LAST_SAMPLE = 11'd1025;

    reg [1:0] state;

    // the engine's clock runs only in reset, capture and seed
    wire gclk;
    wire clock_enable;

    assign clock_enable = !rst_n || start || state != STATE_IDLE;

    pdcr_clock_gate u_gate (
        .clk     (clk),
        .enable  (clock_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // capture count and the stats loop: sample, and third of the sample's three cycles
    reg  [9:0]  capture_count;
    reg  [10:0] sample;
    reg  [1:0]  third;
    reg         stats_active;
    wire        capture_last;
    wire        stats_last;
    wire        finished;

    assign capture_last = state == STATE_CAPTURE && cap_valid && capture_count == 10'd1023;
    assign stats_last = stats_active && sample == LAST_SAMPLE && third == 2'd2;

    always @(posedge gclk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else if (start) begin
            state <= STATE_CAPTURE;
        end else if (capture_last) begin
            state <= STATE_SEED;
        end else if (finished) begin
            state <= STATE_IDLE;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || start) begin
            capture_count <= 10'd0;
        end else if (state == STATE_CAPTURE && cap_valid) begin
            capture_count <= capture_count + 10'd1;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || start) begin
            stats_active <= 1'b0;
        end else if (capture_last) begin
            stats_active <= 1'b1;
        end else if (stats_last) begin
            stats_active <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || start || capture_last) begin
            sample <= 11'd0;
            third <= 2'd0;
        end else if (stats_active) begin
            if (third == 2'd2) begin
                third <= 2'd0;
                sample <= sample + 11'd1;
            end else begin
                third <= third + 2'd1;
            end
        end
    end

    // thresholds as they were at the start
    reg [15:0] trace_threshold;
    reg [7:0]  gap_threshold;

    always @(posedge gclk) begin
        if (start) begin
            trace_threshold <= trace_min;
            gap_threshold <= gap_min;
        end
    end

    // capture words: the fourth sample goes straight from the input register to the macro
    reg  [41:0] word_x;
    reg  [41:0] word_y;
    wire        capture_sample;
    wire        capture_write;
    wire        stats_read;
    wire        ram_enable;
    wire [7:0]  ram_address;
    wire [63:0] ram_x_read;
    wire [63:0] ram_y_read;

    assign capture_sample = state == STATE_CAPTURE && cap_valid;

    // each slot is written through a constant select, because a flattened netlist turns a variable
    // part-select write into a select that starts below bit 0, which two-state simulation reads as zero
    always @(posedge gclk) begin
        if (capture_sample && capture_count[1:0] == 2'd0) begin
            word_x[13:0] <= cap_x;
            word_y[13:0] <= cap_y;
        end
        if (capture_sample && capture_count[1:0] == 2'd1) begin
            word_x[27:14] <= cap_x;
            word_y[27:14] <= cap_y;
        end
        if (capture_sample && capture_count[1:0] == 2'd2) begin
            word_x[41:28] <= cap_x;
            word_y[41:28] <= cap_y;
        end
    end

    assign capture_write = capture_sample && capture_count[1:0] == 2'd3;
    assign stats_read = stats_active && third == 2'd0 && sample[1:0] == 2'd0 && !sample[10];
    assign ram_enable = capture_write || stats_read;
    assign ram_address = capture_write ? capture_count[9:2] : sample[9:2];

    pdcr_cap_ram u_cap_x (
        .clk        (gclk),
        .enable     (ram_enable),
        .write      (capture_write),
        .address    (ram_address),
        .write_data ({8'd0, cap_x, word_x}),
        .read_data  (ram_x_read)
    );

    pdcr_cap_ram u_cap_y (
        .clk        (gclk),
        .enable     (ram_enable),
        .write      (capture_write),
        .address    (ram_address),
        .write_data ({8'd0, cap_y, word_y}),
        .read_data  (ram_y_read)
    );

    // stokes vectors of the samples read, one cycle behind the loop; the macros hold their read word
    // until the next read, so one read serves the four samples of a word over twelve cycles
    reg       vector_valid;
    reg       vector_first;
    reg [1:0] vector_slot;
    reg [1:0] vector_third;

    always @(posedge gclk) begin
        if (!rst_n || start) begin
            vector_valid <= 1'b0;
        end else begin
            vector_valid <= stats_active && !sample[10];
        end
    end

    always @(posedge gclk) begin
        vector_first <= sample == 11'd0;
        vector_slot <= sample[1:0];
        vector_third <= third;
    end

    wire signed [11:0] stokes_1;
    wire signed [11:0] stokes_2;
    wire signed [11:0] stokes_3;
    wire signed [21:0] sum_1;
    wire signed [21:0] sum_2;
    wire signed [21:0] sum_3;

    pdcr_stokes_vector u_vector (
        .clk          (gclk),
        .rst_n        (rst_n),
        .sample_valid (vector_valid),
        .sample_first (vector_first),
        .sample_slot  (vector_slot),
        .sample_third (vector_third),
        .word_x       (ram_x_read[55:0]),
        .word_y       (ram_y_read[55:0]),
        .stokes_1     (stokes_1),
        .stokes_2     (stokes_2),
        .stokes_3     (stokes_3),
        .sum_1        (sum_1),
        .sum_2        (sum_2),
        .sum_3        (sum_3)
    );

    // the solver starts after the last covariance products
    reg launch;

    always @(posedge gclk) begin
        if (!rst_n || start) begin
            launch <= 1'b0;
        end else begin
            launch <= stats_last;
        end
    end

    // covariance products of sample n are issued while the loop reads sample n + 2
    pdcr_power_iteration u_solve (
        .clk        (gclk),
        .rst_n      (rst_n),
        .abort      (start),
        .stat_valid (stats_active && sample >= 11'd2),
        .stat_third (third),
        .stat_first (sample == 11'd2),
        .launch     (launch),
        .stokes_1   (stokes_1),
        .stokes_2   (stokes_2),
        .stokes_3   (stokes_3),
        .sum_1      (sum_1),
        .sum_2      (sum_2),
        .sum_3      (sum_3),
        .trace_min  (trace_threshold),
        .gap_min    (gap_threshold),
        .finished   (finished),
        .fallback   (fallback),
        .seed_cos   (seed_cos),
        .seed_xy_i  (seed_xy_i),
        .seed_xy_q  (seed_xy_q)
    );

    assign capturing = state == STATE_CAPTURE;
    assign seeding = state == STATE_SEED;
    assign done = finished;

endmodule
