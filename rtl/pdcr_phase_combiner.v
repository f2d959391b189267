module pdcr_phase_combiner #(
    parameter TEST_PHASES = 12
) (
    input  wire                                              clk,
    input  wire                                              rst_n,
    input  wire                                              scan_en,
    input  wire [3:0]                                        wsum_valid,
    input  wire [4 * TEST_PHASES * (50 / TEST_PHASES + 7) - 1:0] wsum_data,
    input  wire                                              cr_start,
    input  wire                                              enable,
    output wire                                              phase_valid,
    output wire [$clog2(TEST_PHASES) + 1:0]                  phase_data,
    output wire [$clog2(TEST_PHASES) + 1:0]                  phase_last,
    output wire                                              phase_seen
);

    localparam P = TEST_PHASES;
    localparam D = 50 / P;
    localparam IW = $clog2(P);
    localparam SLICE_WIDTH = D + 7;
    localparam PAIR_WIDTH = D + 8;
    localparam TOTAL_WIDTH = D + 9;
    localparam GROUPS = (P + 3) / 4;

    // sums of the old windows can reach the pins until four cycles after cr_start, and the slices
    // hold wsum_valid low for at least 24 cycles after it, so the pins are ignored for 15 cycles
    localparam BLANK_CYCLES = 15;

    wire kill;
    reg  [3:0] blank_count;

    assign kill = cr_start || !enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            blank_count <= 4'd0;
        end else if (cr_start) begin
            blank_count <= BLANK_CYCLES[3:0];
        end else if (blank_count != 4'd0) begin
            blank_count <= blank_count - 4'd1;
        end
    end

    // stage valid flags
    wire arrive;
    reg  valid_input;
    reg  valid_pair;
    reg  valid_total;
    reg  valid_group;
    reg  valid_choice;

    assign arrive = (wsum_valid == 4'b1111) && (blank_count == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_input <= 1'b0;
            valid_pair <= 1'b0;
            valid_total <= 1'b0;
            valid_group <= 1'b0;
            valid_choice <= 1'b0;
        end else begin
            valid_input <= arrive && !kill;
            valid_pair <= valid_input && !kill;
            valid_total <= valid_pair && !kill;
            valid_group <= valid_total && !kill;
            valid_choice <= valid_group && !kill;
        end
    end

    // clock gates
    wire input_clk;
    wire search_clk;

    pdcr_clock_gate u_gate_input (
        .clk(clk),
        .enable(arrive),
        .scan_en(scan_en),
        .gclk(input_clk)
    );

    pdcr_clock_gate u_gate_search (
        .clk(clk),
        .enable(valid_input || valid_pair || valid_total || valid_group),
        .scan_en(scan_en),
        .gclk(search_clk)
    );

    // input register
    reg [4 * P * SLICE_WIDTH - 1:0] slice_sum;

    always @(posedge input_clk) begin
        slice_sum <= wsum_data;
    end

    // four-slice sums in two stages
    reg [P * PAIR_WIDTH - 1:0]  pair_low;
    reg [P * PAIR_WIDTH - 1:0]  pair_high;
    reg [P * TOTAL_WIDTH - 1:0] total;

    genvar phase;
    generate
        for (phase = 0; phase < P; phase = phase + 1) begin : g_phase
            wire [SLICE_WIDTH - 1:0] sum0;
            wire [SLICE_WIDTH - 1:0] sum1;
            wire [SLICE_WIDTH - 1:0] sum2;
            wire [SLICE_WIDTH - 1:0] sum3;

            assign sum0 = slice_sum[(0 * P + phase) * SLICE_WIDTH +: SLICE_WIDTH];
            assign sum1 = slice_sum[(1 * P + phase) * SLICE_WIDTH +: SLICE_WIDTH];
            assign sum2 = slice_sum[(2 * P + phase) * SLICE_WIDTH +: SLICE_WIDTH];
            assign sum3 = slice_sum[(3 * P + phase) * SLICE_WIDTH +: SLICE_WIDTH];

            always @(posedge search_clk) begin
                pair_low[phase * PAIR_WIDTH +: PAIR_WIDTH] <= {1'b0, sum0} + {1'b0, sum1};
                pair_high[phase * PAIR_WIDTH +: PAIR_WIDTH] <= {1'b0, sum2} + {1'b0, sum3};
                total[phase * TOTAL_WIDTH +: TOTAL_WIDTH] <= {1'b0, pair_low[phase * PAIR_WIDTH +: PAIR_WIDTH]} + {1'b0, pair_high[phase * PAIR_WIDTH +: PAIR_WIDTH]};
            end
        end
    endgenerate

    // smallest in groups of four, then of the groups, the lower index winning a tie
    reg [GROUPS * TOTAL_WIDTH - 1:0] group_total;
    reg [GROUPS * IW - 1:0]          group_index;
    reg [IW - 1:0]                   choice;

    wire [4 * GROUPS * TOTAL_WIDTH - 1:0] padded_total;

    // absent phases are padded with the largest value, which no real total reaches
    assign padded_total = {{(4 * GROUPS - P) * TOTAL_WIDTH{1'b1}}, total};

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [TOTAL_WIDTH - 1:0] candidate0;
            wire [TOTAL_WIDTH - 1:0] candidate1;
            wire [TOTAL_WIDTH - 1:0] candidate2;
            wire [TOTAL_WIDTH - 1:0] candidate3;
            wire                     take1;
            wire                     take3;
            wire [TOTAL_WIDTH - 1:0] low_total;
            wire [TOTAL_WIDTH - 1:0] high_total;
            wire                     take_high;

            localparam [IW - 1:0] INDEX0 = 4 * group;
            localparam [IW - 1:0] INDEX1 = 4 * group + 1;
            localparam [IW - 1:0] INDEX2 = 4 * group + 2;
            localparam [IW - 1:0] INDEX3 = 4 * group + 3;

            assign candidate0 = padded_total[(4 * group + 0) * TOTAL_WIDTH +: TOTAL_WIDTH];
            assign candidate1 = padded_total[(4 * group + 1) * TOTAL_WIDTH +: TOTAL_WIDTH];
            assign candidate2 = padded_total[(4 * group + 2) * TOTAL_WIDTH +: TOTAL_WIDTH];
            assign candidate3 = padded_total[(4 * group + 3) * TOTAL_WIDTH +: TOTAL_WIDTH];
            assign take1 = candidate1 < candidate0;
            assign take3 = candidate3 < candidate2;
            assign low_total = take1 ? candidate1 : candidate0;
            assign high_total = take3 ? candidate3 : candidate2;
            assign take_high = high_total < low_total;

            always @(posedge search_clk) begin
                group_total[group * TOTAL_WIDTH +: TOTAL_WIDTH] <= take_high ? high_total : low_total;
                group_index[group * IW +: IW] <= take_high ? (take3 ? INDEX3 : INDEX2) : (take1 ? INDEX1 : INDEX0);
            end
        end
    endgenerate

    wire [4 * TOTAL_WIDTH - 1:0] padded_group_total;
    wire [4 * IW - 1:0]          padded_group_index;
    wire                         take_group1;
    wire                         take_group3;
    wire [TOTAL_WIDTH - 1:0]     low_group_total;
    wire [TOTAL_WIDTH - 1:0]     high_group_total;
    wire [IW - 1:0]              low_group_index;
    wire [IW - 1:0]              high_group_index;

    assign padded_group_total = {{(4 - GROUPS) * TOTAL_WIDTH{1'b1}}, group_total};
    assign padded_group_index = {{(4 - GROUPS) * IW{1'b0}}, group_index};
    assign take_group1 = padded_group_total[TOTAL_WIDTH +: TOTAL_WIDTH] < padded_group_total[0 +: TOTAL_WIDTH];
    assign take_group3 = padded_group_total[3 * TOTAL_WIDTH +: TOTAL_WIDTH] < padded_group_total[2 * TOTAL_WIDTH +: TOTAL_WIDTH];
    assign low_group_total = take_group1 ? padded_group_total[TOTAL_WIDTH +: TOTAL_WIDTH] : padded_group_total[0 +: TOTAL_WIDTH];
    assign high_group_total = take_group3 ? padded_group_total[3 * TOTAL_WIDTH +: TOTAL_WIDTH] : padded_group_total[2 * TOTAL_WIDTH +: TOTAL_WIDTH];
    assign low_group_index = take_group1 ? padded_group_index[IW +: IW] : padded_group_index[0 +: IW];
    assign high_group_index = take_group3 ? padded_group_index[3 * IW +: IW] : padded_group_index[2 * IW +: IW];

    always @(posedge search_clk) begin
        choice <= (high_group_total < low_group_total) ? high_group_index : low_group_index;
    end

    pdcr_phase_unwrap #(
        .TEST_PHASES(TEST_PHASES)
    ) u_unwrap (
        .clk(clk),
        .rst_n(rst_n),
        .start(cr_start),
        .choice_valid(valid_choice && !kill),
        .choice(choice),
        .phase_valid(phase_valid),
        .phase_data(phase_data),
        .phase_last(phase_last),
        .phase_seen(phase_seen)
    );

endmodule
