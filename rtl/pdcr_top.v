module pdcr_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         samp_valid,
    input  wire [223:0] samp_data,
    output wire         sym_valid,
    output wire [111:0] sym_data,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // must match the default of pdcr_slice
    localparam TEST_PHASES = 12;
    localparam INDEX_BITS  = $clog2(TEST_PHASES);
    localparam PHASE_BITS  = INDEX_BITS + 2;
    localparam WSUM_BITS   = TEST_PHASES * (50 / TEST_PHASES + 7);

    // core reset
    wire core_sync_rst_n;
    reg  core_rst_n;
    reg  [3:0] slice_rst_n;

    pdcr_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_sync_rst_n)
    );

    always @(posedge clk) begin
        core_rst_n  <= core_sync_rst_n;
        slice_rst_n <= {4{core_sync_rst_n}};
    end

    // register port reset
    wire port_sync_rst_n;
    reg  port_rst_n;

    pdcr_reset_sync u_port_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (port_sync_rst_n)
    );

    always @(posedge reg_clk) begin
        port_rst_n <= port_sync_rst_n;
    end

    // port registers
    wire         samp_valid_q;
    wire [223:0] samp_q;
    wire [3:0]   slice_sym_valid;
    wire [111:0] slice_sym_data;
    wire         req_q;
    wire         we_q;
    wire [5:0]   addr_q;
    wire [17:0]  wdata_q;
    wire         port_ack;
    wire [31:0]  port_rdata;

    pdcr_io u_io (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (port_rst_n),
        .samp_valid      (samp_valid),
        .samp_data       (samp_data),
        .samp_valid_q    (samp_valid_q),
        .samp_q          (samp_q),
        .slice_sym_valid (slice_sym_valid),
        .slice_sym_data  (slice_sym_data),
        .sym_valid       (sym_valid),
        .sym_data        (sym_data),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata[17:0]),
        .req_q           (req_q),
        .we_q            (we_q),
        .addr_q          (addr_q),
        .wdata_q         (wdata_q),
        .ack             (port_ack),
        .rdata           (port_rdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata)
    );

    // control
    wire [17:0] tap_rdata;
    wire        acq_done;
    wire        stokes_seeding;
    wire        stokes_done;
    wire        stokes_fallback;
    wire [PHASE_BITS-1:0] phase_last;
    wire        phase_seen;
    wire        state_acq;
    wire        state_trk;
    wire        phase_enable;
    wire        freeze;
    wire [3:0]  step_acq;
    wire [3:0]  step_trk;
    wire [15:0] acq_len;
    wire [15:0] trace_min;
    wire [7:0]  gap_min;
    wire [5:0]  cfg_window;
    wire        cr_start;
    wire        acq_entry;
    wire        stokes_start;
    wire        seed_load;
    wire        tap_wr;
    wire [3:0]  tap_addr;
    wire [17:0] tap_wdata;

    wire [3:0] phase_fine     = phase_last[INDEX_BITS-1:0];
    wire [1:0] phase_quadrant = phase_last[INDEX_BITS+1:INDEX_BITS];

    pdcr_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .reg_clk         (reg_clk),
        .reg_rst_n       (port_rst_n),
        .req             (req_q),
        .we              (we_q),
        .addr            (addr_q),
        .wdata           (wdata_q),
        .ack             (port_ack),
        .rdata           (port_rdata),
        .tap_rdata       (tap_rdata),
        .acq_done        (acq_done),
        .stokes_seeding  (stokes_seeding),
        .stokes_done     (stokes_done),
        .stokes_fallback (stokes_fallback),
        .phase_fine      (phase_fine),
        .phase_quadrant  (phase_quadrant),
        .phase_seen      (phase_seen),
        .state_acq       (state_acq),
        .state_trk       (state_trk),
        .phase_enable    (phase_enable),
        .freeze          (freeze),
        .step_acq        (step_acq),
        .step_trk        (step_trk),
        .acq_len         (acq_len),
        .trace_min       (trace_min),
        .gap_min         (gap_min),
        .cfg_window      (cfg_window),
        .cr_start        (cr_start),
        .acq_entry       (acq_entry),
        .stokes_start    (stokes_start),
        .seed_load       (seed_load),
        .tap_wr          (tap_wr),
        .tap_addr        (tap_addr),
        .tap_wdata       (tap_wdata)
    );

    // the slices take the start one cycle after the phase combiner
    reg slice_cr_start;

    always @(posedge clk) begin
        slice_cr_start <= cr_start;
    end

    // seed engine
    wire [17:0] seed_cos;
    wire [17:0] seed_xy_i;
    wire [17:0] seed_xy_q;
    wire        stokes_capturing;

    pdcr_stokes_seed u_stokes (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (stokes_start),
        .cap_valid (samp_valid_q),
        .cap_x     (samp_q[13:0]),
        .cap_y     (samp_q[27:14]),
        .trace_min (trace_min),
        .gap_min   (gap_min),
        .capturing (stokes_capturing),
        .seeding   (stokes_seeding),
        .done      (stokes_done),
        .fallback  (stokes_fallback),
        .seed_cos  (seed_cos),
        .seed_xy_i (seed_xy_i),
        .seed_xy_q (seed_xy_q)
    );

    // tap engine
    wire [159:0] tap_data;
    wire         eq_valid;
    wire [27:0]  eq_data;

    pdcr_tap_engine u_taps (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .samp_valid_q (samp_valid_q),
        .samp_q       (samp_q[111:56]),
        .eq_valid     (eq_valid),
        .eq_data      (eq_data),
        .state_acq    (state_acq),
        .state_trk    (state_trk),
        .freeze       (freeze),
        .step_acq     (step_acq),
        .step_trk     (step_trk),
        .acq_len      (acq_len),
        .acq_entry    (acq_entry),
        .seed_load    (seed_load),
        .seed_cos     (seed_cos),
        .seed_xy_i    (seed_xy_i),
        .seed_xy_q    (seed_xy_q),
        .tap_wr       (tap_wr),
        .tap_addr     (tap_addr),
        .tap_wdata    (tap_wdata),
        .tap_data     (tap_data),
        .tap_rdata    (tap_rdata),
        .acq_done     (acq_done)
    );

    // phase combiner
    wire [3:0]             wsum_valid;
    wire [4*WSUM_BITS-1:0] wsum_data;
    wire                   phase_valid;
    wire [PHASE_BITS-1:0]  phase_data;

    pdcr_phase_combiner #(
        .TEST_PHASES (TEST_PHASES)
    ) u_phase (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .wsum_valid  (wsum_valid),
        .wsum_data   (wsum_data),
        .cr_start    (cr_start),
        .enable      (phase_enable),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .phase_last  (phase_last),
        .phase_seen  (phase_seen)
    );

    // slices; only slice 1 feeds the tap engine
    wire [3:0]   slice_eq_valid;
    wire [111:0] slice_eq_data;

    assign eq_valid = slice_eq_valid[1];
    assign eq_data  = slice_eq_data[55:28];

    pdcr_slice u_slice0 (
        .clk         (clk),
        .rst_n       (slice_rst_n[0]),
        .samp_valid  (samp_valid_q),
        .samp_data   (samp_q[55:0]),
        .tap_data    (tap_data),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .cr_start    (slice_cr_start),
        .cfg_window  (cfg_window),
        .wsum_valid  (wsum_valid[0]),
        .wsum_data   (wsum_data[0 +: WSUM_BITS]),
        .eq_valid    (slice_eq_valid[0]),
        .eq_data     (slice_eq_data[27:0]),
        .sym_valid   (slice_sym_valid[0]),
        .sym_data    (slice_sym_data[27:0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[2:0]),
        .scan_out    (scan_out[2:0])
    );

    pdcr_slice u_slice1 (
        .clk         (clk),
        .rst_n       (slice_rst_n[1]),
        .samp_valid  (samp_valid_q),
        .samp_data   (samp_q[111:56]),
        .tap_data    (tap_data),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .cr_start    (slice_cr_start),
        .cfg_window  (cfg_window),
        .wsum_valid  (wsum_valid[1]),
        .wsum_data   (wsum_data[WSUM_BITS +: WSUM_BITS]),
        .eq_valid    (slice_eq_valid[1]),
        .eq_data     (slice_eq_data[55:28]),
        .sym_valid   (slice_sym_valid[1]),
        .sym_data    (slice_sym_data[55:28]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:3]),
        .scan_out    (scan_out[5:3])
    );

    pdcr_slice u_slice2 (
        .clk         (clk),
        .rst_n       (slice_rst_n[2]),
        .samp_valid  (samp_valid_q),
        .samp_data   (samp_q[167:112]),
        .tap_data    (tap_data),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .cr_start    (slice_cr_start),
        .cfg_window  (cfg_window),
        .wsum_valid  (wsum_valid[2]),
        .wsum_data   (wsum_data[2*WSUM_BITS +: WSUM_BITS]),
        .eq_valid    (slice_eq_valid[2]),
        .eq_data     (slice_eq_data[83:56]),
        .sym_valid   (slice_sym_valid[2]),
        .sym_data    (slice_sym_data[83:56]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[8:6]),
        .scan_out    (scan_out[8:6])
    );

    pdcr_slice u_slice3 (
        .clk         (clk),
        .rst_n       (slice_rst_n[3]),
        .samp_valid  (samp_valid_q),
        .samp_data   (samp_q[223:168]),
        .tap_data    (tap_data),
        .phase_valid (phase_valid),
        .phase_data  (phase_data),
        .cr_start    (slice_cr_start),
        .cfg_window  (cfg_window),
        .wsum_valid  (wsum_valid[3]),
        .wsum_data   (wsum_data[3*WSUM_BITS +: WSUM_BITS]),
        .eq_valid    (slice_eq_valid[3]),
        .eq_data     (slice_eq_data[111:84]),
        .sym_valid   (slice_sym_valid[3]),
        .sym_data    (slice_sym_data[111:84]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:9]),
        .scan_out    (scan_out[11:9])
    );

    // top chains are stitched after synthesis
    assign scan_out[15:12] = 4'd0;

endmodule
