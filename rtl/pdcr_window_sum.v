module pdcr_window_sum #(
    parameter TEST_PHASES = 12,
    parameter DISTANCE_BITS = 50 / TEST_PHASES
) (
    input  wire                                     clk,
    input  wire                                     rst_n,
    input  wire                                     scan_en,
    input  wire                                     restart,
    input  wire                                     in_valid,
    input  wire                                     in_first,
    input  wire                                     in_subtract,
    input  wire                                     in_complete,
    input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     x_new,
    input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     y_new,
    input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     x_old,
    input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     y_old,
    output reg                                      out_valid,
    output wire [TEST_PHASES*(DISTANCE_BITS+7)-1:0] out_sums
);

    localparam SUM_BITS = DISTANCE_BITS + 7;

    reg update_valid;
    reg update_first;
    reg update_subtract;
    reg update_complete;
    reg sum_valid;

    // flags of the symbol read back from the history
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_first <= 1'b0;
            update_subtract <= 1'b0;
            update_complete <= 1'b0;
        end else begin
            update_valid <= in_valid;
            update_first <= in_valid && in_first;
            update_subtract <= in_valid && in_subtract;
            update_complete <= in_valid && in_complete;
        end
    end

    // sums of the old windows still in flight are not passed on after a restart
    always @(posedge clk) begin
        if (!rst_n || restart) begin
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            sum_valid <= update_complete;
            out_valid <= sum_valid;
        end
    end

    wire update_clk;
    wire sum_clk;
    wire out_clk;

    pdcr_clock_gate u_update_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (update_clk)
    );

    pdcr_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (update_valid),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    pdcr_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (sum_valid),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    genvar p;
    generate
        for (p = 0; p < TEST_PHASES; p = p + 1) begin : g_phase
            // new term, both polarizations
            reg [DISTANCE_BITS:0] added;

            always @(posedge update_clk) begin
                added <= x_new[DISTANCE_BITS*p +: DISTANCE_BITS] + y_new[DISTANCE_BITS*p +: DISTANCE_BITS];
            end

            // S = S + new - old in one cycle; old arrives from the history read port
            wire [DISTANCE_BITS:0] old_pair = x_old[DISTANCE_BITS*p +: DISTANCE_BITS] + y_old[DISTANCE_BITS*p +: DISTANCE_BITS];
            wire [DISTANCE_BITS:0] removed = update_subtract ? old_pair : {(DISTANCE_BITS+1){1'b0}};
            reg [SUM_BITS-1:0] sum;
            wire [SUM_BITS-1:0] base = update_first ? {SUM_BITS{1'b0}} : sum;

            always @(posedge sum_clk) begin
                sum <= base + {{6{1'b0}}, added} - {{6{1'b0}}, removed};
            end

            reg [SUM_BITS-1:0] out_sum;

            always @(posedge out_clk) begin
                out_sum <= sum;
            end

            assign out_sums[SUM_BITS*p +: SUM_BITS] = out_sum;
        end
    endgenerate

endmodule
