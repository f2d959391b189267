module pdcr_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPTURE_CYCLES = 1024;
  localparam int SEED_CYCLES = 3582;
  localparam int ACK_CYCLES = 12;
  localparam int WAIT_LIMIT = 64;
  localparam int MAX_REPORTS = 20;
  localparam int DEPTH = 1 << 16;
  localparam int WINDOW_LENGTH = 24;
  localparam int FIRST_OUTPUT = WINDOW_LENGTH / 2 - 1;
  localparam int OUTPUT_LATENCY = 15;
  localparam int RESTART_FIRST = 6;
  localparam int RESTART_LOW = 11;
  localparam int JUDGE_DELAY = 7;
  localparam int UPDATE_DELAY = 12;
  localparam int CMA_RADIUS = 3379;

  // aim only: a write raised on a reg_clk falling edge was seen to execute 20 clk cycles later, and the
  // sweeps place their requests by it; every check allows any cycle of execution that the port allows
  localparam int EXECUTE_AIM = 20;

  // register map
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [5:0] STEP = 6'h02;
  localparam logic [5:0] ACQ_LEN = 6'h03;
  localparam logic [5:0] TRACE_MIN = 6'h04;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] PHASE = 6'h09;
  localparam logic [5:0] TAP_BASE = 6'h10;

  localparam logic [31:0] START_BIT = 32'h1;
  localparam logic [31:0] FREEZE_BIT = 32'h4;
  localparam logic [31:0] KEEP_BIT = 32'h8;
  localparam logic [31:0] PRE_BIT = 32'h100;

  localparam int CAPTURE = 1;
  localparam int SEED = 2;
  localparam int ACQUISITION = 3;
  localparam int TRACKING = 4;

  // acquisition code 2 and tracking code 15, so a symbol judged in acquisition moves the taps thousands of
  // times as far as one judged in tracking
  localparam int STEP_ACQ = 2;
  localparam int STEP_TRK = 15;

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
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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

  // reg_clk edges never meet clk edges, so bench processes woken by either never race
  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // reporting
  int errors = 0;
  string test_name = "";
  bit finished = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at clk cycle %0d: %s", cycle, what);
    if (errors == MAX_REPORTS)
      $display("further errors are counted but not printed");
  endtask

  task automatic check(input string what, input logic [31:0] expected, input logic [31:0] actual);
    if (actual !== expected)
      fail($sformatf("%s: expected %0h, got %0h", what, expected, actual));
  endtask

  // $error sets a failing exit status before the last line; the calling process is parked after $finish,
  // since a simulator may run on to the end of the step
  task automatic finish_run;
    if (finished)
      forever #1000.0;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in test %s", errors, test_name);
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
  int cycle_limit = 2000000;

  initial begin
    forever begin
      #1000.0;
      if (cycle > cycle_limit)
        abort_run($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle_limit));
    end
  end

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_until(cycle + count);
  endtask

  // resets
  task automatic power_on;
    #1.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic core_reset;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // register port master
  bit reg_busy = 1'b0;
  int raise_cycle = 0;
  int ack_cycle = 0;
  int ack_rise_cycle = 0;

  always @(posedge reg_ack)
    ack_rise_cycle = cycle;

  task automatic transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int count;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    raise_cycle = cycle;
    count = 0;
    while (reg_ack !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge reg_clk);
      count++;
    end
    if (reg_ack !== 1'b1)
      abort_run($sformatf("no reg_ack within %0d reg_clk cycles for address %0h", WAIT_LIMIT, addr));
    if (count > ACK_CYCLES)
      fail($sformatf("reg_ack for address %0h came %0d reg_clk cycles after reg_req", addr, count));
    rdata = reg_rdata;
    ack_cycle = ack_rise_cycle;
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < WAIT_LIMIT) begin
      @(negedge reg_clk);
      count++;
    end
    if (reg_ack !== 1'b0)
      abort_run("reg_ack still high after reg_req fell");
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, '0, data);
  endtask

  task automatic read_state(output int state);
    logic [31:0] value;
    reg_read(STATUS, value);
    state = int'(value[2:0]);
  endtask

  task automatic wait_state(input int wanted, input int max_cycles, input string what);
    int state;
    int first;
    first = cycle;
    read_state(state);
    while (state != wanted && cycle - first < max_cycles)
      read_state(state);
    if (state != wanted)
      abort_run($sformatf("STATUS.STATE is %0d after %0d cycles waiting for %s", state, cycle - first, what));
  endtask

  // taps
  logic [17:0] tap_expect [0:15];
  logic [31:0] tap_value [0:15];

  task automatic read_taps;
    for (int i = 0; i < 16; i++)
      reg_read(TAP_BASE + 6'(i), tap_value[i]);
  endtask

  task automatic write_taps;
    for (int i = 0; i < 16; i++)
      reg_write(TAP_BASE + 6'(i), {14'h0, tap_expect[i]});
  endtask

  function automatic bit taps_equal(input logic [17:0] wanted [0:15]);
    for (int i = 0; i < 16; i++)
      if (tap_value[i] !== {{14{wanted[i][17]}}, wanted[i]})
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string taps_text(input logic [31:0] values [0:15]);
    string text;
    text = "";
    for (int i = 0; i < 8; i++)
      text = {text, $sformatf(" %0d:(%0d,%0d)", i, $signed(values[2 * i][17:0]), $signed(values[2 * i + 1][17:0]))};
    return text;
  endfunction

  task automatic identity_expect;
    for (int i = 0; i < 16; i++)
      tap_expect[i] = (i == 0 || i == 12) ? 18'd65536 : 18'd0;
  endtask

  // taps that neither a seed nor the identity gives
  task automatic marker_expect;
    for (int i = 0; i < 16; i++)
      tap_expect[i] = 18'h01234 + 18'(i * 18'h0a5f);
  endtask

  // sample source
  typedef enum int {HOLD, ZERO, GRID, BLOCK, STREAM} source_kind;

  source_kind source = HOLD;
  int valid_left = -1;
  int block_next = 0;
  int last_valid_cycle = 0;
  int stream_origin = 0;
  int stream_held_last = -1;
  logic [31:0] grid_state = 32'h2545f491;

  logic [223:0] block_mem [0:CAPTURE_CYCLES-1];
  logic [231:0] stim_mem [0:1499];
  logic [17:0] seed_mem [0:15];

  bit in_valid [0:DEPTH-1];
  logic [223:0] in_data [0:DEPTH-1];
  bit out_valid [0:DEPTH-1];
  logic [111:0] out_data [0:DEPTH-1];

  function automatic logic [6:0] grid_level(input logic [1:0] code);
    case (code)
      2'd0: return -7'sd48;
      2'd1: return -7'sd16;
      2'd2: return 7'sd16;
      default: return 7'sd48;
    endcase
  endfunction

  // x and y carry the same 16QAM point, so the two outputs stay equal and the phase difference stays 0
  function automatic logic [223:0] grid_word;
    logic [223:0] word;
    logic [13:0] point;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 2; n++) begin
        grid_state = grid_state ^ (grid_state << 13);
        grid_state = grid_state ^ (grid_state >> 17);
        grid_state = grid_state ^ (grid_state << 5);
        point = {grid_level(grid_state[9:8]), grid_level(grid_state[4:3])};
        word[56 * s + 28 * n +: 28] = {point, point};
      end
    end
    return word;
  endfunction

  always @(negedge clk) begin
    bit valid;
    logic [223:0] data;
    int index;
    if (source != HOLD && valid_left == 0)
      source = HOLD;
    valid = 1'b0;
    data = '0;
    case (source)
      ZERO: valid = 1'b1;
      GRID: begin
        valid = 1'b1;
        data = grid_word();
      end
      BLOCK: begin
        valid = 1'b1;
        data = block_mem[block_next % CAPTURE_CYCLES];
        block_next++;
      end
      STREAM: begin
        index = cycle - stream_origin;
        valid = (index > stream_held_last);
        data = valid ? stim_mem[index % 1500][223:0] : '0;
      end
      default: ;
    endcase
    if (valid) begin
      last_valid_cycle = cycle;
      if (valid_left > 0)
        valid_left--;
    end
    samp_valid = valid;
    samp_data = data;
    in_valid[cycle % DEPTH] = valid;
    in_data[cycle % DEPTH] = data;
  end

  task automatic set_source(input source_kind kind, input int count);
    source = kind;
    valid_left = count;
  endtask

  // the first cycle in which the new source presents a sample
  task automatic resume(input source_kind kind, input int count, output int first);
    int now;
    now = cycle;
    set_source(kind, count);
    wait_cycles(2);
    first = first_input(now, cycle);
  endtask

  task automatic present_block(input int first, input int count);
    block_next = first;
    set_source(BLOCK, count);
    while (source != HOLD)
      wait_cycles(1);
  endtask

  // output monitor
  bit monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      if (sym_valid !== 1'b0 && sym_valid !== 1'b1)
        fail("sym_valid unknown");
      else if (sym_valid === 1'b0 && sym_data !== '0)
        fail($sformatf("sym_data is %0h while sym_valid is low", sym_data));
    end
    out_valid[cycle % DEPTH] = (sym_valid === 1'b1);
    out_data[cycle % DEPTH] = sym_data;
  end

  function automatic int first_output(input int from, input int limit);
    for (int t = from; t < limit; t++)
      if (out_valid[t % DEPTH])
        return t;
    return -1;
  endfunction

  function automatic int first_quiet(input int from, input int limit);
    for (int t = from; t < limit; t++)
      if (!out_valid[t % DEPTH])
        return t;
    return -1;
  endfunction

  function automatic int first_input(input int from, input int limit);
    for (int t = from; t < limit; t++)
      if (in_valid[t % DEPTH])
        return t;
    return -1;
  endfunction

  // tap engine model for inputs whose x and y are equal
  int model_acc [0:15];
  int pending_delta [0:15][0:15];
  bit pending_set [0:15];
  logic [111:0] model_out [0:DEPTH-1];
  int valid_cycles [$];

  function automatic int field(input logic [223:0] word, input int position);
    logic signed [6:0] value;
    value = word[position +: 7];
    return int'(value);
  endfunction

  function automatic int limit63(input longint value);
    if (value > 63)
      return 63;
    if (value < -63)
      return -63;
    return int'(value);
  endfunction

  function automatic int sat18(input longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return int'(value);
  endfunction

  // equalized symbol of one slot: x I, x Q, y I, y Q, with the inputs in tap order x0, x1, y0, y1
  task automatic equalize(input logic [223:0] word, input int slot, output int result [0:3],
                          output int sample_i [0:3], output int sample_q [0:3]);
    longint sum_i;
    longint sum_q;
    int tap_i;
    int tap_q;
    int order [0:3];
    order = '{0, 28, 14, 42};
    for (int k = 0; k < 4; k++) begin
      sample_i[k] = field(word, 56 * slot + order[k]);
      sample_q[k] = field(word, 56 * slot + order[k] + 7);
    end
    for (int pol = 0; pol < 2; pol++) begin
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < 4; k++) begin
        tap_i = model_acc[2 * (4 * pol + k)] >>> 8;
        tap_q = model_acc[2 * (4 * pol + k) + 1] >>> 8;
        sum_i += longint'(tap_i) * sample_i[k] - longint'(tap_q) * sample_q[k];
        sum_q += longint'(tap_i) * sample_q[k] + longint'(tap_q) * sample_i[k];
      end
      result[2 * pol] = limit63((sum_i + 128) >>> 8);
      result[2 * pol + 1] = limit63((sum_q + 128) >>> 8);
    end
  endtask

  function automatic int nearest_radius(input int power);
    if (power < 1536)
      return 512;
    if (power < 3584)
      return 2560;
    return 4608;
  endfunction

  function automatic longint rounded_shift(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value >>> shift) + ((value >>> (shift - 1)) & 1);
  endfunction

  // one judged slot 1 symbol: the amounts taken off the 16 accumulators
  task automatic judge(input int symbol [0:3], input int sample_i [0:3], input int sample_q [0:3],
                       input bit acquisition, output int delta [0:15]);
    longint error_i [0:1];
    longint error_q [0:1];
    longint gradient_i;
    longint gradient_q;
    longint spread;
    int power;
    int radius;
    int code;
    int tap;
    for (int pol = 0; pol < 2; pol++) begin
      power = symbol[2 * pol] * symbol[2 * pol] + symbol[2 * pol + 1] * symbol[2 * pol + 1];
      radius = acquisition ? CMA_RADIUS : nearest_radius(power);
      spread = longint'(power) - longint'(radius);
      error_i[pol] = longint'(symbol[2 * pol]) * spread;
      error_q[pol] = longint'(symbol[2 * pol + 1]) * spread;
    end
    for (int pol = 0; pol < 2; pol++) begin
      for (int k = 0; k < 4; k++) begin
        tap = 4 * pol + k;
        gradient_i = error_i[pol] * sample_i[k] + error_q[pol] * sample_q[k];
        gradient_q = error_q[pol] * sample_i[k] - error_i[pol] * sample_q[k];
        gradient_i = (gradient_i + 32) >>> 6;
        gradient_q = (gradient_q + 32) >>> 6;
        if (acquisition)
          code = STEP_ACQ;
        else
          code = (tap >= 2 && tap <= 5) ? STEP_TRK + 1 : STEP_TRK;
        delta[2 * tap] = int'(rounded_shift(gradient_i, code));
        delta[2 * tap + 1] = int'(rounded_shift(gradient_q, code));
      end
    end
  endtask

  // the model replays the logged inputs from identity taps at start - 16, and numbers the valid symbols from
  // start on; those from first_cma to first_cma + cma_count - 1, and extra_cma, are judged in acquisition
  bit model_broken = 1'b0;
  int extra_cma = -1;

  task automatic run_model(input int start, input int first_cma, input int cma_count, input int last);
    int result [0:3];
    int sample_i [0:3];
    int sample_q [0:3];
    int delta [0:15];
    int number;
    bit acquisition;
    logic [111:0] word;

    for (int i = 0; i < 16; i++)
      model_acc[i] = (i == 0 || i == 12) ? 65536 : 0;
    for (int i = 0; i < 16; i++)
      pending_set[i] = 1'b0;
    number = 0;
    model_broken = 1'b0;

    for (int t = start - 16; t <= last; t++) begin
      if (in_valid[t % DEPTH]) begin
        for (int s = 0; s < 4; s++) begin
          equalize(in_data[t % DEPTH], s, result, sample_i, sample_q);
          word[28 * s +: 28] = {7'(result[3]), 7'(result[2]), 7'(result[1]), 7'(result[0])};
        end
        model_out[t % DEPTH] = word;
        equalize(in_data[t % DEPTH], 1, result, sample_i, sample_q);
        if (result[0] != result[2] || result[1] != result[3])
          model_broken = 1'b1;
        acquisition = (t >= start && ((number >= first_cma && number < first_cma + cma_count) || number == extra_cma));
        judge(result, sample_i, sample_q, acquisition, delta);
        if (t < start)
          for (int i = 0; i < 16; i++)
            if (delta[i] != 0)
              model_broken = 1'b1;
        pending_delta[(t + UPDATE_DELAY) % 16] = delta;
        pending_set[(t + UPDATE_DELAY) % 16] = 1'b1;
        if (t >= start)
          number++;
      end
      if (pending_set[t % 16]) begin
        for (int i = 0; i < 16; i++)
          model_acc[i] = sat18(longint'(model_acc[i]) - longint'(pending_delta[t % 16][i]));
        pending_set[t % 16] = 1'b0;
      end
    end
  endtask

  // valid symbols of the start from cycle start; output j follows input j + W by the fixed latency
  task automatic collect_valid(input int start, input int last);
    valid_cycles.delete();
    for (int t = start; t <= last; t++)
      if (in_valid[t % DEPTH])
        valid_cycles.push_back(t);
  endtask

  // compares every cycle from start + 11 to last with the outputs of the model's start
  task automatic compare_outputs(input int start, input int last, input bit report, output int mismatches,
                                 output int first_mismatch);
    bit expect_valid;
    logic [111:0] expect_data;
    int j;
    int position;
    mismatches = 0;
    first_mismatch = -1;
    collect_valid(start, last);
    position = FIRST_OUTPUT + WINDOW_LENGTH;
    for (int t = start + RESTART_LOW; t <= last; t++) begin
      expect_valid = 1'b0;
      expect_data = '0;
      if (position < valid_cycles.size() && valid_cycles[position] + OUTPUT_LATENCY == t) begin
        j = position - WINDOW_LENGTH;
        expect_valid = 1'b1;
        expect_data = model_out[valid_cycles[j] % DEPTH];
        position++;
      end
      if (out_valid[t % DEPTH] != expect_valid || (expect_valid && out_data[t % DEPTH] !== expect_data)) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = t;
        if (report && mismatches <= 4)
          fail($sformatf("output at clk cycle %0d (%0d after the first symbol of the start): expected %s, got %s",
                         t, t - start, expect_valid ? $sformatf("%028h", expect_data) : "none",
                         out_valid[t % DEPTH] ? $sformatf("%028h", out_data[t % DEPTH]) : "none"));
      end
    end
  endtask

  // the model with each simple count of acquisition symbols, to name what the block did
  task automatic name_acquisition(input int start, input int count, input int last);
    int mismatches;
    int first_mismatch;
    int best_first;
    int best_count;
    int best_mismatch;
    best_first = -1;
    best_count = -1;
    best_mismatch = 0;
    for (int first = 0; first <= 1; first++) begin
      for (int n = 0; n <= count + 6; n++) begin
        run_model(start, first, n, last);
        compare_outputs(start, last, 1'b0, mismatches, first_mismatch);
        if (mismatches == 0) begin
          $display("measured: the outputs match %0d symbols judged in acquisition from symbol %0d of the start",
                   n, first);
          return;
        end
        if (first_mismatch > best_mismatch) begin
          best_mismatch = first_mismatch;
          best_first = first;
          best_count = n;
        end
      end
    end
    for (int extra = count; extra <= count + 6; extra++) begin
      extra_cma = extra;
      run_model(start, 0, count, last);
      extra_cma = -1;
      compare_outputs(start, last, 1'b0, mismatches, first_mismatch);
      if (mismatches == 0) begin
        $display("measured: the outputs match symbols 0 to %0d and symbol %0d of the start judged in acquisition",
                 count - 1, extra);
        return;
      end
    end
    $display("measured: no count of acquisition symbols matches; the closest, %0d from symbol %0d, holds until clk cycle %0d",
             best_count, best_first, best_mismatch);
  endtask

  task automatic read_model_taps(output bit equal);
    read_taps();
    equal = 1'b1;
    for (int i = 0; i < 16; i++)
      if ($signed(tap_value[i]) != model_acc[i])
        equal = 1'b0;
  endtask

  // seed data
  task automatic load_seed_case;
    $readmemh("tests/cases/seed_jones_30/capture.hex", block_mem);
    $readmemh("tests/cases/seed_jones_30/taps_seed.hex", seed_mem);
    $readmemh("tests/cases/seed_jones_30/stim.hex", stim_mem);
    if (^block_mem[CAPTURE_CYCLES - 1] === 1'bx || ^seed_mem[15] === 1'bx || ^stim_mem[1499] === 1'bx)
      abort_run("case seed_jones_30 is missing or short");
  endtask

  task automatic expect_seed;
    for (int i = 0; i < 16; i++)
      tap_expect[i] = seed_mem[i];
  endtask

  // the seed runs a fixed schedule; a read acknowledged before it ends shows the seed, one raised after it
  // does not
  task automatic wait_seed_end(input int last_capture, input string what);
    int state;
    int load;
    load = last_capture + SEED_CYCLES;
    state = SEED;
    while (state == SEED) begin
      read_state(state);
      if (ack_cycle <= load - 2 && state != SEED)
        fail($sformatf("%s: STATUS.STATE %0d read at clk cycle %0d, the seed runs until %0d", what, state,
                       ack_cycle, load));
      if (raise_cycle >= load + 2 && state == SEED)
        abort_run($sformatf("%s: STATUS.STATE still shows the seed at clk cycle %0d, it ended at %0d", what,
                            raise_cycle, load));
    end
    check({what, ": STATUS.STATE after the seed"}, ACQUISITION, state);
  endtask

  task automatic start_capture(input int delay);
    reg_write(CTRL, START_BIT);
    wait_state(CAPTURE, 400, "capture after START");
    wait_cycles(delay);
  endtask

  // START while the seed runs
  task automatic run_start_in_seed;
    int offsets [0:2];
    int last_capture;
    int load;
    int state;
    int start_raise;
    int start_ack;
    logic [31:0] value;
    offsets = '{300, 1800, 3300};
    load_seed_case();
    foreach (offsets[n]) begin
      core_reset();
      marker_expect();
      write_taps();
      start_capture(0);
      present_block(0, CAPTURE_CYCLES);
      last_capture = last_valid_cycle;
      load = last_capture + SEED_CYCLES;
      wait_until(last_capture + 20);
      read_state(state);
      check("STATUS.STATE before the second START", SEED, state);
      reg_write(TRACE_MIN, 32'hffff);

      wait_until(last_capture + offsets[n]);
      reg_write(CTRL, START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      read_state(state);
      $display("START %0d: raised %0d cycles into the seed, acknowledged at %0d, STATUS.STATE %0d", n,
               start_raise - last_capture, start_ack - last_capture, state);
      if (start_ack >= load)
        abort_run("bench: the second START came after the seed");
      check($sformatf("START %0d: STATUS.STATE after START in the seed", n), CAPTURE, state);
      wait_until(load + 200);
      read_state(state);
      check($sformatf("START %0d: STATUS.STATE after the old seed would have ended", n), CAPTURE, state);
      read_taps();
      if (!taps_equal(tap_expect))
        fail($sformatf("START %0d: taps changed by the seed that the START ended:%s", n, taps_text(tap_value)));

      // the new capture takes the threshold written for it, so its seed falls back
      present_block(0, CAPTURE_CYCLES);
      wait_seed_end(last_valid_cycle, $sformatf("START %0d", n));
      reg_read(STATUS, value);
      check($sformatf("START %0d: STATUS.SEED_FALLBACK of the new seed", n), 1, 32'(value[4]));
      identity_expect();
      read_taps();
      if (!taps_equal(tap_expect))
        fail($sformatf("START %0d: taps after the new seed:%s", n, taps_text(tap_value)));
    end
  endtask

  // START as the seed ends, swept over the clk cycles around the load
  task automatic run_start_at_seed_end;
    int first;
    int count;
    int last_capture;
    int load;
    int state;
    bit old_taps;
    bit seed_taps;
    int start_raise;
    int start_ack;
    logic [31:0] value;
    logic [17:0] marker [0:15];
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 12;
    load_seed_case();
    for (int delay = first; delay < first + count; delay++) begin
      core_reset();
      marker_expect();
      marker = tap_expect;
      write_taps();
      start_capture(delay);
      present_block(0, CAPTURE_CYCLES);
      last_capture = last_valid_cycle;
      load = last_capture + SEED_CYCLES;
      wait_until(last_capture + 200);
      reg_write(TRACE_MIN, 32'hffff);
      wait_until(load - EXECUTE_AIM - 7);
      reg_write(CTRL, START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      read_state(state);
      read_taps();
      old_taps = taps_equal(marker);
      expect_seed();
      seed_taps = taps_equal(tap_expect);
      $display("delay %0d: START raised %0d and acknowledged %0d cycles from the seed load, STATUS.STATE %0d, taps %s",
               delay, start_raise - load, start_ack - load, state,
               old_taps ? "as before" : (seed_taps ? "of the seed" : "other"));
      check($sformatf("delay %0d: STATUS.STATE after START", delay), CAPTURE, state);
      if (!old_taps && !seed_taps)
        fail($sformatf("delay %0d: taps neither as before nor the seed:%s", delay, taps_text(tap_value)));
      if (old_taps && start_raise >= load)
        fail($sformatf("delay %0d: seed load dropped by a START raised after it", delay));
      if (seed_taps && start_ack < load)
        fail($sformatf("delay %0d: seed loaded although the START was acknowledged before the load", delay));

      wait_until(load + 300);
      read_state(state);
      check($sformatf("delay %0d: STATUS.STATE with the capture open", delay), CAPTURE, state);
      present_block(0, CAPTURE_CYCLES);
      wait_seed_end(last_valid_cycle, $sformatf("delay %0d", delay));
      reg_read(STATUS, value);
      check($sformatf("delay %0d: STATUS.SEED_FALLBACK of the new seed", delay), 1, 32'(value[4]));
      identity_expect();
      read_taps();
      if (!taps_equal(tap_expect))
        fail($sformatf("delay %0d: taps after the new seed:%s", delay, taps_text(tap_value)));
    end
  endtask

  // a capture cut by START with KEEP_TAPS, then START near the end of the seed schedule it would have had
  task automatic run_start_after_cut;
    int cut;
    int first;
    int count;
    int last_sample;
    int load;
    int state;
    int start_raise;
    int start_ack;
    string when;
    logic [17:0] marker [0:15];
    if (!$value$plusargs("cut=%d", cut))
      cut = 500;
    if (!$value$plusargs("when=%s", when))
      when = "end";
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = (when == "end") ? 12 : 1;
    load_seed_case();
    for (int delay = first; delay < first + count; delay++) begin
      core_reset();
      marker_expect();
      marker = tap_expect;
      write_taps();
      start_capture(0);
      present_block(0, cut);
      reg_write(CTRL, START_BIT | KEEP_BIT | FREEZE_BIT);
      wait_state(ACQUISITION, 400, "acquisition after START with KEEP_TAPS");
      wait_cycles(delay);
      present_block(cut, CAPTURE_CYCLES - cut);
      last_sample = last_valid_cycle;
      load = last_sample + SEED_CYCLES;
      wait_until(last_sample + 1000);
      read_state(state);
      check($sformatf("delay %0d: STATUS.STATE before START", delay), ACQUISITION, state);
      if (when == "end")
        wait_until(load - EXECUTE_AIM - 7);
      else
        wait_until(last_sample + 1500);
      reg_write(CTRL, START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      read_state(state);
      read_taps();
      $display("cut %0d, delay %0d: START raised %0d and acknowledged %0d cycles from the end of the schedule, STATUS.STATE %0d",
               cut, delay, start_raise - load, start_ack - load, state);
      check($sformatf("delay %0d: STATUS.STATE after START", delay), CAPTURE, state);
      if (!taps_equal(marker))
        fail($sformatf("delay %0d: taps changed by no request:%s", delay, taps_text(tap_value)));

      wait_until(load + 300);
      read_state(state);
      check($sformatf("delay %0d: STATUS.STATE with the capture open", delay), CAPTURE, state);
      read_taps();
      if (!taps_equal(marker))
        fail($sformatf("delay %0d: taps changed before the new capture:%s", delay, taps_text(tap_value)));
      present_block(0, CAPTURE_CYCLES);
      wait_seed_end(last_valid_cycle, $sformatf("delay %0d", delay));
      expect_seed();
      read_taps();
      if (!taps_equal(tap_expect))
        fail($sformatf("delay %0d: taps after the new seed:%s", delay, taps_text(tap_value)));
    end
  endtask

  // settings for the acquisition tests: symbols before derotation, so the outputs show the equalizer alone
  task automatic keep_taps_setup(input int length);
    reg_write(WINDOW, WINDOW_LENGTH);
    reg_write(STEP, STEP_ACQ | STEP_TRK << 4);
    reg_write(ACQ_LEN, length);
    identity_expect();
    write_taps();
    reg_write(CTRL, PRE_BIT | KEEP_BIT);
  endtask

  // the outputs and taps of the last start against the model
  task automatic check_start(input int start, input int count, input int last, input string what);
    int mismatches;
    int first_mismatch;
    bit equal;
    run_model(start, 0, count, last);
    if (model_broken)
      abort_run("bench: the model's x and y outputs differ, or a symbol before the start moves the taps");
    compare_outputs(start, last, 1'b1, mismatches, first_mismatch);
    $display("%s: %0d of the cycles from %0d to %0d differ from %0d symbols judged in acquisition", what,
             mismatches, start + RESTART_LOW, last, count);
    read_model_taps(equal);
    if (!equal)
      fail($sformatf("%s: taps at the end differ from the model:%s", what, taps_text(tap_value)));
    if (mismatches > 0 || !equal)
      name_acquisition(start, count, last);
  endtask

  // the first symbol judged after START with KEEP_TAPS
  task automatic run_first_symbol;
    string from;
    int length;
    int fall;
    int start;
    int first_out;
    int last;
    int state;
    int start_raise;
    int start_ack;
    if (!$value$plusargs("from=%s", from))
      from = "tracking";
    length = (from == "acquisition") ? 200 : 16;

    for (int round = 0; round < 3; round++) begin
      core_reset();
      keep_taps_setup(from == "raised" ? 0 : length);
      set_source(ZERO, -1);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      wait_state(from == "acquisition" ? ACQUISITION : TRACKING, 400, "the state before the start");
      if (from == "raised")
        reg_write(ACQ_LEN, length);
      if (from != "acquisition")
        set_source(GRID, -1);
      while (!out_valid[(cycle - 1) % DEPTH])
        wait_cycles(1);
      wait_cycles(3 * round);

      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      set_source(GRID, -1);
      wait_cycles(40);
      fall = first_quiet(start_raise, cycle);
      if (fall < 0)
        abort_run("sym_valid never fell after START");
      start = fall - RESTART_LOW;
      wait_until(start + length + 120);
      set_source(HOLD, -1);
      last = cycle + 30;
      wait_until(last + 1);
      read_state(state);
      first_out = first_output(fall, last);
      $display("from %s, round %0d: START raised at %0d, acknowledged at %0d, sym_valid low from %0d, first output at %0d",
               from, round, start_raise, start_ack, fall, first_out);
      if (start + RESTART_FIRST <= start_raise || start + RESTART_FIRST > start_ack)
        fail($sformatf("sym_valid fell at %0d, which no execution of the START from %0d to %0d gives", fall,
                       start_raise + 1, start_ack));
      check("first output of the new start", start + 2 * WINDOW_LENGTH + 2, first_out);
      check("STATUS.STATE at the end", TRACKING, state);
      check_start(start, length, last, $sformatf("from %s, round %0d", from, round));
    end
  endtask

  // a second START with KEEP_TAPS just after the last acquisition symbol of the first
  task automatic run_start_at_acquisition_end;
    int first;
    int count;
    int length;
    int start;
    int first_out;
    int judged_last;
    int first_zero;
    int last;
    int state;
    int start_raise;
    int start_ack;
    if (!$value$plusargs("length=%d", length))
      length = 44;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 24;
    $display("ACQ_LEN %0d, START delays %0d to %0d", length, first, first + count - 1);
    for (int delay = first; delay < first + count; delay++) begin
      core_reset();
      keep_taps_setup(0);
      set_source(ZERO, -1);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      wait_state(TRACKING, 400, "tracking with ACQ_LEN 0");
      reg_write(ACQ_LEN, length);

      // samples are held around the first START, so no symbol is judged near it, and its acquisition takes
      // exactly ACQ_LEN zero samples, which are counted but move no tap
      set_source(HOLD, -1);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      wait_cycles(delay);
      resume(ZERO, length, first_zero);
      judged_last = first_zero + length - 1 + JUDGE_DELAY;
      wait_until(judged_last - EXECUTE_AIM);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      read_state(state);
      $display("delay %0d: last symbol judged at %0d, START raised at %0d and acknowledged at %0d, STATUS.STATE %0d",
               delay, judged_last, start_raise, start_ack, state);
      check($sformatf("delay %0d: STATUS.STATE after the second START, no symbol since", delay), ACQUISITION, state);

      set_source(GRID, -1);
      wait_until(cycle + length + 150);
      set_source(HOLD, -1);
      last = cycle + 30;
      wait_until(last + 1);
      first_out = first_output(judged_last + 9, last);
      find_start(first_out, start);
      $display("delay %0d: first output of the new start at %0d, its first symbol at %0d", delay, first_out, start);
      if (start < 0)
        continue;
      check_window_start(start, start_raise, start_ack, $sformatf("delay %0d", delay));
      read_state(state);
      check($sformatf("delay %0d: STATUS.STATE at the end", delay), TRACKING, state);
      check_start(start, length, last, $sformatf("delay %0d", delay));
    end
  endtask

  // the new windows begin with the first valid symbol presented from 6 cycles before the START executes
  task automatic check_window_start(input int start, input int start_raise, input int start_ack, input string what);
    int earliest;
    int latest;
    earliest = first_input(start_raise + 1 - RESTART_FIRST, start_ack + 1000);
    latest = first_input(start_ack - RESTART_FIRST, start_ack + 1000);
    if (start < earliest || start > latest)
      fail($sformatf("%s: new windows begin at %0d, a START executed from %0d to %0d gives %0d to %0d", what, start,
                     start_raise + 1, start_ack, earliest, latest));
  endtask

  // the first symbol of the start whose first output comes at first_out
  task automatic find_start(input int first_out, output int start);
    int remaining;
    start = -1;
    if (first_out < 0 || !in_valid[(first_out - OUTPUT_LATENCY) % DEPTH]) begin
      fail($sformatf("first output at %0d does not follow a valid input by %0d cycles", first_out, OUTPUT_LATENCY));
      return;
    end
    remaining = FIRST_OUTPUT + WINDOW_LENGTH;
    for (int t = first_out - OUTPUT_LATENCY - 1; t > first_out - 4000 && start < 0; t--) begin
      if (in_valid[t % DEPTH]) begin
        remaining--;
        if (remaining == 0)
          start = t;
      end
    end
  endtask

  // ACQ_LEN written just after the last acquisition symbol
  task automatic run_length_write_at_end;
    int first;
    int count;
    int length;
    int start;
    int judged_last;
    int last;
    int state;
    int start_raise;
    int start_ack;
    int write_raise;
    int write_ack;
    int mismatches;
    int first_mismatch;
    bit longer_allowed;
    bit shorter_allowed;
    bit equal;
    int matched;
    if (!$value$plusargs("length=%d", length))
      length = 40;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 24;
    $display("ACQ_LEN %0d, then %0d, sample delays %0d to %0d", length, length + 5, first, first + count - 1);
    for (int delay = first; delay < first + count; delay++) begin
      core_reset();
      keep_taps_setup(0);
      set_source(GRID, -1);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      wait_state(TRACKING, 400, "tracking with ACQ_LEN 0");
      reg_write(ACQ_LEN, length);

      // samples are held around the START, so its acquisition begins with the first sample after the gap
      set_source(HOLD, -1);
      reg_write(CTRL, PRE_BIT | KEEP_BIT | START_BIT);
      start_raise = raise_cycle;
      start_ack = ack_cycle;
      wait_cycles(delay);
      resume(GRID, -1, start);
      judged_last = start + length - 1 + JUDGE_DELAY;
      wait_until(judged_last - EXECUTE_AIM - 1);
      reg_write(ACQ_LEN, length + 5);
      write_raise = raise_cycle;
      write_ack = ack_cycle;
      wait_until(start + length + 150);
      set_source(HOLD, -1);
      last = cycle + 30;
      wait_until(last + 1);
      read_state(state);
      $display("delay %0d: last symbol judged at %0d, write of %0d raised at %0d and acknowledged at %0d",
               delay, judged_last, length + 5, write_raise, write_ack);
      check($sformatf("delay %0d: STATUS.STATE at the end", delay), TRACKING, state);
      check_window_start(start, start_raise, start_ack, $sformatf("delay %0d", delay));

      // a write executed by the cycle of the last judged symbol lengthens the acquisition, a later one does not
      longer_allowed = (write_raise + 1 <= judged_last);
      shorter_allowed = (write_ack >= judged_last + 1);
      matched = -1;
      if (shorter_allowed) begin
        run_model(start, 0, length, last);
        compare_outputs(start, last, 1'b0, mismatches, first_mismatch);
        if (mismatches == 0)
          matched = length;
      end
      if (matched < 0 && longer_allowed) begin
        run_model(start, 0, length + 5, last);
        compare_outputs(start, last, 1'b0, mismatches, first_mismatch);
        if (mismatches == 0)
          matched = length + 5;
      end
      if (matched < 0) begin
        fail($sformatf("delay %0d: outputs match neither %0d nor %0d symbols judged in acquisition", delay,
                       length, length + 5));
        name_acquisition(start, length, last);
      end else begin
        $display("delay %0d: outputs match %0d symbols judged in acquisition", delay, matched);
        read_model_taps(equal);
        if (!equal)
          fail($sformatf("delay %0d: taps at the end differ from the model:%s", delay, taps_text(tap_value)));
      end
    end
  endtask

  // samples during the seed, against the same run with samp_valid low there
  task automatic run_seed_end_windows;
    int last_capture [0:1];
    int first_out [0:1];
    logic [31:0] taps_run [0:1][0:15];
    logic [31:0] status_run [0:1];
    logic [31:0] phase_run [0:1];
    bit valid_run [0:1][0:1999];
    logic [111:0] data_run [0:1][0:1999];
    int load;
    int mismatches;
    load_seed_case();

    for (int run = 0; run < 2; run++) begin
      core_reset();
      reg_write(WINDOW, WINDOW_LENGTH);

      // acquisition code 7, the largest stable one, so that a stray update shows at the outputs
      reg_write(STEP, 32'h87);
      start_capture(0);
      present_block(0, CAPTURE_CYCLES);
      last_capture[run] = last_valid_cycle;
      load = last_capture[run] + SEED_CYCLES;
      stream_origin = last_capture[run] + 1;
      stream_held_last = (run == 0) ? -1 : SEED_CYCLES - 1;
      source = STREAM;
      valid_left = -1;
      wait_until(load + 2000);
      source = HOLD;
      wait_cycles(40);
      for (int t = 0; t < 2000; t++) begin
        valid_run[run][t] = out_valid[(load + 1 + t) % DEPTH];
        data_run[run][t] = out_data[(load + 1 + t) % DEPTH];
      end
      first_out[run] = first_output(load - 20, load + 2000);
      read_taps();
      taps_run[run] = tap_value;
      reg_read(STATUS, status_run[run]);
      reg_read(PHASE, phase_run[run]);
      $display("run %0d: taps at the end%s", run, taps_text(tap_value));
      $display("run %0d (%s): first output %0d cycles after the seed load, %0d output cycles", run,
               run == 0 ? "samples in the seed" : "samp_valid low in the seed", first_out[run] - load,
               count_valid(valid_run[run]));
      check($sformatf("run %0d: first output after the seed load", run), load + 1 + 2 * WINDOW_LENGTH + 2,
            first_out[run]);
    end

    mismatches = 0;
    for (int t = 0; t < 2000; t++) begin
      if (valid_run[0][t] != valid_run[1][t] || data_run[0][t] !== data_run[1][t]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%0d cycles after the load: with samples in the seed %s, without %s", t + 1,
                         valid_run[0][t] ? $sformatf("%028h", data_run[0][t]) : "none",
                         valid_run[1][t] ? $sformatf("%028h", data_run[1][t]) : "none"));
      end
    end
    $display("%0d of 2000 cycles after the load differ between the runs", mismatches);
    for (int i = 0; i < 16; i++)
      check($sformatf("tap register %0d at the end, with and without samples in the seed", i), taps_run[1][i],
            taps_run[0][i]);
    check("STATUS at the end, with and without samples in the seed", status_run[1], status_run[0]);
    check("PHASE at the end, with and without samples in the seed", phase_run[1], phase_run[0]);
  endtask

  function automatic int count_valid(input bit values [0:1999]);
    int total;
    total = 0;
    foreach (values[t])
      total += values[t];
    return total;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, clk period %0.4f ns", test_name, period_ns);
    power_on();
    monitor_on = 1'b1;
    case (test_name)
      "start_in_seed": run_start_in_seed();
      "start_at_seed_end": run_start_at_seed_end();
      "start_after_cut": run_start_after_cut();
      "first_symbol": run_first_symbol();
      "start_at_acquisition_end": run_start_at_acquisition_end();
      "length_write_at_end": run_length_write_at_end();
      "seed_end_windows": run_seed_end_windows();
      default: abort_run($sformatf("no test named '%s'", test_name));
    endcase
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
