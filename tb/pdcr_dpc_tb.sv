module pdcr_dpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_STREAMS = 4;
  localparam int LATENCY = 15;
  localparam int TAP_START = 62000;
  localparam int BLOCK = 1000;
  localparam int MAX_REPORTS = 30;
  localparam real PI = 3.14159265358979;

  // register map
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [5:0] STEP = 6'h02;
  localparam logic [5:0] ACQ_LEN = 6'h03;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] TAP_HXX0_I = 6'h10;
  localparam logic [5:0] TAP_HYY0_I = 6'h1c;
  localparam logic [31:0] START_BIT = 32'h1;
  localparam logic [31:0] KEEP_BIT = 32'h8;
  localparam int ACQUISITION = 3;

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
  int cycle = 0;

  initial forever #0.4444 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // reporting
  int errors = 0;
  string run_name = "";

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (errors == MAX_REPORTS)
      $display("further errors are counted but not printed");
  endtask

  bit finished = 1'b0;

  // a simulator may run the calling process on after $finish, so it is parked there
  task automatic finish_run;
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("%0d errors in run %s", errors, run_name);
        $display("BENCH FAIL");
        $fatal(1, "run %s failed", run_name);
      end
    end
    forever #1000.0;
  endtask

  real deadline_ns = 400000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run %s still going", run_name));
        finish_run();
      end
    end
  end

  // register port master, four-phase on the falling edge of reg_clk
  task automatic reg_transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int count;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < 64);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %0h", addr));
      finish_run();
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < 64) begin
      @(negedge reg_clk);
      count++;
    end
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_check(input logic [5:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_transfer(1'b0, addr, '0, value);
    if (value !== expected)
      fail($sformatf("address %0h reads %0h, %0h written", addr, value, expected));
  endtask

  task automatic reset_both;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // reproducible in every simulator, so no $random
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real uniform;
    return (real'(next_random() >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic real gaussian;
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform()));
    return radius * $cos(2.0 * PI * uniform());
  endfunction

  function automatic int level(input int unsigned bits);
    case (bits & 3)
      0: return -48;
      1: return -16;
      2: return 16;
      default: return 48;
    endcase
  endfunction

  // channel settings
  real noise = 1.0;
  real carrier_deg = 0.0;
  int stream_cycles = 16000;
  int step_code = -1;
  int window = 40;
  int measure_cycles = 4000;
  real phase_bound_deg = 5.0;
  real error_bound = 0.002;

  // sent symbols, index 4 * cycle + slot
  byte sent_xi [0:4*MAX_CYCLES];
  byte sent_xq [0:4*MAX_CYCLES];
  byte sent_yi [0:4*MAX_CYCLES];
  byte sent_yq [0:4*MAX_CYCLES];
  real field_xi [0:4*MAX_CYCLES];
  real field_xq [0:4*MAX_CYCLES];
  real field_yi [0:4*MAX_CYCLES];
  real field_yq [0:4*MAX_CYCLES];

  function automatic logic [6:0] quantize(input real value);
    real noisy;
    int rounded;
    noisy = value + noise * gaussian();
    rounded = int'($floor(noisy + 0.5));
    if (rounded > 63)
      rounded = 63;
    if (rounded < -64)
      rounded = -64;
    return 7'(rounded);
  endfunction

  // y lags x by lag_deg, and both carry the same carrier phase
  task automatic make_channel(input real lag_deg);
    real cx;
    real sx;
    real cy;
    real sy;
    int unsigned bits;
    cx = $cos(carrier_deg * PI / 180.0);
    sx = $sin(carrier_deg * PI / 180.0);
    cy = $cos((carrier_deg - lag_deg) * PI / 180.0);
    sy = $sin((carrier_deg - lag_deg) * PI / 180.0);
    for (int n = 0; n <= 4 * stream_cycles; n++) begin
      bits = next_random();
      sent_xi[n] = 8'(level(bits));
      sent_xq[n] = 8'(level(bits >> 2));
      sent_yi[n] = 8'(level(bits >> 4));
      sent_yq[n] = 8'(level(bits >> 6));
      field_xi[n] = sent_xi[n] * cx - sent_xq[n] * sx;
      field_xq[n] = sent_xq[n] * cx + sent_xi[n] * sx;
      field_yi[n] = sent_yi[n] * cy - sent_yq[n] * sy;
      field_yq[n] = sent_yq[n] * cy + sent_yi[n] * sy;
    end
  endtask

  // sample 1 lies half a symbol later, halfway to the next symbol; one statement per draw keeps the noise
  // sequence the same in every simulator
  function automatic logic [55:0] slot_samples(input int n);
    logic [55:0] samples;
    samples[6:0] = quantize(field_xi[n]);
    samples[13:7] = quantize(field_xq[n]);
    samples[20:14] = quantize(field_yi[n]);
    samples[27:21] = quantize(field_yq[n]);
    samples[34:28] = quantize((field_xi[n] + field_xi[n + 1]) / 2.0);
    samples[41:35] = quantize((field_xq[n] + field_xq[n + 1]) / 2.0);
    samples[48:42] = quantize((field_yi[n] + field_yi[n + 1]) / 2.0);
    samples[55:49] = quantize((field_yq[n] + field_yq[n + 1]) / 2.0);
    return samples;
  endfunction

  // output monitor
  logic [111:0] out_mem [0:MAX_CYCLES-1];
  int out_count = 0;
  int first_out_cycle = -1;
  bit collect = 1'b0;

  always @(negedge clk) begin
    if (collect && rst_n) begin
      if (sym_valid !== 1'b0 && sym_valid !== 1'b1)
        fail("sym_valid unknown");
      else if (sym_valid === 1'b1) begin
        if (out_count == 0)
          first_out_cycle = cycle;
        if (out_count < MAX_CYCLES)
          out_mem[out_count] = sym_data;
        out_count++;
      end else if (sym_data !== '0)
        fail("sym_data not 0 while sym_valid is low");
    end
  end

  function automatic int component(input logic [111:0] word, input int slot, input int part);
    logic [6:0] bits;
    bits = word[28 * slot + 7 * part +: 7];
    return int'(signed'(bits));
  endfunction

  function automatic int decide(input int value);
    if (value >= 32)
      return 48;
    if (value >= 0)
      return 16;
    if (value >= -32)
      return -16;
    return -48;
  endfunction

  // phase of x conj(y) modulo a quarter turn, from the fourth power, which is unbiased for 16QAM
  function automatic real quarter_phase_deg(input real re, input real im);
    return $atan2(im, re) / 4.0 * 180.0 / PI;
  endfunction

  // (a * conj(b))^4 summed into re, im
  task automatic add_fourth(input int ai, input int aq, input int bi, input int bq, inout real re, inout real im);
    real zr;
    real zi;
    real sr;
    real si;
    zr = ai * bi + aq * bq;
    zi = aq * bi - ai * bq;
    sr = zr * zr - zi * zi;
    si = 2.0 * zr * zi;
    re += sr * sr - si * si;
    im += 2.0 * sr * si;
  endtask

  // symbol errors of one polarization against the sent symbols turned by k quarter turns
  function automatic int count_errors(input int first, input int last, input bit y, input int k);
    int count;
    int n;
    int oi;
    int oq;
    int si;
    int sq;
    int turned;
    count = 0;
    for (int line = first; line < last; line++)
      for (int slot = 0; slot < 4; slot++) begin
        n = 4 * (window / 2 - 1 + line) + slot;
        oi = decide(component(out_mem[line], slot, y ? 2 : 0));
        oq = decide(component(out_mem[line], slot, y ? 3 : 1));
        si = y ? sent_yi[n] : sent_xi[n];
        sq = y ? sent_yq[n] : sent_xq[n];
        for (int turn = 0; turn < k; turn++) begin
          turned = si;
          si = -sq;
          sq = turned;
        end
        if (oi != si || oq != sq)
          count++;
      end
    return count;
  endfunction

  task automatic play_lag(input real lag_deg);
    logic [31:0] value;
    int wait_count;
    int expected_outputs;
    int first;
    int best [0:1];
    int best_turn [0:1];
    int count;
    real re;
    real im;
    real difference;
    real rate [0:1];
    string trace;

    $display("stream: y lags x by %0.1f degrees, carrier %0.1f degrees, noise %0.2f, %0d cycles", lag_deg,
             carrier_deg, noise, stream_cycles);
    make_channel(lag_deg);
    reset_both();

    // identity taps, long acquisition, taps kept
    reg_write(WINDOW, window);
    reg_write(ACQ_LEN, 60000);
    if (step_code >= 0)
      reg_write(STEP, step_code | step_code << 4);
    reg_write(TAP_HXX0_I, TAP_START);
    reg_write(TAP_HYY0_I, TAP_START);
    reg_check(WINDOW, window);
    reg_check(ACQ_LEN, 60000);
    reg_check(TAP_HXX0_I, TAP_START);
    reg_check(TAP_HYY0_I, TAP_START);
    reg_write(CTRL, START_BIT | KEEP_BIT);
    wait_count = 0;
    do begin
      reg_transfer(1'b0, STATUS, '0, value);
      wait_count++;
    end while (value[2:0] != ACQUISITION && wait_count < 20);
    if (value[2:0] != ACQUISITION) begin
      fail($sformatf("STATUS reads %0h after START with KEEP_TAPS", value));
      finish_run();
    end

    // symbols on every cycle
    out_count = 0;
    first_out_cycle = -1;
    collect = 1'b1;
    @(negedge clk);
    first = cycle;
    for (int c = 0; c < stream_cycles; c++) begin
      for (int slot = 0; slot < 4; slot++)
        samp_data[56 * slot +: 56] = slot_samples(4 * c + slot);
      samp_valid = 1'b1;
      @(negedge clk);
    end
    samp_valid = 1'b0;
    samp_data = '0;
    repeat (LATENCY + 20) @(negedge clk);
    collect = 1'b0;

    // output count and latency
    expected_outputs = stream_cycles - window - window / 2 + 1;
    if (out_count != expected_outputs)
      fail($sformatf("%0d output cycles, %0d expected", out_count, expected_outputs));
    if (first_out_cycle - first != 3 * window / 2 - 1 + LATENCY)
      fail($sformatf("first output %0d cycles after the first input, %0d expected", first_out_cycle - first,
                     3 * window / 2 - 1 + LATENCY));
    if (out_count > MAX_CYCLES || out_count < measure_cycles) begin
      fail("too few outputs to measure");
      return;
    end

    // phase difference by blocks of outputs
    trace = "";
    for (int start = 0; start + BLOCK <= out_count; start += BLOCK) begin
      re = 0.0;
      im = 0.0;
      for (int line = start; line < start + BLOCK; line++)
        for (int slot = 0; slot < 4; slot++)
          add_fourth(component(out_mem[line], slot, 0), component(out_mem[line], slot, 1),
                     component(out_mem[line], slot, 2), component(out_mem[line], slot, 3), re, im);
      trace = {trace, $sformatf(" %0.1f", quarter_phase_deg(re, im))};
    end
    $display("phase difference of x and y by %0d output cycles, degrees:%s", BLOCK, trace);

    // the last part
    first = out_count - measure_cycles;
    re = 0.0;
    im = 0.0;
    for (int line = first; line < out_count; line++)
      for (int slot = 0; slot < 4; slot++)
        add_fourth(component(out_mem[line], slot, 0), component(out_mem[line], slot, 1),
                   component(out_mem[line], slot, 2), component(out_mem[line], slot, 3), re, im);
    difference = quarter_phase_deg(re, im);

    for (int y = 0; y < 2; y++) begin
      best[y] = 4 * measure_cycles + 1;
      best_turn[y] = 0;
      for (int k = 0; k < 4; k++) begin
        count = count_errors(first, out_count, y[0], k);
        if (count < best[y]) begin
          best[y] = count;
          best_turn[y] = k;
        end
      end
      rate[y] = real'(best[y]) / (4.0 * measure_cycles);
    end
    $display("lag %0.1f: over the last %0d output cycles the phase difference is %0.2f degrees modulo 90",
             lag_deg, measure_cycles, difference);
    $display("lag %0.1f: symbol error rate x %0.4f (%0d quarter turns), y %0.4f (%0d quarter turns)", lag_deg,
             rate[0], best_turn[0], rate[1], best_turn[1]);

    if (difference > phase_bound_deg || difference < -phase_bound_deg)
      fail($sformatf("lag %0.1f: phase difference %0.2f degrees from a multiple of 90, at most %0.1f allowed",
                     lag_deg, difference, phase_bound_deg));
    for (int y = 0; y < 2; y++)
      if (rate[y] > error_bound)
        fail($sformatf("lag %0.1f: symbol error rate of %s %0.4f, at most %0.4f allowed", lag_deg, y ? "y" : "x",
                       rate[y], error_bound));
  endtask

  // each test plays one stream per lag, each from both resets; +lags, +carrier and +seed override its own
  initial begin
    string test_name;
    string lags;
    real lag_list [0:MAX_STREAMS-1];
    int lag_count;
    int mark;
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    seed = 1;
    case (test_name)
      "lag_34": begin
        lags = "34";
        carrier_deg = 6.0;
        seed = 1;
      end
      "lag_37": begin
        lags = "6,37";
        carrier_deg = 20.0;
        seed = 2;
      end
      "lag_40": begin
        lags = "40";
        carrier_deg = -15.0;
        seed = 3;
      end
      "lead_38": begin
        lags = "-38";
        carrier_deg = 35.0;
        seed = 4;
      end
      default: begin
        fail($sformatf("+test=%s: lag_34, lag_37, lag_40 or lead_38 expected", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("lags=%s", lags));
    void'($value$plusargs("carrier=%f", carrier_deg));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", stream_cycles));
    void'($value$plusargs("noise=%f", noise));
    void'($value$plusargs("step=%d", step_code));
    void'($value$plusargs("measure=%d", measure_cycles));
    random_state = (seed == 0) ? 1 : seed;
    run_name = $sformatf("%s (lags %s)", test_name, lags);
    if (stream_cycles + 1 > MAX_CYCLES) begin
      fail("+cycles beyond the bench's storage");
      finish_run();
    end
    deadline_ns = 2.0 * MAX_STREAMS * (stream_cycles + 2000) + 20000.0;

    lag_count = 0;
    mark = 0;
    for (int i = 0; i <= lags.len(); i++)
      if (i == lags.len() || lags[i] == ",") begin
        if (lag_count < MAX_STREAMS)
          lag_list[lag_count] = lags.substr(mark, i - 1).atoreal();
        lag_count++;
        mark = i + 1;
      end
    if (lag_count > MAX_STREAMS) begin
      fail($sformatf("+lags=%s: at most %0d lags", lags, MAX_STREAMS));
      finish_run();
    end

    $display("run %s", run_name);
    #1.1;
    for (int i = 0; i < lag_count; i++)
      play_lag(lag_list[i]);
    finish_run();
  end

endmodule
