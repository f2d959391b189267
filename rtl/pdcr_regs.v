module pdcr_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        req,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [17:0] wdata,
    output wire        ack,
    output wire [31:0] rdata,
    input  wire [17:0] tap_rdata,
    input  wire        acq_done,
    input  wire        stokes_seeding,
    input  wire        stokes_done,
    input  wire        stokes_fallback,
    input  wire [3:0]  phase_fine,
    input  wire [1:0]  phase_quadrant,
    input  wire        phase_seen,
    output wire        state_acq,
    output wire        state_trk,
    output wire        phase_enable,
    output wire        freeze,
    output wire [3:0]  step_acq,
    output wire [3:0]  step_trk,
    output wire [15:0] acq_len,
    output wire [15:0] trace_min,
    output wire [7:0]  gap_min,
    output wire [5:0]  cfg_window,
    output wire        cr_start,
    output wire        acq_entry,
    output wire        stokes_start,
    output wire        seed_load,
    output wire        tap_wr,
    output wire [3:0]  tap_addr,
    output wire [17:0] tap_wdata
);

    wire        request;
    wire        request_we;
    wire [5:0]  request_addr;
    wire [17:0] request_wdata;
    wire        port_clear;
    wire        port_clear_ack;
    wire        core_ack;
    wire [17:0] core_rdata;
    wire        core_clear;
    wire        core_clear_ack;
    wire        cmd_valid;
    wire        cmd_we;
    wire [5:0]  cmd_addr;
    wire [17:0] cmd_wdata;
    wire [17:0] read_data;
    wire [17:0] port_rdata;

    // reg_clk half
    pdcr_regs_port u_port (
        .reg_clk        (reg_clk),
        .rst_n          (reg_rst_n),
        .req            (req),
        .we             (we),
        .addr           (addr),
        .wdata          (wdata),
        .ack            (ack),
        .rdata          (port_rdata),
        .request        (request),
        .request_we     (request_we),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_clear     (core_clear),
        .core_clear_ack (core_clear_ack),
        .port_clear     (port_clear),
        .port_clear_ack (port_clear_ack)
    );

    // clk half
    pdcr_regs_link u_link (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .request        (request),
        .request_we     (request_we),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .port_clear     (port_clear),
        .port_clear_ack (port_clear_ack),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_clear     (core_clear),
        .core_clear_ack (core_clear_ack),
        .cmd_valid      (cmd_valid),
        .cmd_we         (cmd_we),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .read_data      (read_data)
    );

    // tap values are the only signed ones, other fields stop below bit 17
    assign rdata = {{14{port_rdata[17]}}, port_rdata};

    pdcr_control u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cmd_valid       (cmd_valid),
        .cmd_we          (cmd_we),
        .cmd_addr        (cmd_addr),
        .cmd_wdata       (cmd_wdata),
        .read_data       (read_data),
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

endmodule
