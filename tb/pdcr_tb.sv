module pdcr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_MAX = 32768;
  localparam int OUT_MAX = 32768;
  localparam int CAPTURE_CYCLES = 1024;
  localparam int ACK_CYCLES = 12;
  localparam int READY_CYCLES = 64;
  localparam int RESET_GRACE_CYCLES = 2;
  localparam int CORE_RESET_ACK_EDGES = 5;
  localparam int PORT_RESET_ACK_EDGES = 2;
  localparam int SEED_CYCLES = 3582;
  localparam int MAX_REPORTS = 20;
  localparam string SEED_CASE = "seed_jones_30";

  // register map
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [5:0] STEP = 6'h02;
  localparam logic [5:0] ACQ_LEN = 6'h03;
  localparam logic [5:0] TRACE_MIN = 6'h04;
  localparam logic [5:0] GAP_MIN = 6'h05;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] PHASE = 6'h09;
  localparam logic [5:0] TAP_BASE = 6'h10;

  localparam logic [31:0] START_BIT = 32'h1;
  localparam logic [31:0] RESTART_BIT = 32'h2;
  localparam logic [31:0] FREEZE_BIT = 32'h4;
  localparam logic [31:0] KEEP_BIT = 32'h8;
  localparam logic [31:0] PRE_BIT = 32'h100;

  localparam int IDLE = 0;
  localparam int CAPTURE = 1;
  localparam int SEED = 2;
  localparam int ACQUISITION = 3;
  localparam int TRACKING = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic samp_valid = 1'b0;
  logic [223:0] samp_data = '0;
  wire sym_valid;
  wire [111:0] sym_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b1;
  logic [5:0] reg_addr = CTRL;
  logic [31:0] reg_wdata = START_BIT;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  pdcr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .samp_valid(samp_valid),
    .samp_data(samp_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.8888;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk phase is kept off the clk grid on purpose
  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // reporting
  int errors = 0;
  string test_name = "";
  string case_name = "";
  string run_name = "";

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (errors == MAX_REPORTS)
      $display("further errors are counted but not printed");
  endtask

  task automatic check(input string what, input logic [127:0] expected, input logic [127:0] actual);
    if (actual !== expected)
      fail($sformatf("%s: expected %0h, got %0h", what, expected, actual));
  endtask

  bit finished = 1'b0;

  // the calling process is parked after $finish, since a simulator may run on to the end of the step
  task automatic finish_run;
    if (finished)
      forever #1000.0;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, run_name);
      $display("BENCH FAIL");
    end
    $finish;
    forever #1000.0;
  endtask

  task automatic abort_run(input string what);
    fail(what);
    finish_run();
  endtask

  // watchdog
  real deadline_ns = 200000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns)
        abort_run($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    end
  end

  // resets
  bit out_enable = 1'b0;
  bit restart_pending = 1'b0;
  int xfer_count = 0;
  bit sym_judge = 1'b0;
  bit reg_judge = 1'b0;
  int sym_grace_until = 0;
  int core_reset_reg_cycles = 0;
  int port_reset_reg_cycles = 0;
  bit master_reset = 1'b0;

  always @(posedge reg_clk) begin
    core_reset_reg_cycles = rst_n ? 0 : core_reset_reg_cycles + 1;
    port_reset_reg_cycles = reg_rst_n ? 0 : port_reset_reg_cycles + 1;
  end

  task automatic assert_core_reset;
    rst_n = 1'b0;
    out_enable = 1'b0;
    restart_pending = 1'b0;
    sym_grace_until = cycle + RESET_GRACE_CYCLES;
  endtask

  task automatic release_core_reset;
    rst_n = 1'b1;
    xfer_count = 0;
  endtask

  task automatic assert_port_reset;
    reg_rst_n = 1'b0;
    master_reset = 1'b1;
  endtask

  task automatic release_port_reset;
    reg_rst_n = 1'b1;
    master_reset = 1'b0;
    xfer_count = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // power-on reset with a real falling edge; the last release comes just before a reg_clk
  // falling edge, so the first transfer is raised in the first cycle after it
  task automatic power_on(input bit port_last);
    #1.1;
    assert_core_reset();
    assert_port_reset();
    wait_reg_cycles(6);
    sym_judge = 1'b1;
    reg_judge = 1'b1;
    if (port_last)
      release_core_reset();
    else
      release_port_reset();
    wait_reg_cycles(3);
    @(posedge reg_clk);
    #4.5;
    if (port_last)
      release_port_reset();
    else
      release_core_reset();
  endtask

  // register port master
  bit reg_busy = 1'b0;
  bit req_seen = 1'b0;
  bit ack_seen = 1'b0;
  bit acked_this_request = 1'b0;
  int max_ready_cycles = 0;
  int raise_cycle = 0;
  int ack_cycle = 0;

  task automatic reg_transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done, input int limit);
    int count;
    bit relaxed;

    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    while (master_reset)
      @(negedge reg_clk);

    relaxed = (rst_n !== 1'b1) || (reg_rst_n !== 1'b1);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    acked_this_request = 1'b0;
    reg_req = 1'b1;
    raise_cycle = cycle;
    done = 1'b0;
    rdata = '0;
    count = 0;

    while (!done && !master_reset && count < limit) begin
      @(negedge reg_clk);
      count++;
      if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
        relaxed = 1'b1;
      if (!master_reset && reg_ack === 1'b1)
        done = 1'b1;
    end

    if (done) begin
      rdata = reg_rdata;
      ack_cycle = cycle;
      xfer_count++;
      if (we && rdata !== 32'h0)
        fail($sformatf("reg_rdata is %0h for a write to address %0h", rdata, addr));
      if (relaxed) begin
        if (count > max_ready_cycles)
          max_ready_cycles = count;
      end else if (count > ACK_CYCLES) begin
        fail($sformatf("reg_ack for address %0h came %0d reg_clk cycles after reg_req, at most %0d allowed",
                       addr, count, ACK_CYCLES));
      end
    end else if (!master_reset) begin
      reg_req = 1'b0;
      reg_busy = 1'b0;
      abort_run($sformatf("no reg_ack within %0d reg_clk cycles for %s of address %0h",
                          limit, we ? "write" : "read", addr));
    end

    // idle bus holds a START write to expose any transfer run without a request
    reg_req = 1'b0;
    reg_we = 1'b1;
    reg_addr = CTRL;
    reg_wdata = START_BIT;

    if (done) begin
      count = 0;
      while (reg_ack !== 1'b0 && !master_reset && count < limit) begin
        @(negedge reg_clk);
        count++;
      end
      if (reg_ack !== 1'b0 && !master_reset)
        abort_run($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", limit));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, addr, data, unused, done, READY_CYCLES);
    if (!done)
      fail($sformatf("write of %0h to address %0h dropped", data, addr));
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, addr, '0, data, done, READY_CYCLES);
    if (!done)
      fail($sformatf("read of address %0h dropped", addr));
  endtask

  task automatic reg_check(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    check($sformatf("%s (address %0h)", what, addr), expected, value);
  endtask

  task automatic read_status(output int state, output bit fallback);
    logic [31:0] value;
    reg_read(STATUS, value);
    state = int'(value[2:0]);
    fallback = value[4];
    if (value[31:5] !== '0 || value[3] !== 1'b0)
      fail($sformatf("STATUS reserved bits: read %0h", value));
  endtask

  task automatic wait_state(input int low, input int high, input int max_cycles, input string what);
    int state;
    bit fallback;
    int first;
    first = cycle;
    read_status(state, fallback);
    while ((state < low || state > high) && cycle - first < max_cycles)
      read_status(state, fallback);
    if (state < low || state > high)
      abort_run($sformatf("STATUS.STATE is %0d after %0d cycles waiting for %s", state, cycle - first, what));
  endtask

  task automatic make_transfer_count_odd;
    logic [31:0] value;
    if (xfer_count % 2 == 0)
      reg_read(STATUS, value);
  endtask

  // register port monitor
  int ack_rise_cycle = 0;

  always @(posedge reg_ack)
    ack_rise_cycle = cycle;

  always @(posedge reg_clk)
    req_seen = reg_req;

  always @(negedge reg_clk) begin
    if (reg_judge) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata is %0h while reg_ack is low", reg_rdata));
        if (reg_ack === 1'b1 && !ack_seen) begin
          if (!req_seen)
            fail("reg_ack rose with no request open");
          else if (acked_this_request)
            fail("reg_ack rose twice for one request");
          if (core_reset_reg_cycles >= CORE_RESET_ACK_EDGES)
            fail($sformatf("reg_ack rose %0d reg_clk edges into a core reset", core_reset_reg_cycles));
          acked_this_request = 1'b1;
        end
        if (reg_ack === 1'b1 && port_reset_reg_cycles >= PORT_RESET_ACK_EDGES)
          fail("reg_ack high while the register port is in reset");
      end
    end
    ack_seen = (reg_ack === 1'b1);
  end

  // case data
  logic [31:0] config_mem [0:35];
  logic [231:0] stim_mem [0:STIM_MAX-1];
  logic [223:0] capture_mem [0:CAPTURE_CYCLES-1];
  logic [127:0] expect_mem [0:OUT_MAX-1];
  logic [127:0] expect_pre_mem [0:OUT_MAX-1];
  logic [17:0] taps_seed_mem [0:15];
  logic [17:0] taps_end_mem [0:15];
  logic [17:0] tap_expect [0:15];
  logic [31:0] tap_value [0:15];
  int valid_index [0:STIM_MAX-1];

  string case_dir;
  int case_window;
  int case_step;
  int case_acq_len;
  bit case_keep;
  bit case_freeze;
  int case_trace_min;
  int case_gap_min;
  int stream_len;
  int expect_total;
  int expect_lines;
  int restart_line;
  int restart_window;
  int restart_candidates;
  logic [31:0] expect_phase;
  logic [31:0] expect_status;

  // stepping B: PRE_DEROT with START and the CTRL writes while symbols flow
  bit stepping_b = 1'b0;
  bit case_b = 1'b0;
  bit case_pre = 1'b0;
  bit pre_start = 1'b0;
  int pre_line [0:1] = '{0, 0};
  bit pre_value [0:1] = '{1'b0, 1'b0};

  // stepping C: stepping B with new reset values of WINDOW and ACQ_LEN
  bit stepping_c = 1'b0;
  bit case_c = 1'b0;

  function automatic logic [31:0] window_reset;
    return stepping_c ? 32'd40 : 32'd32;
  endfunction

  function automatic logic [31:0] acq_len_reset;
    return stepping_c ? 32'd4096 : 32'd2048;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path))
      abort_run($sformatf("case file %s is missing", path));
  endtask

  function automatic int count_expect_lines;
    int count;
    count = 0;
    while (count < OUT_MAX && expect_mem[count][127:112] == 16'h0)
      count++;
    return count;
  endfunction

  task automatic load_expect(input string path, output int count);
    for (int i = 0; i < OUT_MAX; i++)
      expect_mem[i] = {16'hffff, 112'h0};
    $readmemh(path, expect_mem);
    count = count_expect_lines();
  endtask

  task automatic load_expect_pre(input string path);
    int lines;
    for (int i = 0; i < OUT_MAX; i++)
      expect_pre_mem[i] = {16'hffff, 112'h0};
    $readmemh(path, expect_pre_mem);
    lines = 0;
    while (lines < OUT_MAX && expect_pre_mem[lines][127:112] == 16'h0)
      lines++;
    if (lines != expect_total)
      abort_run($sformatf("case %s: expect_pre.hex holds %0d lines, config gives %0d", case_name, lines, expect_total));
  endtask

  task automatic load_case(input string name);
    int lines;
    int base;
    case_name = name;
    case_dir = {"tests/cases/", name, "/"};
    need_file({case_dir, "config.hex"});
    need_file({case_dir, "stim.hex"});
    need_file({case_dir, "expect.hex"});
    need_file({case_dir, "taps_end.hex"});

    for (int i = 0; i < 36; i++)
      config_mem[i] = '0;
    $readmemh({case_dir, "config.hex"}, config_mem);
    case_window = int'(config_mem[0]);
    case_step = int'(config_mem[1]);
    case_acq_len = int'(config_mem[2]);
    case_keep = config_mem[3][0];
    case_freeze = config_mem[4][0];
    case_trace_min = int'(config_mem[5]);
    case_gap_min = int'(config_mem[6]);
    stream_len = int'(config_mem[7]);
    expect_total = int'(config_mem[8]);
    restart_line = int'(config_mem[9]);
    restart_window = int'(config_mem[10]);
    restart_candidates = int'(config_mem[11]);
    expect_phase = config_mem[12];
    expect_status = config_mem[13];

    if (stream_len <= 0 || stream_len > STIM_MAX - 64)
      abort_run($sformatf("case %s: %0d stream cycles, the bench holds %0d", name, stream_len, STIM_MAX - 64));
    for (int i = 0; i < STIM_MAX; i++) begin
      stim_mem[i] = {4'hf, 228'h0};
      valid_index[i] = -1;
    end
    $readmemh({case_dir, "stim.hex"}, stim_mem);
    if (stim_mem[stream_len - 1][231:228] != 4'h0 || stim_mem[stream_len][231:228] == 4'h0)
      abort_run($sformatf("case %s: stim.hex does not hold %0d lines", name, stream_len));

    load_expect({case_dir, "expect.hex"}, lines);
    expect_lines = lines;
    if (lines != expect_total)
      abort_run($sformatf("case %s: expect.hex holds %0d lines, config gives %0d", name, lines, expect_total));

    $readmemh({case_dir, "taps_end.hex"}, taps_end_mem);
    if (case_keep) begin
      for (int i = 0; i < 16; i++)
        taps_seed_mem[i] = config_mem[14 + i][17:0];
    end else begin
      need_file({case_dir, "capture.hex"});
      need_file({case_dir, "taps_seed.hex"});
      $readmemh({case_dir, "capture.hex"}, capture_mem);
      $readmemh({case_dir, "taps_seed.hex"}, taps_seed_mem);
    end

    // stepping B and C words follow the taps, or the end registers without KEEP_TAPS
    base = case_keep ? 30 : 14;
    case_c = (config_mem[base] == 32'hc);
    case_b = (config_mem[base] == 32'hb) || case_c;
    pre_start = case_b && config_mem[base + 1][0];
    for (int j = 0; j < 2; j++) begin
      pre_line[j] = case_b ? int'(config_mem[base + 2 + 2 * j]) : 0;
      pre_value[j] = case_b && config_mem[base + 3 + 2 * j][0];
    end
    case_pre = pre_start || (pre_line[0] > 0 && pre_value[0]) || (pre_line[1] > 0 && pre_value[1]);
    if (case_b) begin
      stepping_b = 1'b1;
      if (pre_line[0] == 0 && pre_line[1] > 0)
        abort_run($sformatf("case %s: second CTRL write without a first", name));
      if (pre_line[0] > 0 && (pre_line[0] >= stream_len || pre_value[0] == pre_start))
        abort_run($sformatf("case %s: first CTRL write at line %0d lies outside the stream or keeps PRE_DEROT", name, pre_line[0]));
      if (pre_line[1] > 0 && (pre_line[1] <= pre_line[0] || pre_line[1] >= stream_len || pre_value[1] == pre_value[0]))
        abort_run($sformatf("case %s: second CTRL write at line %0d lies outside the stream or keeps PRE_DEROT", name, pre_line[1]));
      if (case_pre && restart_line > 0)
        abort_run($sformatf("case %s: the bench takes no restart in a case with PRE_DEROT", name));
    end

    // a stepping C case leaves WINDOW and ACQ_LEN at reset, and a restart would write WINDOW
    if (case_c) begin
      stepping_c = 1'b1;
      if (restart_line > 0)
        abort_run($sformatf("case %s: the bench takes no restart in a stepping C case", name));
      if (case_window != window_reset() || case_acq_len != acq_len_reset())
        abort_run($sformatf("case %s: WINDOW %0d and ACQ_LEN %0d are not stepping C's reset values", name,
                            case_window, case_acq_len));
    end
    if (case_pre) begin
      need_file({case_dir, "expect_pre.hex"});
      load_expect_pre({case_dir, "expect_pre.hex"});
    end

    deadline_ns = $realtime + 100000.0 + (stream_len + 3 * CAPTURE_CYCLES + 60000) * period_ns;
    $display("case %s: W %0d, STEP %0h, ACQ_LEN %0d, KEEP_TAPS %0d, FREEZE %0d, %0d stream cycles, %0d outputs",
             name, case_window, case_step, case_acq_len, case_keep, case_freeze, stream_len, expect_total);
    if (case_b)
      $display("case %s: stepping %s, PRE_DEROT %0d at START, CTRL writes at stream lines %0d (%0d) and %0d (%0d)",
               name, case_c ? "C" : "B", pre_start, pre_line[0], pre_value[0], pre_line[1], pre_value[1]);
  endtask

  // output monitor
  int out_index = 0;
  int stream_base = -1;
  int line_now = -1;
  int symbol_base = 0;
  int window_now = 32;
  bit restart_seen = 1'b0;
  int restart_k = -1;
  int tracking_cycle = 1 << 30;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int tracked_outputs = 0;
  real first_out_ns = 0.0;
  real last_out_ns = 0.0;

  task automatic begin_restart(input int low_line);
    string path;
    int first_line;
    restart_pending = 1'b0;
    restart_seen = 1'b1;
    restart_low_cycle = cycle;
    restart_k = low_line - 3 - restart_line;
    $display("restart: sym_valid first low at stream cycle %0d, candidate k = %0d", low_line, restart_k);
    if (restart_k < 0 || restart_k >= restart_candidates) begin
      fail($sformatf("restart candidate k = %0d outside 0 to %0d", restart_k, restart_candidates - 1));
      out_enable = 1'b0;
      return;
    end
    check($sformatf("outputs of the old windows before restart candidate %0d", restart_k),
          expect_lines - restart_candidates + 1 + restart_k, out_index);
    path = $sformatf("%srestart_%0d.hex", case_dir, restart_k);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      out_enable = 1'b0;
      return;
    end
    load_expect(path, expect_total);
    out_index = 0;
    window_now = restart_window;
    first_line = low_line - 11;
    if (first_line < 0 || valid_index[first_line] < 0) begin
      fail($sformatf("first symbol of the new windows (stream cycle %0d) is not a valid input", first_line));
      out_enable = 1'b0;
      return;
    end
    symbol_base = valid_index[first_line];
  endtask

  // PRE_DEROT form of the outputs
  bit form_pre = 1'b0;
  int form_last_cycle = -1;
  int pre_next = 0;
  bit pre_issued [0:1];
  bit pre_done [0:1];
  int pre_raise [0:1];
  int pre_ack [0:1];
  int pre_last_old [0:1];
  int pre_first_new [0:1];
  logic [31:0] ctrl_now = '0;

  function automatic string form_name(input bit pre);
    return pre ? "before derotation" : "derotated";
  endfunction

  task automatic check_form(input int line);
    logic [111:0] derotated;
    logic [111:0] pre_form;
    logic [111:0] old_form;
    logic [111:0] new_form;
    int parts_derotated;
    int parts_pre;
    string mixed;

    derotated = expect_mem[out_index][111:0];
    pre_form = expect_pre_mem[out_index][111:0];
    old_form = form_pre ? pre_form : derotated;
    new_form = form_pre ? derotated : pre_form;

    if (sym_data === old_form) begin
      form_last_cycle = cycle;
    end else if (sym_data === new_form && pre_next < 2 && pre_line[pre_next] > 0 && pre_issued[pre_next]) begin
      pre_last_old[pre_next] = form_last_cycle;
      pre_first_new[pre_next] = cycle;
      $display("PRE_DEROT write %0d: first output %s is output %0d at clk cycle %0d", pre_next,
               form_name(!form_pre), out_index, cycle);
      form_pre = !form_pre;
      form_last_cycle = cycle;
      pre_next++;
    end else if (sym_data === new_form) begin
      fail($sformatf("output %0d at stream cycle %0d is %s, with no CTRL write to change the form",
                     out_index, line, form_name(!form_pre)));
    end else begin
      // name a symbol split between the forms apart from a plain mismatch
      parts_derotated = 0;
      parts_pre = 0;
      for (int part = 0; part < 8; part++) begin
        if (sym_data[14 * part +: 14] === derotated[14 * part +: 14] && derotated[14 * part +: 14] !== pre_form[14 * part +: 14])
          parts_derotated++;
        if (sym_data[14 * part +: 14] === pre_form[14 * part +: 14] && derotated[14 * part +: 14] !== pre_form[14 * part +: 14])
          parts_pre++;
      end
      mixed = (parts_derotated > 0 && parts_pre > 0) ? ", with parts in both forms" : "";
      fail($sformatf("output %0d at stream cycle %0d: expected %028h (%s), got %028h%s", out_index, line, old_form,
                     form_name(form_pre), sym_data, mixed));
    end
  endtask

  task automatic check_output;
    int line;
    int input_line;
    int symbol;
    line = (stream_base >= 0) ? cycle - stream_base : -1;

    if (sym_valid !== 1'b0 && sym_valid !== 1'b1) begin
      fail("sym_valid unknown");
      return;
    end

    if (sym_valid === 1'b0) begin
      if (sym_data !== '0)
        fail($sformatf("sym_data is %0h while sym_valid is low", sym_data));
      if (restart_pending && line >= restart_line)
        begin_restart(line);
      return;
    end

    if (!out_enable || out_index >= expect_total) begin
      fail($sformatf("unexpected output %0h (stream cycle %0d)", sym_data, line));
      return;
    end

    if (case_pre)
      check_form(line);
    else if (sym_data !== expect_mem[out_index][111:0])
      fail($sformatf("output %0d at stream cycle %0d: expected %028h, got %028h",
                     out_index, line, expect_mem[out_index][111:0], sym_data));

    // symbol j leaves 15 cycles after symbol j + W came in
    symbol = symbol_base + window_now / 2 - 1 + out_index + window_now;
    input_line = line - 15;
    if (input_line < 0 || input_line >= STIM_MAX || valid_index[input_line] != symbol)
      fail($sformatf("output %0d at stream cycle %0d: expected 15 cycles after valid input %0d, input at cycle %0d is %0d",
                     out_index, line, symbol, input_line,
                     (input_line < 0 || input_line >= STIM_MAX) ? -1 : valid_index[input_line]));

    if (cycle >= tracking_cycle) begin
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
        first_out_ns = $realtime;
      end
      last_out_cycle = cycle;
      last_out_ns = $realtime;
      tracked_outputs++;
    end
    out_index++;
  endtask

  always @(negedge clk)
    if (sym_judge && cycle >= sym_grace_until)
      check_output();

  // stream player
  bit stream_done = 1'b0;

  int restart_raise_cycle = 0;
  int restart_ack_cycle = 0;
  int restart_low_cycle = 0;

  task automatic issue_restart;
    reg_write(CTRL, RESTART_BIT | (case_keep ? KEEP_BIT : 32'h0) | (case_freeze ? FREEZE_BIT : 32'h0) | (ctrl_now & PRE_BIT));
    restart_raise_cycle = raise_cycle;
    restart_ack_cycle = ack_cycle;
  endtask

  task automatic issue_pre_write(input int index);
    logic [31:0] data;
    data = (ctrl_now & ~PRE_BIT) | (pre_value[index] ? PRE_BIT : 32'h0);
    pre_issued[index] = 1'b1;
    reg_write(CTRL, data);
    pre_raise[index] = raise_cycle;
    pre_ack[index] = ack_rise_cycle;
    pre_done[index] = 1'b1;
    ctrl_now = data;
  endtask

  task automatic play_stream;
    int count;
    count = 0;
    stream_done = 1'b0;
    for (int i = 0; i < stream_len; i++) begin
      @(negedge clk);
      if (i == 0)
        stream_base = cycle;
      samp_valid = stim_mem[i][224];
      samp_data = stim_mem[i][223:0];
      if (stim_mem[i][224]) begin
        valid_index[i] = count;
        count++;
      end
      line_now = i;
      if (restart_line > 0 && i == restart_line) begin
        restart_pending = 1'b1;
        fork
          issue_restart();
        join_none
      end
      if (pre_line[0] > 0 && i == pre_line[0])
        fork
          issue_pre_write(0);
        join_none
      if (pre_line[1] > 0 && i == pre_line[1])
        fork
          issue_pre_write(1);
        join_none
    end
    @(negedge clk);
    samp_valid = 1'b0;
    samp_data = '0;
    line_now = stream_len;
    stream_done = 1'b1;
  endtask

  task automatic wait_line(input int line);
    while (line_now < line)
      @(negedge clk);
  endtask

  // taps
  task automatic read_taps;
    for (int i = 0; i < 16; i++)
      reg_read(TAP_BASE + 6'(i), tap_value[i]);
  endtask

  task automatic compare_taps(input string what);
    read_taps();
    for (int i = 0; i < 16; i++)
      check($sformatf("%s tap %s %0d", what, (i % 2 == 0) ? "I" : "Q", i / 2),
            {{14{tap_expect[i][17]}}, tap_expect[i]}, tap_value[i]);
  endtask

  task automatic expect_identity_taps;
    for (int i = 0; i < 16; i++)
      tap_expect[i] = (i == 0 || i == 12) ? 18'd65536 : 18'd0;
  endtask

  // the seed takes a fixed time; a read that ended before it must see SEED, one raised after it must not
  int last_capture_cycle = 0;

  task automatic wait_seed;
    int state;
    bit fallback;
    int done_cycle;
    done_cycle = last_capture_cycle + SEED_CYCLES;
    state = SEED;
    while (state == SEED || state == CAPTURE) begin
      read_status(state, fallback);
      if (ack_cycle <= done_cycle - 2 && state != SEED)
        fail($sformatf("STATUS.STATE %0d read at cycle %0d, the seed runs until cycle %0d", state, ack_cycle, done_cycle));
      if (raise_cycle >= done_cycle + 2 && state < ACQUISITION)
        abort_run($sformatf("STATUS.STATE %0d read at cycle %0d, the seed ended at cycle %0d", state, raise_cycle, done_cycle));
    end
    if (state != ACQUISITION && state != TRACKING)
      fail($sformatf("STATUS.STATE %0d after the seed", state));
  endtask

  // normal start: registers, START, capture, seed
  task automatic start_case;
    logic [31:0] control;
    logic [31:0] value;
    int state;
    bit fallback;

    samp_valid = 1'b0;
    out_enable = 1'b0;
    restart_pending = 1'b0;
    restart_seen = 1'b0;
    stream_base = -1;
    line_now = -1;

    if (case_c) begin
      reg_check(WINDOW, case_window, "WINDOW left at reset before START");
      reg_write(STEP, case_step);
      reg_check(ACQ_LEN, case_acq_len, "ACQ_LEN left at reset before START");
    end else begin
      reg_write(WINDOW, case_window);
      reg_write(STEP, case_step);
      reg_write(ACQ_LEN, case_acq_len);
    end
    reg_write(TRACE_MIN, case_trace_min);
    reg_write(GAP_MIN, case_gap_min);
    if (case_keep)
      for (int i = 0; i < 16; i++)
        reg_write(TAP_BASE + 6'(i), config_mem[14 + i]);
    control = (case_keep ? KEEP_BIT : 32'h0) | (case_freeze ? FREEZE_BIT : 32'h0) | (pre_start ? PRE_BIT : 32'h0);
    reg_write(CTRL, control);
    reg_write(CTRL, control | START_BIT);

    if (case_keep) begin
      wait_state(ACQUISITION, TRACKING, 2000, "acquisition after START with KEEP_TAPS");
    end else begin
      wait_state(CAPTURE, CAPTURE, 2000, "capture after START");
      for (int i = 0; i < CAPTURE_CYCLES; i++) begin
        @(negedge clk);
        samp_valid = 1'b1;
        samp_data = capture_mem[i];
      end
      last_capture_cycle = cycle;
      @(negedge clk);
      samp_valid = 1'b0;
      samp_data = '0;
      wait_seed();
    end

    read_status(state, fallback);
    check("STATUS.SEED_FALLBACK after the start", expect_status[4], fallback);
    for (int i = 0; i < 16; i++)
      tap_expect[i] = taps_seed_mem[i];
    compare_taps(case_keep ? "kept" : "seed");
    if (!case_keep && expect_status[4]) begin
      expect_identity_taps();
      compare_taps("fallback identity");
    end
    reg_read(PHASE, value);
    check("PHASE valid bit before the first decision", 1'b0, value[8]);

    if (case_b)
      reg_check(CTRL, control, "CTRL after START");

    ctrl_now = control;
    form_pre = pre_start;
    form_last_cycle = -1;
    pre_next = 0;
    for (int j = 0; j < 2; j++) begin
      pre_issued[j] = 1'b0;
      pre_done[j] = 1'b0;
    end
    out_index = 0;
    symbol_base = 0;
    window_now = case_window;
    out_enable = 1'b1;
  endtask

  // the write executes in a cycle w after its request and no later than the rise of reg_ack; outputs from w + 7 on
  // carry the new form and every earlier one the old
  task automatic check_pre_writes;
    int low;
    int high;
    for (int j = 0; j < 2; j++) begin
      if (pre_line[j] == 0)
        continue;
      if (!pre_done[j]) begin
        fail($sformatf("CTRL write %0d at stream line %0d not acknowledged by the end of the case", j, pre_line[j]));
        continue;
      end
      if (j >= pre_next) begin
        fail($sformatf("no output %s after CTRL write %0d at stream line %0d", form_name(pre_value[j]), j, pre_line[j]));
        continue;
      end
      low = (pre_raise[j] + 1 > pre_last_old[j] - 6) ? pre_raise[j] + 1 : pre_last_old[j] - 6;
      high = (pre_ack[j] < pre_first_new[j] - 7) ? pre_ack[j] : pre_first_new[j] - 7;
      $display("PRE_DEROT write %0d: reg_req at clk cycle %0d, reg_ack at %0d, last old output at %0d, first new at %0d",
               j, pre_raise[j], pre_ack[j], pre_last_old[j], pre_first_new[j]);
      if (low > high)
        fail($sformatf("PRE_DEROT write %0d changed the form between outputs at clk cycles %0d and %0d, which no execution cycle from %0d to %0d gives",
                       j, pre_last_old[j], pre_first_new[j], pre_raise[j] + 1, pre_ack[j]));
    end
  endtask

  task automatic finish_case;
    samp_valid = 1'b0;
    wait_cycles(60);
    for (int i = 0; i < 16; i++)
      tap_expect[i] = taps_end_mem[i];
    compare_taps("end");
    reg_check(PHASE, expect_phase, "PHASE at the end");
    reg_check(STATUS, expect_status, "STATUS at the end");
    if (restart_line > 0 && !restart_seen)
      fail("sym_valid never fell after CR_RESTART");

    // the write executes between its request and its acknowledge, and f + 11 is 5 cycles after that
    if (restart_seen && (restart_low_cycle < restart_raise_cycle + 6 || restart_low_cycle > restart_ack_cycle + 5))
      fail($sformatf("sym_valid fell at clk cycle %0d for a CR_RESTART write requested at %0d and acknowledged at %0d",
                     restart_low_cycle, restart_raise_cycle, restart_ack_cycle));
    check("valid output cycles", expect_total, out_index);
    if (case_b)
      reg_check(CTRL, ctrl_now, "CTRL at the end");
    if (case_pre)
      check_pre_writes();
    $display("case %s: %0d output cycles checked", case_name, out_index);
    out_enable = 1'b0;
  endtask

  task automatic run_case;
    start_case();
    fork
      play_stream();
      if (restart_line > 0) begin
        wait_line(restart_line / 2);
        reg_write(WINDOW, restart_window);
      end
    join
    finish_case();
  endtask

  // workload: outputs are counted from the first STATUS read that shows tracking
  task automatic run_workload;
    int state;
    bit fallback;
    real rate;
    tracking_cycle = 1 << 30;
    first_out_cycle = -1;
    tracked_outputs = 0;
    start_case();
    fork
      play_stream();
      begin
        state = IDLE;
        while (state != TRACKING && !stream_done) begin
          read_status(state, fallback);
          if (state == TRACKING)
            tracking_cycle = cycle;
        end
      end
    join
    finish_case();
    if (tracked_outputs < 2) begin
      fail($sformatf("only %0d outputs in tracking", tracked_outputs));
    end else begin
      rate = 4.0 * tracked_outputs / (last_out_cycle - first_out_cycle + 1);
      $display("FIGURE symbols_per_cycle %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", first_out_ns);
      $display("FIGURE workload_end_ns %0.1f", last_out_ns);
      if (rate < 4.0)
        fail($sformatf("%0.3f symbols per cycle in tracking, 4.0 expected", rate));
    end
  endtask

  // registers
  logic [31:0] shadow [0:63];

  function automatic bit is_reserved(input int addr);
    return (addr == 6 || addr == 7 || (addr >= 8'h0a && addr <= 8'h0f) || addr >= 8'h20);
  endfunction

  function automatic logic [31:0] tap_read_value(input logic [31:0] written);
    return {{14{written[17]}}, written[17:0]};
  endfunction

  task automatic check_registers(input string what);
    for (int addr = 0; addr < 64; addr++)
      reg_check(6'(addr), shadow[addr], what);
  endtask

  task automatic set_reset_shadow;
    for (int addr = 0; addr < 64; addr++)
      shadow[addr] = 32'h0;
    shadow[WINDOW] = window_reset();
    shadow[STEP] = 32'h88;
    shadow[ACQ_LEN] = acq_len_reset();
    shadow[TRACE_MIN] = 32;
    shadow[GAP_MIN] = 72;
  endtask

  task automatic check_reset_values(input string what);
    set_reset_shadow();
    check_registers({what, ": reset value"});
  endtask

  task automatic write_shadow(input logic [5:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    case (addr)
      CTRL: shadow[addr] = data & (FREEZE_BIT | KEEP_BIT | (stepping_b ? PRE_BIT : 32'h0));
      WINDOW: if (data[0] == 1'b0 && data[5:0] >= 24 && data[5:0] <= 60) shadow[addr] = data[5:0];
      STEP: shadow[addr] = data & 32'hff;
      ACQ_LEN: shadow[addr] = data & 32'hffff;
      TRACE_MIN: shadow[addr] = data & 32'hffff;
      GAP_MIN: shadow[addr] = data & 32'hff;
      default: if (addr >= TAP_BASE && addr < TAP_BASE + 16) shadow[addr] = tap_read_value(data);
    endcase
    reg_check(addr, shadow[addr], $sformatf("read-back after writing %0h", data));
  endtask

  task automatic run_registers;
    int state;
    bit fallback;
    logic [31:0] value;
    logic [31:0] window_values [0:15];

    check_reset_values("after power-on");

    // reg_rst_n alone keeps every reset value
    assert_port_reset();
    wait_reg_cycles(5);
    @(posedge reg_clk);
    #4.0;
    release_port_reset();
    check_registers("after reg_rst_n alone");

    // read and write fields
    write_shadow(STEP, 32'hffffffff);
    write_shadow(STEP, 32'h0);
    write_shadow(STEP, 32'ha5a5a5a5);
    write_shadow(ACQ_LEN, 32'hffffffff);
    write_shadow(ACQ_LEN, 32'h0);
    write_shadow(ACQ_LEN, 32'h5a5a5a5a);
    write_shadow(TRACE_MIN, 32'hffffffff);
    write_shadow(TRACE_MIN, 32'h0);
    write_shadow(TRACE_MIN, 32'ha5a5a5a5);
    write_shadow(GAP_MIN, 32'hffffffff);
    write_shadow(GAP_MIN, 32'h0);
    write_shadow(GAP_MIN, 32'h5a5a5a5a);

    // W1 bits read 0, CR_RESTART is ignored in idle
    write_shadow(CTRL, 32'hfffffffe);
    write_shadow(CTRL, 32'hfffffef4);
    write_shadow(CTRL, 32'h00000008);
    write_shadow(CTRL, 32'h0);
    write_shadow(CTRL, RESTART_BIT);
    reg_check(STATUS, 32'h0, "STATUS after CR_RESTART in idle");

    // window values
    window_values = '{23, 25, 61, 62, 63, 0, 22, 24, 60, 26, 59, 58, 32'hffffffea, 32'hffffffe9, 32'h00000100, 40};
    foreach (window_values[i])
      write_shadow(WINDOW, window_values[i]);

    // taps
    for (int i = 0; i < 16; i++)
      write_shadow(TAP_BASE + 6'(i), 32'h0001_2345 * (i + 1) ^ (i[0] ? 32'hfff0_0000 : 32'h0));
    write_shadow(TAP_BASE, 32'h0001ffff);
    write_shadow(TAP_BASE + 6'd1, 32'h00020000);
    write_shadow(TAP_BASE + 6'd2, 32'hffffffff);
    write_shadow(TAP_BASE + 6'd3, 32'hfffc0005);

    // read-only and reserved addresses
    write_shadow(STATUS, 32'hffffffff);
    write_shadow(PHASE, 32'hffffffff);
    for (int addr = 0; addr < 64; addr++)
      if (is_reserved(addr))
        write_shadow(6'(addr), 32'hffffffff);
    check_registers("after the reserved writes");

    // START with KEEP_TAPS in the same write goes straight to acquisition
    write_shadow(ACQ_LEN, 2048);
    write_shadow(CTRL, KEEP_BIT | START_BIT);
    wait_state(ACQUISITION, ACQUISITION, 200, "acquisition after START with KEEP_TAPS");
    shadow[STATUS] = ACQUISITION;
    check_registers("in acquisition with kept taps");

    // ACQ_LEN 0 gives tracking at once
    write_shadow(ACQ_LEN, 0);
    write_shadow(CTRL, KEEP_BIT | START_BIT);
    wait_state(TRACKING, TRACKING, 200, "tracking after START with ACQ_LEN 0");

    // START from tracking without KEEP_TAPS captures; CR_RESTART is ignored there
    write_shadow(CTRL, START_BIT);
    wait_state(CAPTURE, CAPTURE, 200, "capture after START");
    write_shadow(CTRL, RESTART_BIT);
    wait_cycles(40);
    read_status(state, fallback);
    check("STATUS.STATE after CR_RESTART in capture", CAPTURE, state);
    reg_check(PHASE, 32'h0, "PHASE in capture");
  endtask

  // core reset alone
  task automatic run_core_reset;
    logic [31:0] value;
    bit done;

    // request raised in the first reg_clk cycle after rst_n ends (power_on released it last)
    set_reset_shadow();
    write_shadow(WINDOW, 48);
    check_registers("after power-on");

    // mid-traffic and mid-handshake
    load_case(case_name);
    if (restart_line > 0)
      abort_run("the core reset run needs a case without a restart");
    start_case();
    fork
      play_stream();
      begin
        wait_line(stream_len / 2);
        fork
          reg_transfer(1'b1, STEP, 32'h3a, value, done, 400);
          begin
            wait (reg_req === 1'b1);
            #2.0;
            assert_core_reset();
            wait_cycles(200);
            release_core_reset();
          end
        join
        if (!done)
          fail("write open at rst_n never acknowledged");
        reg_read(STEP, value);
        if (value !== 32'h88 && value !== 32'h3a)
          fail($sformatf("STEP after a write open at rst_n: expected 88 or 3a, got %0h", value));
        set_reset_shadow();
        shadow[STEP] = value;
        check_registers("after rst_n in mid-traffic");
      end
    join

    // read open at rst_n returns 0 or runs after the reset
    write_shadow(WINDOW, 50);
    fork
      reg_transfer(1'b0, WINDOW, '0, value, done, 400);
      begin
        wait (reg_req === 1'b1);
        #2.0;
        assert_core_reset();
        wait_cycles(100);
        release_core_reset();
      end
    join
    if (!done)
      fail("read open at rst_n never acknowledged");
    if (value !== 32'h0 && value !== window_reset())
      fail($sformatf("WINDOW read open at rst_n: expected 0 or %0h, got %0h", window_reset(), value));

    // request raised while the core is in reset runs after it
    assert_core_reset();
    wait_reg_cycles(4);
    fork
      reg_transfer(1'b1, ACQ_LEN, 32'h1234, value, done, 400);
      begin
        wait_reg_cycles(20);
        release_core_reset();
      end
    join
    if (!done)
      fail("write raised during rst_n never acknowledged");
    reg_check(ACQ_LEN, 32'h1234, "ACQ_LEN written while the core was in reset");

    // request in the first cycle after rst_n ends
    assert_core_reset();
    wait_reg_cycles(5);
    @(posedge reg_clk);
    #4.5;
    release_core_reset();
    reg_write(GAP_MIN, 32'h42);
    reg_check(GAP_MIN, 32'h42, "SEED_GAP_MIN written in the first cycle after rst_n");

    // short pulses after an odd number of transfers ending with START
    short_core_pulse(period_ns, "one-cycle rst_n pulse");
    short_core_pulse(0.3, "0.3 ns rst_n pulse");

    // full case after all that
    run_case();
  endtask

  task automatic short_core_pulse(input real width, input string what);
    int state;
    bit fallback;
    logic [31:0] value;

    reg_write(WINDOW, 48);
    make_transfer_count_odd();
    reg_read(WINDOW, value);
    reg_write(CTRL, START_BIT);
    if (xfer_count % 2 == 0)
      fail("bench: transfer count before the pulse is even");
    wait_reg_cycles(3);

    // pulse between clock edges
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    sym_grace_until = cycle + RESET_GRACE_CYCLES;
    #(width);
    release_core_reset();

    // samples keep coming; the core must stay idle and silent
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      samp_valid = 1'b1;
      samp_data = stim_mem[i][223:0];
    end
    @(negedge clk);
    samp_valid = 1'b0;
    read_status(state, fallback);
    check({what, ": STATUS.STATE"}, IDLE, state);
    reg_check(WINDOW, window_reset(), {what, ": WINDOW"});
    reg_check(CTRL, 0, {what, ": CTRL"});
  endtask

  // register port reset alone
  task automatic run_port_reset;
    logic [31:0] value;
    logic [31:0] first;
    bit done;
    int state;
    bit fallback;

    // request in the first reg_clk cycle after reg_rst_n ends (power_on released it last)
    reg_write(WINDOW, 48);
    reg_check(WINDOW, 48, "WINDOW written in the first cycle after reg_rst_n");

    load_case(case_name);
    if (restart_line > 0)
      abort_run("the port reset run needs a case without a restart");
    start_case();
    fork
      play_stream();
      begin
        // write open at reg_rst_n: it stands or is dropped, and is never repeated
        wait_line(stream_len / 3);
        fork
          reg_transfer(1'b1, WINDOW, 44, value, done, 400);
          begin
            wait (reg_req === 1'b1);
            #2.0;
            assert_port_reset();
            wait_reg_cycles(5);
            @(posedge reg_clk);
            #4.0;
            release_port_reset();
          end
        join
        reg_read(WINDOW, first);
        if (first !== case_window && first !== 44)
          fail($sformatf("WINDOW after a write open at reg_rst_n: expected %0h or 2c, got %0h", case_window, first));
        reg_check(WINDOW, first, "WINDOW read again");

        // read open later in the handshake
        fork
          reg_transfer(1'b0, STATUS, '0, value, done, 400);
          begin
            wait (reg_req === 1'b1);
            wait_reg_cycles(3);
            #1.0;
            assert_port_reset();
            wait_reg_cycles(4);
            release_port_reset();
          end
        join

        // short pulse after an odd number of transfers
        wait_line(2 * stream_len / 3);
        make_transfer_count_odd();
        wait_reg_cycles(2);
        @(posedge reg_clk);
        #1.5;
        reg_rst_n = 1'b0;
        #2.0;
        reg_rst_n = 1'b1;
        xfer_count = 0;
        read_status(state, fallback);
        if (state != ACQUISITION && state != TRACKING)
          fail($sformatf("STATUS.STATE %0d after a short reg_rst_n pulse in mid-traffic", state));
        reg_check(STEP, case_step, "STEP kept through reg_rst_n");
        reg_check(ACQ_LEN, case_acq_len, "ACQ_LEN kept through reg_rst_n");
      end
    join
    finish_case();

    // short reg_rst_n pulse in capture after START must not start the capture again
    if (!case_keep) begin
      reg_write(CTRL, 32'h0);
      reg_write(CTRL, START_BIT);
      make_transfer_count_odd();
      wait_state(CAPTURE, CAPTURE, 2000, "capture after START");
      // thresholds that would force a fallback apply from the next START only
      reg_write(TRACE_MIN, 32'hffff);
      reg_write(GAP_MIN, 32'hff);
      make_transfer_count_odd();
      for (int i = 0; i < CAPTURE_CYCLES; i++) begin
        @(negedge clk);
        samp_valid = 1'b1;
        samp_data = capture_mem[i];
        if (i == CAPTURE_CYCLES / 2)
          fork
            begin
              reg_rst_n = 1'b0;
              #1.0;
              reg_rst_n = 1'b1;
              xfer_count = 0;
            end
          join_none
      end
      last_capture_cycle = cycle;

      // samples during the seed are ignored; they stop well before it ends
      for (int i = 0; i < SEED_CYCLES - 200; i++) begin
        @(negedge clk);
        samp_valid = 1'b1;
        samp_data = stim_mem[i % stream_len][223:0];
      end
      @(negedge clk);
      samp_valid = 1'b0;
      wait_seed();
      reg_check(STATUS, ACQUISITION, "STATUS after thresholds written during capture");
      for (int i = 0; i < 16; i++)
        tap_expect[i] = taps_seed_mem[i];
      compare_taps("seed after a reg_rst_n pulse");
    end
  endtask

  // PRE_DEROT across resets, commands and state changes
  task automatic run_ctrl_bit8_reset;
    logic [31:0] value;
    logic [31:0] first;
    bit done;
    int state;
    bit fallback;
    string pre_case;

    pre_case = case_name;
    load_case(pre_case);
    if (!case_b || !pre_start || !case_keep)
      abort_run("the PRE_DEROT reset run needs a stepping B case that sets the bit with START and keeps its taps");

    // reset value, read-back
    check_reset_values("after power-on");
    write_shadow(CTRL, PRE_BIT);
    write_shadow(CTRL, 32'h0);
    write_shadow(CTRL, PRE_BIT);

    // reg_rst_n alone keeps the bit
    assert_port_reset();
    wait_reg_cycles(5);
    @(posedge reg_clk);
    #4.0;
    release_port_reset();
    reg_check(CTRL, PRE_BIT, "CTRL after reg_rst_n alone");

    // a write open at reg_rst_n stands or is dropped
    fork
      reg_transfer(1'b1, CTRL, 32'h0, value, done, 400);
      begin
        wait (reg_req === 1'b1);
        #2.0;
        assert_port_reset();
        wait_reg_cycles(5);
        @(posedge reg_clk);
        #4.0;
        release_port_reset();
      end
    join
    reg_read(CTRL, first);
    if (first !== PRE_BIT && first !== 32'h0)
      fail($sformatf("CTRL after a write of 0 open at reg_rst_n: expected 100 or 0, got %0h", first));
    reg_check(CTRL, first, "CTRL read again");
    write_shadow(CTRL, PRE_BIT);

    // START from idle, capture and seed keep the bit; the seed is the same in both steppings
    load_case(SEED_CASE);
    reg_write(TRACE_MIN, case_trace_min);
    reg_write(GAP_MIN, case_gap_min);
    reg_write(CTRL, PRE_BIT | START_BIT);
    wait_state(CAPTURE, CAPTURE, 200, "capture after START");
    reg_check(CTRL, PRE_BIT, "CTRL in capture");
    for (int i = 0; i < CAPTURE_CYCLES; i++) begin
      @(negedge clk);
      samp_valid = 1'b1;
      samp_data = capture_mem[i];
    end
    last_capture_cycle = cycle;
    @(negedge clk);
    samp_valid = 1'b0;
    samp_data = '0;
    wait_seed();
    reg_check(CTRL, PRE_BIT, "CTRL in acquisition after the seed");
    for (int i = 0; i < 16; i++)
      tap_expect[i] = taps_seed_mem[i];
    compare_taps("seed with PRE_DEROT set");

    // rst_n clears the bit
    assert_core_reset();
    wait_cycles(100);
    release_core_reset();
    check_reset_values("after rst_n with PRE_DEROT set");

    // the case with the bit set at START: symbols before derotation
    load_case(pre_case);
    run_case();

    // CR_RESTART and START from tracking keep the bit; both clear the PHASE valid bit
    reg_write(CTRL, PRE_BIT | KEEP_BIT | RESTART_BIT);
    reg_check(CTRL, PRE_BIT | KEEP_BIT, "CTRL after CR_RESTART");
    reg_check(STATUS, expect_status, "STATUS after CR_RESTART");
    reg_check(PHASE, expect_phase & ~32'h100, "PHASE after CR_RESTART");
    reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
    wait_state(ACQUISITION, ACQUISITION, 200, "acquisition after START with KEEP_TAPS");
    reg_check(CTRL, PRE_BIT | KEEP_BIT, "CTRL after START with KEEP_TAPS");
    reg_check(PHASE, expect_phase & ~32'h100, "PHASE after START");

    // a write open at rst_n has no effect or runs after the reset
    fork
      reg_transfer(1'b1, CTRL, PRE_BIT, value, done, 400);
      begin
        wait (reg_req === 1'b1);
        #2.0;
        assert_core_reset();
        wait_cycles(200);
        release_core_reset();
      end
    join
    if (!done)
      fail("CTRL write open at rst_n never acknowledged");
    reg_read(CTRL, value);
    if (value !== 32'h0 && value !== PRE_BIT)
      fail($sformatf("CTRL after a write of 100 open at rst_n: expected 0 or 100, got %0h", value));
    read_status(state, fallback);
    check("STATUS.STATE after rst_n", IDLE, state);

    // rst_n with the bit set, then a start with it clear gives derotated symbols
    write_shadow(CTRL, PRE_BIT);
    assert_core_reset();
    wait_cycles(50);
    release_core_reset();
    reg_check(CTRL, 32'h0, "CTRL after rst_n with PRE_DEROT set");
    load_case(pre_case);
    pre_start = 1'b0;
    case_pre = 1'b0;
    $display("case %s: started with PRE_DEROT clear, outputs derotated", pre_case);
    run_case();
  endtask

  // run selection
  function automatic string default_case(input string test);
    case (test)
      "workload": return "workload_tracking";
      "core_reset": return "keep_taps_freeze";
      "port_reset": return "seed_jones_30";
      "b_ctrl_bit8_reset": return "b_pre_derotation";
      default: return test;
    endcase
  endfunction

  task automatic run_test;
    case (test_name)
      "registers": begin
        power_on(1'b1);
        wait_reg_cycles(4);
        run_registers();
      end
      "core_reset": begin
        power_on(1'b0);
        run_core_reset();
      end
      "port_reset": begin
        power_on(1'b1);
        run_port_reset();
      end
      "b_ctrl_bit8_reset": begin
        power_on(1'b1);
        wait_reg_cycles(4);
        run_ctrl_bit8_reset();
      end
      "workload": begin
        power_on(1'b1);
        wait_reg_cycles(4);
        load_case(case_name);
        run_workload();
      end
      default: begin
        power_on(1'b1);
        wait_reg_cycles(4);
        load_case(case_name);
        run_case();
      end
    endcase
  endtask

  // +then=NAME plays a second test in the same run, after both resets as at power-on; its case is
  // the default one for its name, since +case= applies to the first test only
  initial begin
    string stepping_name;
    string then_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    run_name = (then_name == "") ? test_name : {test_name, " then ", then_name};
    if ($value$plusargs("stepping=%s", stepping_name)) begin
      if (stepping_name == "B" || stepping_name == "C")
        stepping_b = 1'b1;
      if (stepping_name == "C")
        stepping_c = 1'b1;
      else if (stepping_name != "A" && stepping_name != "B")
        abort_run($sformatf("+stepping=%s: A, B or C expected", stepping_name));
    end
    if (stepping_b)
      $display("run %s, clk period %0.4f ns, stepping %s", run_name, period_ns, stepping_c ? "C" : "B");
    else
      $display("run %s, clk period %0.4f ns", run_name, period_ns);

    run_test();
    if (then_name != "") begin
      wait_cycles(20);
      test_name = then_name;
      case_name = default_case(then_name);
      $display("run %s: %s from both resets at clk cycle %0d", run_name, test_name, cycle);
      run_test();
    end

    wait_cycles(20);
    if (max_ready_cycles > 0)
      $display("longest reg_ack wait for a request open during a reset: %0d reg_clk cycles", max_ready_cycles);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
