`timescale 1ps/1ps

module pdcr_regs_tb;

    integer clk_ps;
    integer capture_cycles;
    integer phase_ps;
    integer seed;
    integer rounds;

    reg clk       = 1'b0;
    reg reg_clk   = 1'b0;
    reg rst_n     = 1'b1;
    reg reg_rst_n = 1'b1;

    // clocks
    initial begin
        if (!$value$plusargs("clk_ps=%d", clk_ps))
            clk_ps = 889;
        if (!$value$plusargs("phase_ps=%d", phase_ps))
            phase_ps = 1234;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 40;
        // about 50 port cycles of capture, as many of seed and 250 of acquisition
        capture_cycles = 500000 / clk_ps;
    end

    initial begin
        #1;
        forever begin
            #(clk_ps / 2) clk = 1'b1;
            #(clk_ps - clk_ps / 2) clk = 1'b0;
        end
    end

    initial begin
        #(phase_ps + 1);
        forever #5000 reg_clk = !reg_clk;
    end

    // resets and port registers as in the top
    wire core_sync_rst_n;
    wire port_sync_rst_n;
    reg  core_rst_n;
    reg  port_rst_n;

    pdcr_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_sync_rst_n)
    );

    pdcr_reset_sync u_port_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (port_sync_rst_n)
    );

    always @(posedge clk)
        core_rst_n <= core_sync_rst_n;

    always @(posedge reg_clk)
        port_rst_n <= port_sync_rst_n;

    reg         reg_req   = 1'b0;
    reg         reg_we    = 1'b0;
    reg  [5:0]  reg_addr  = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        req_q;
    wire        we_q;
    wire [5:0]  addr_q;
    wire [17:0] wdata_q;
    wire        port_ack;
    wire [31:0] port_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    pdcr_io u_io (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (port_rst_n),
        .samp_valid      (1'b0),
        .samp_data       (224'd0),
        .samp_valid_q    (),
        .samp_q          (),
        .slice_sym_valid (4'd0),
        .slice_sym_data  (112'd0),
        .sym_valid       (),
        .sym_data        (),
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
    /* verilator lint_on PINCONNECTEMPTY */

    wire [17:0] tap_rdata;
    reg         acq_done = 1'b0;
    reg         stokes_seeding = 1'b0;
    reg         stokes_done = 1'b0;
    reg         stokes_fallback = 1'b0;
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

    pdcr_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (1'b0),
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
        .phase_fine      (4'd9),
        .phase_quadrant  (2'd3),
        .phase_seen      (1'b1),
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

    // checks: each has its own tally
    localparam CHECKS = 10;
    integer passed [0:CHECKS-1];
    integer failed [0:CHECKS-1];
    integer i;

    initial begin
        for (i = 0; i < CHECKS; i = i + 1) begin
            passed[i] = 0;
            failed[i] = 0;
        end
    end

    function [8*24-1:0] check_name(input integer id);
        case (id)
            0: check_name = "defaults";
            1: check_name = "write_read";
            2: check_name = "latency";
            3: check_name = "protocol";
            4: check_name = "state_machine";
            5: check_name = "core_reset";
            6: check_name = "port_reset";
            7: check_name = "short_pulse_no_replay";
            8: check_name = "first_cycle_after_reset";
            default: check_name = "outputs";
        endcase
    endfunction

    task automatic check(input integer id, input condition, input [8*64-1:0] message);
        begin
            if (condition) begin
                passed[id] = passed[id] + 1;
            end else begin
                failed[id] = failed[id] + 1;
                $display("ERROR %0t %0s: %0s", $time, check_name(id), message);
            end
        end
    endtask

    localparam DEFAULTS = 0;
    localparam WRITE_READ = 1;
    localparam LATENCY = 2;
    localparam PROTOCOL = 3;
    localparam STATE_MACHINE = 4;
    localparam CORE_RESET = 5;
    localparam PORT_RESET = 6;
    localparam SHORT_PULSE = 7;
    localparam FIRST_CYCLE = 8;
    localparam OUTPUTS = 9;

    // tap accumulators, seed engine and acquisition count of the core
    reg [17:0] taps [0:15];
    integer tap_writes = 0;
    integer seed_loads = 0;
    integer cr_starts = 0;
    integer stokes_starts = 0;
    integer acq_entries = 0;

    assign tap_rdata = taps[tap_addr];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            for (i = 0; i < 16; i = i + 1)
                taps[i] <= 18'd0;
        end else if (seed_load) begin
            for (i = 0; i < 16; i = i + 1)
                taps[i] <= 18'd0;
            taps[0]  <= 18'd50000;
            taps[12] <= 18'd50000;
        end else if (tap_wr) begin
            taps[tap_addr] <= tap_wdata;
        end
        if (tap_wr)
            tap_writes = tap_writes + 1;
        if (seed_load)
            seed_loads = seed_loads + 1;
        if (cr_start)
            cr_starts = cr_starts + 1;
        if (stokes_start)
            stokes_starts = stokes_starts + 1;
        if (acq_entry)
            acq_entries = acq_entries + 1;
    end

    integer stokes_count = 0;
    reg     stokes_busy = 1'b0;
    reg     fallback_next = 1'b0;

    always @(posedge clk) begin
        stokes_done <= 1'b0;
        if (!core_rst_n) begin
            stokes_busy    <= 1'b0;
            stokes_seeding <= 1'b0;
            stokes_count   <= 0;
        end else if (stokes_start) begin
            stokes_busy    <= 1'b1;
            stokes_seeding <= 1'b0;
            stokes_count   <= 0;
        end else if (stokes_busy) begin
            stokes_count <= stokes_count + 1;
            if (stokes_count == capture_cycles)
                stokes_seeding <= 1'b1;
            if (stokes_count == 2 * capture_cycles) begin
                stokes_seeding  <= 1'b0;
                stokes_busy     <= 1'b0;
                stokes_done     <= 1'b1;
                stokes_fallback <= fallback_next;
            end
        end
    end

    integer acq_count = 0;
    reg     acq_busy = 1'b0;

    always @(posedge clk) begin
        acq_done <= 1'b0;
        if (!core_rst_n) begin
            acq_busy <= 1'b0;
        end else if (acq_entry) begin
            acq_busy  <= acq_len != 16'd0;
            acq_done  <= acq_len == 16'd0;
            acq_count <= 0;
        end else if (acq_busy) begin
            acq_count <= acq_count + 1;
            if (acq_count == 5 * capture_cycles) begin
                acq_busy <= 1'b0;
                acq_done <= 1'b1;
            end
        end
    end

    // port monitor
    reg     ack_prev = 1'b0;
    integer acks_in_request = 0;
    integer core_low_edges = 0;
    integer port_low_edges = 0;
    integer last_latency = 0;
    integer worst_latency = 0;
    integer worst_latency_after_reset = 0;
    integer worst_ack_in_core_reset = 0;

    integer port_quiet_edges = 0;

    always @(negedge reg_rst_n)
        port_quiet_edges = 0;

    always @(posedge reg_clk) begin
        core_low_edges = rst_n ? 0 : core_low_edges + 1;
        port_low_edges = reg_rst_n ? 0 : port_low_edges + 1;
        port_quiet_edges = reg_rst_n ? port_quiet_edges + 1 : 0;
        // an access that the core completed just before its reset may
        // still be acknowledged while the reset crosses to the port
        if (reg_ack && !ack_prev) begin
            acks_in_request = acks_in_request + 1;
            if (core_low_edges > worst_ack_in_core_reset)
                worst_ack_in_core_reset = core_low_edges;
            check(CORE_RESET, core_low_edges <= 5 + 3 * (clk_ps / 5000), "acknowledge while the core is in reset");
            if (port_quiet_edges > 3) begin
                check(PROTOCOL, reg_req, "acknowledge without a request");
                check(PROTOCOL, acks_in_request == 1, "second acknowledge for one request");
            end
        end
        if (!reg_ack)
            check(PROTOCOL, reg_rdata == 32'd0, "read data not 0 without acknowledge");
        if (port_low_edges >= 3)
            check(PORT_RESET, !reg_ack, "acknowledge held through the port reset");
        if (port_rst_n && core_rst_n)
            check(OUTPUTS, ^{reg_ack, reg_rdata, cr_start, acq_entry, stokes_start, seed_load, tap_wr,
                             state_acq, state_trk, phase_enable, freeze, cfg_window} !== 1'bx,
                  "unknown control output after reset");
        ack_prev <= reg_ack;
    end

    // master
    task automatic raise_request(input we, input [5:0] addr, input [31:0] wdata);
        begin
            @(posedge reg_clk);
            #1;
            reg_we          = we;
            reg_addr        = addr;
            reg_wdata       = wdata;
            reg_req         = 1'b1;
            acks_in_request = 0;
        end
    endtask

    task automatic wait_ack(input integer limit, output acked, output [31:0] rdata);
        integer cycles;
        begin
            cycles = 0;
            acked  = 1'b0;
            rdata  = 32'd0;
            while (!acked && cycles < limit) begin
                @(posedge reg_clk);
                cycles = cycles + 1;
                if (reg_ack) begin
                    acked = 1'b1;
                    rdata = reg_rdata;
                end
            end
            last_latency = cycles;
        end
    endtask

    task automatic drop_request;
        integer cycles;
        begin
            #1;
            reg_req = 1'b0;
            cycles  = 0;
            while (reg_ack && cycles < 20) begin
                @(posedge reg_clk);
                cycles = cycles + 1;
            end
            check(PROTOCOL, !reg_ack, "acknowledge not lowered after the request");
        end
    endtask

    task automatic transfer(input we, input [5:0] addr, input [31:0] wdata, output [31:0] rdata);
        reg acked;
        begin
            raise_request(we, addr, wdata);
            wait_ack(200, acked, rdata);
            check(PROTOCOL, acked, "no acknowledge");
            if (clk_ps <= 2000) begin
                check(LATENCY, last_latency <= 12, "acknowledge later than 12 cycles");
                if (last_latency > worst_latency)
                    worst_latency = last_latency;
            end
            drop_request;
        end
    endtask

    task automatic write(input [5:0] addr, input [31:0] wdata);
        reg [31:0] rdata;
        begin
            transfer(1'b1, addr, wdata, rdata);
            check(WRITE_READ, rdata == 32'd0, "read data not 0 for a write");
        end
    endtask

    task automatic read(input [5:0] addr, output [31:0] rdata);
        begin
            transfer(1'b0, addr, 32'd0, rdata);
        end
    endtask

    task automatic expect_read(input integer id, input [5:0] addr, input [31:0] value);
        reg [31:0] rdata;
        begin
            read(addr, rdata);
            check(id, rdata == value, "read value differs");
            if (rdata != value)
                $display("       address 0x%02h read 0x%08h, expected 0x%08h", addr, rdata, value);
        end
    endtask

    task automatic idle(input integer cycles);
        begin
            repeat (cycles) @(posedge reg_clk);
        end
    endtask

    task automatic core_reset(input integer width_ps);
        begin
            rst_n = 1'b0;
            #(width_ps);
            rst_n = 1'b1;
        end
    endtask

    task automatic port_reset(input integer width_ps);
        begin
            reg_rst_n = 1'b0;
            #(width_ps);
            reg_rst_n = 1'b1;
        end
    endtask

    // the reset follows the launch before the core can take the request
    task automatic wait_launch;
        integer cycles;
        begin
            cycles = 0;
            while (!u_regs.u_port.request && cycles < 40) begin
                @(posedge reg_clk);
                #1;
                cycles = cycles + 1;
            end
            #99;
        end
    endtask

    reg [31:0] random_state;

    task automatic random_below(input integer limit, output integer value);
        begin
            random_state = random_state * 32'd1664525 + 32'd1013904223;
            value = random_state[30:0] % limit;
        end
    endtask

    // tests
    reg [31:0] value;
    reg [31:0] rdata;
    reg        acked;
    integer    count;
    integer    starts;
    integer    round;
    integer    delay;
    integer    width;
    integer    total_failed;
    integer    total_passed;

    initial begin : tests
        random_state = seed;
        #1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #(20 * 10000);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        idle(10);

        // defaults
        expect_read(DEFAULTS, 6'h00, 32'd0);
        expect_read(DEFAULTS, 6'h01, 32'd32);
        expect_read(DEFAULTS, 6'h02, 32'h88);
        expect_read(DEFAULTS, 6'h03, 32'd2048);
        expect_read(DEFAULTS, 6'h04, 32'd32);
        expect_read(DEFAULTS, 6'h05, 32'd72);
        expect_read(DEFAULTS, 6'h08, 32'd0);
        expect_read(DEFAULTS, 6'h09, 32'h139);
        expect_read(DEFAULTS, 6'h06, 32'd0);
        expect_read(DEFAULTS, 6'h0f, 32'd0);
        expect_read(DEFAULTS, 6'h3f, 32'd0);
        for (i = 0; i < 16; i = i + 1)
            expect_read(DEFAULTS, 6'h10 + i, 32'd0);

        // writes and reads
        write(6'h01, 32'd40);
        expect_read(WRITE_READ, 6'h01, 32'd40);
        write(6'h01, 32'd43);
        write(6'h01, 32'd22);
        write(6'h01, 32'd62);
        expect_read(WRITE_READ, 6'h01, 32'd40);
        write(6'h01, 32'd60);
        expect_read(WRITE_READ, 6'h01, 32'd60);
        write(6'h01, 32'hffff_ff18);
        expect_read(WRITE_READ, 6'h01, 32'd24);
        write(6'h02, 32'hffff_ff5a);
        expect_read(WRITE_READ, 6'h02, 32'h5a);
        write(6'h03, 32'h1234_5678);
        expect_read(WRITE_READ, 6'h03, 32'h5678);
        write(6'h04, 32'hffff_abcd);
        expect_read(WRITE_READ, 6'h04, 32'habcd);
        write(6'h05, 32'hffff_ff7e);
        expect_read(WRITE_READ, 6'h05, 32'h7e);
        write(6'h00, 32'hffff_fef0);
        expect_read(WRITE_READ, 6'h00, 32'd0);
        write(6'h00, 32'h0000_010c);
        expect_read(WRITE_READ, 6'h00, 32'h0c);
        write(6'h00, 32'h0000_0000);
        write(6'h07, 32'hffff_ffff);
        expect_read(WRITE_READ, 6'h07, 32'd0);
        write(6'h08, 32'hffff_ffff);
        expect_read(WRITE_READ, 6'h08, 32'd0);
        count = tap_writes;
        write(6'h13, 32'h0002_0001);
        write(6'h14, 32'h0001_ffff);
        write(6'h1f, 32'h0000_1234);
        check(WRITE_READ, tap_writes == count + 3, "tap writes not executed exactly once");
        expect_read(WRITE_READ, 6'h13, 32'hfffe_0001);
        expect_read(WRITE_READ, 6'h14, 32'h0001_ffff);
        expect_read(WRITE_READ, 6'h1f, 32'h0000_1234);
        expect_read(WRITE_READ, 6'h12, 32'd0);
        check(WRITE_READ, tap_writes == count + 3, "a read wrote a tap");

        // state machine
        write(6'h01, 32'd36);
        write(6'h03, 32'd100);
        starts = cr_starts;
        write(6'h00, 32'h2);
        check(STATE_MACHINE, cr_starts == starts, "restart accepted in idle");
        fallback_next = 1'b1;
        write(6'h00, 32'h1);
        check(STATE_MACHINE, stokes_starts == 1 && cr_starts == starts + 1, "start did not begin a capture");
        expect_read(STATE_MACHINE, 6'h08, 32'd1);
        check(STATE_MACHINE, !phase_enable && !state_acq && !state_trk, "state levels in capture");
        idle(55);
        expect_read(STATE_MACHINE, 6'h08, 32'd2);
        idle(60);
        expect_read(STATE_MACHINE, 6'h08, 32'h13);
        check(STATE_MACHINE, seed_loads == 1 && acq_entries == 1 && cr_starts == starts + 2, "seed did not enter acquisition");
        check(STATE_MACHINE, cfg_window == 6'd36 && state_acq && phase_enable, "acquisition outputs");
        expect_read(STATE_MACHINE, 6'h10, 32'd50000);
        write(6'h01, 32'd50);
        check(STATE_MACHINE, cfg_window == 6'd36, "window changed without a start");
        idle(300);
        expect_read(STATE_MACHINE, 6'h08, 32'h14);
        check(STATE_MACHINE, state_trk && phase_enable && !state_acq, "tracking outputs");
        write(6'h00, 32'h2);
        check(STATE_MACHINE, cr_starts == starts + 3 && cfg_window == 6'd50, "restart in tracking");
        expect_read(STATE_MACHINE, 6'h08, 32'h14);
        write(6'h03, 32'd0);
        write(6'h00, 32'h9);
        check(STATE_MACHINE, cr_starts == starts + 4 && acq_entries == 2 && stokes_starts == 1, "start with kept taps");
        idle(5);
        expect_read(STATE_MACHINE, 6'h08, 32'h14);
        expect_read(STATE_MACHINE, 6'h10, 32'd50000);
        write(6'h00, 32'h4);
        check(STATE_MACHINE, freeze, "freeze");
        write(6'h00, 32'h0);
        check(STATE_MACHINE, !freeze, "freeze cleared");

        // core reset after the request reached the core: acknowledged once, no effect, read 0
        write(6'h01, 32'd40);
        count = tap_writes;
        raise_request(1'b1, 6'h11, 32'd77);
        wait_launch;
        fork
            core_reset(300000);
            wait_ack(300, acked, rdata);
        join
        check(CORE_RESET, acked && rdata == 32'd0, "open write not acknowledged once with read data 0");
        drop_request;
        check(CORE_RESET, tap_writes == count, "write executed after the core reset");
        expect_read(CORE_RESET, 6'h11, 32'd0);
        expect_read(CORE_RESET, 6'h01, 32'd32);
        raise_request(1'b0, 6'h09, 32'd0);
        wait_launch;
        fork
            core_reset(200000);
            wait_ack(300, acked, rdata);
        join
        check(CORE_RESET, acked && rdata == 32'd0, "open read did not return 0");
        drop_request;

        // request raised while the core is in reset: executed after it
        rst_n = 1'b0;
        idle(5);
        raise_request(1'b1, 6'h01, 32'd44);
        wait_ack(30, acked, rdata);
        check(CORE_RESET, !acked, "acknowledge while the core is in reset");
        rst_n = 1'b1;
        wait_ack(100, acked, rdata);
        check(CORE_RESET, acked, "request raised in reset not acknowledged");
        drop_request;
        expect_read(CORE_RESET, 6'h01, 32'd44);

        // core resets at random points of traffic
        for (round = 0; round < rounds; round = round + 1) begin
            count = tap_writes;
            random_below(16000, delay);
            delay = delay * 10;
            random_below(round % 4 == 0 ? clk_ps : 300000, width);
            width = width + 1;
            random_below(262144, value);
            raise_request(1'b1, 6'h10 + round % 16, value);
            fork
                begin
                    #(delay);
                    core_reset(width);
                end
                begin
                    wait_ack(400, acked, rdata);
                    check(CORE_RESET, acked && rdata == 32'd0, "write open at a core reset not acknowledged");
                    drop_request;
                end
            join
            idle(20);
            check(CORE_RESET, tap_writes <= count + 1, "write executed twice across a core reset");
            read(6'h10 + round % 16, rdata);
            check(CORE_RESET, rdata == 32'd0 || tap_writes == count + 1 && rdata == {{14{value[17]}}, value[17:0]},
                  "tap value after a core reset");
        end

        // port reset alone: core registers stand, open request dropped, nothing executed twice
        write(6'h01, 32'd48);
        port_reset(100000);
        idle(10);
        expect_read(PORT_RESET, 6'h01, 32'd48);
        count = tap_writes;
        raise_request(1'b1, 6'h12, 32'd5);
        #2;
        fork
            port_reset(100000);
            begin
                #10;
                reg_req = 1'b0;
            end
        join
        idle(40);
        check(PORT_RESET, tap_writes == count, "request dropped at the port reset was executed");
        expect_read(PORT_RESET, 6'h12, 32'd0);
        for (round = 0; round < rounds; round = round + 1) begin
            count = tap_writes;
            random_below(14000, delay);
            delay = delay * 10;
            random_below(round % 4 == 0 ? 10000 : 200000, width);
            width = width + 1;
            random_below(262144, value);
            raise_request(1'b1, 6'h10 + round % 16, value);
            #(delay);
            reg_rst_n = 1'b0;
            #10;
            reg_req = 1'b0;
            #(width);
            reg_rst_n = 1'b1;
            idle(40);
            check(PORT_RESET, tap_writes <= count + 1, "write executed twice across a port reset");
            read(6'h10 + round % 16, rdata);
            check(PORT_RESET, tap_writes == count && rdata != value || tap_writes == count + 1 && rdata == {{14{value[17]}}, value[17:0]},
                  "tap value after a port reset");
            idle(40);
            check(PORT_RESET, tap_writes <= count + 1, "write executed without a request");
        end

        // one-cycle reset pulses after an odd number of transfers
        for (round = 0; round < 8; round = round + 1) begin
            write(6'h01, 32'd52);
            count  = tap_writes;
            starts = cr_starts;
            write(6'h15, round);
            write(6'h03, 32'd0);
            write(6'h00, 32'h9);
            check(SHORT_PULSE, cr_starts == starts + 1 && tap_writes == count + 1, "transfers before the pulse");
            idle(3 + round);
            #(round * 1111);
            if (round % 2 == 0) begin
                core_reset(round < 4 ? clk_ps : 200);
                idle(50);
                check(SHORT_PULSE, tap_writes == count + 1 && cr_starts == starts + 1, "transfer replayed after a core reset pulse");
                expect_read(SHORT_PULSE, 6'h01, 32'd32);
                expect_read(SHORT_PULSE, 6'h08, 32'd0);
            end else begin
                port_reset(round < 4 ? 10000 : 300);
                idle(50);
                check(SHORT_PULSE, tap_writes == count + 1 && cr_starts == starts + 1, "transfer replayed after a port reset pulse");
                expect_read(SHORT_PULSE, 6'h01, 32'd52);
                expect_read(SHORT_PULSE, 6'h08, 32'd4);
            end
            check(SHORT_PULSE, tap_writes == count + 1 && cr_starts == starts + 1, "transfer replayed by the reads");
        end

        // request in the first cycle after each reset ends
        for (round = 0; round < 8; round = round + 1) begin
            @(posedge reg_clk);
            random_below(9000, delay);
            #(1 + delay);
            if (round % 2 == 0)
                rst_n = 1'b0;
            else
                reg_rst_n = 1'b0;
            idle(10);
            random_below(9000, delay);
            #(1 + delay);
            rst_n     = 1'b1;
            reg_rst_n = 1'b1;
            count = tap_writes;
            raise_request(1'b1, 6'h16, 32'd1000 + round);
            wait_ack(200, acked, rdata);
            check(FIRST_CYCLE, acked && rdata == 32'd0, "request after the reset not acknowledged");
            if (clk_ps <= 2000) begin
                check(FIRST_CYCLE, last_latency <= 12, "acknowledge later than 12 cycles after a reset");
                if (last_latency > worst_latency_after_reset)
                    worst_latency_after_reset = last_latency;
            end
            drop_request;
            check(FIRST_CYCLE, tap_writes == count + 1, "request after the reset not executed once");
            expect_read(FIRST_CYCLE, 6'h16, 32'd1000 + round);
        end

        // back-to-back traffic
        for (round = 0; round < rounds; round = round + 1) begin
            random_below(262144, value);
            write(6'h10 + round % 16, value);
            expect_read(WRITE_READ, 6'h10 + round % 16, {{14{value[17]}}, value[17:0]});
        end

        total_passed = 0;
        total_failed = 0;
        for (i = 0; i < CHECKS; i = i + 1) begin
            $display("check %0s: %0d passed, %0d failed", check_name(i), passed[i], failed[i]);
            total_passed = total_passed + passed[i];
            total_failed = total_failed + failed[i];
            if (passed[i] == 0 && (i != LATENCY || clk_ps <= 2000)) begin
                $display("ERROR check %0s never ran", check_name(i));
                total_failed = total_failed + 1;
            end
        end
        if (clk_ps <= 2000) begin
            $display("FIGURE reg_ack_latency %0d", worst_latency);
            $display("FIGURE reg_ack_latency_after_reset %0d", worst_latency_after_reset);
        end
        $display("FIGURE reg_ack_edges_into_core_reset %0d", worst_ack_in_core_reset);
        $display("%0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1, "register port bench failed");
        $finish;
    end

    // watchdog
    initial begin
        #(400_000_000);
        $fatal(1, "watchdog expired");
    end

endmodule
