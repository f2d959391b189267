module pdcr_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cmd_valid,
    input  wire        cmd_we,
    input  wire [5:0]  cmd_addr,
    input  wire [17:0] cmd_wdata,
    output reg  [17:0] read_data,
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
    output reg         freeze,
    output reg  [3:0]  step_acq,
    output reg  [3:0]  step_trk,
    output reg  [15:0] acq_len,
    output reg  [15:0] trace_min,
    output reg  [7:0]  gap_min,
    output wire [5:0]  cfg_window,
    output reg         cr_start,
    output reg         acq_entry,
    output reg         stokes_start,
    output wire        seed_load,
    output wire        tap_wr,
    output wire [3:0]  tap_addr,
    output wire [17:0] tap_wdata
);

    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] CAPTURE     = 3'd1;
    localparam [2:0] SEED        = 3'd2;
    localparam [2:0] ACQUISITION = 3'd3;
    localparam [2:0] TRACKING    = 3'd4;

    localparam [15:0] TRACE_MIN_RESET = 16'd32;
    localparam [7:0]  GAP_MIN_RESET   = 8'd72;

    reg  [2:0] state;
    reg        keep_taps;
    reg  [4:0] window_half;
    reg  [4:0] start_half;
    reg        fallback;

    // register writes
    wire write      = cmd_valid && cmd_we;
    wire write_ctrl = write && cmd_addr == 6'h00;
    wire write_tap  = write && cmd_addr[5:4] == 2'b01;

    wire [5:0] window_value = cmd_wdata[5:0];
    wire       window_ok    = !window_value[0] && window_value >= 6'd24 && window_value <= 6'd60;

    wire bank_clk;

    pdcr_clock_gate u_gate_bank (
        .clk     (clk),
        .enable  (write || !rst_n),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    always @(posedge bank_clk) begin
        if (!rst_n) begin
            freeze    <= 1'b0;
            keep_taps <= 1'b0;
            window_half <= 5'd16;
            step_acq  <= 4'd8;
            step_trk  <= 4'd8;
            acq_len   <= 16'd2048;
            trace_min <= TRACE_MIN_RESET;
            gap_min   <= GAP_MIN_RESET;
        end else begin
            case (cmd_addr)
                6'h00: begin
                    freeze    <= cmd_wdata[2];
                    keep_taps <= cmd_wdata[3];
                end
                6'h01: begin
                    if (window_ok)
                        window_half <= window_value[5:1];
                end
                6'h02: begin
                    step_acq <= cmd_wdata[3:0];
                    step_trk <= cmd_wdata[7:4];
                end
                6'h03: acq_len   <= cmd_wdata[15:0];
                6'h04: trace_min <= cmd_wdata[15:0];
                6'h05: gap_min   <= cmd_wdata[7:0];
                default: ;
            endcase
        end
    end

    // control events see the values written in the same cycle
    wire       keep_next   = write_ctrl ? cmd_wdata[3] : keep_taps;
    wire [4:0] window_next = (write && cmd_addr == 6'h01 && window_ok) ? window_value[5:1] : window_half;

    wire active    = state == ACQUISITION || state == TRACKING;
    wire start     = write_ctrl && cmd_wdata[0];
    wire restart   = write_ctrl && cmd_wdata[1] && active;
    wire seed_done = stokes_done && (state == CAPTURE || state == SEED) && !start;
    wire acq_end   = acq_done && state == ACQUISITION;

    // state machine
    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            cr_start     <= 1'b0;
            acq_entry    <= 1'b0;
            stokes_start <= 1'b0;
            fallback     <= 1'b0;
            start_half   <= 5'd16;
        end else begin
            cr_start     <= start || seed_done || restart;
            acq_entry    <= (start && keep_next) || seed_done;
            stokes_start <= start && !keep_next;

            if (start)
                state <= keep_next ? ACQUISITION : CAPTURE;
            else if (seed_done)
                state <= ACQUISITION;
            else if (acq_end)
                state <= TRACKING;
            else if (state == CAPTURE && stokes_seeding)
                state <= SEED;

            if (seed_done)
                fallback <= stokes_fallback;

            if (start || seed_done || restart)
                start_half <= window_next;
        end
    end

    // windows are even, so bit 0 is not stored
    assign cfg_window = {start_half, 1'b0};

    assign state_acq = state == ACQUISITION;
    assign state_trk = state == TRACKING;
    assign phase_enable = active;

    // tap access; a seed load in the same cycle overwrites every tap
    assign seed_load = seed_done;
    assign tap_wr    = write_tap && !seed_done;
    assign tap_addr  = cmd_addr[3:0];
    assign tap_wdata = cmd_wdata[17:0];

    // read data
    always @(*) begin
        read_data = 18'd0;
        case (cmd_addr)
            6'h00: read_data[3:2] = {keep_taps, freeze};
            6'h01: read_data[5:1] = window_half;
            6'h02: read_data[7:0] = {step_trk, step_acq};
            6'h03: read_data[15:0] = acq_len;
            6'h04: read_data[15:0] = trace_min;
            6'h05: read_data[7:0] = gap_min;
            6'h08: begin
                read_data[2:0] = state;
                read_data[4]   = fallback;
            end
            6'h09: begin
                read_data[3:0] = phase_fine;
                read_data[5:4] = phase_quadrant;
                read_data[8]   = phase_seen;
            end
            default: begin
                if (cmd_addr[5:4] == 2'b01)
                    read_data = tap_rdata;
            end
        endcase
    end

endmodule
