module pdcr_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [5:0] GAP_MIN = 6'h05;
  localparam logic [31:0] GAP_VALUE = 32'h5a;
  localparam logic [31:0] WINDOW_VALUE = 32'd26;
  localparam int ACK_EDGES = 12;
  localparam int CORE_RESET_ACK_EDGES = 5;
  localparam int PORT_RESET_ACK_EDGES = 2;
  localparam real REG_PERIOD = 10.0;
  localparam real FUNCTIONAL_PERIOD = 0.8888;
  localparam logic [31:0] WINDOW_RESET = 32'd40;
  localparam int MAX_REPORTS = 30;

  // the master changes its outputs this long after a rising edge of reg_clk, as a flop would
  localparam real DRIVE_DELAY = 0.1;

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
  real clk_period = FUNCTIONAL_PERIOD;

  initial begin
    if (!$value$plusargs("clk_period=%f", clk_period))
      clk_period = FUNCTIONAL_PERIOD;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk phase is kept off the clk grid
  initial begin
    #3.217;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // reporting
  int errors = 0;
  string test_name = "";

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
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
        $display("%0d errors in run %s", errors, test_name);
        $display("BENCH FAIL");
        $fatal(1, "run %s failed", test_name);
      end
    end
    forever #1000.0;
  endtask

  // watchdog
  real deadline_ns = 400000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run %s still going", test_name));
        finish_run();
      end
    end
  end

  // reset edge counters
  int core_low_edges = 0;
  int core_high_edges = 0;
  int port_low_edges = 0;

  always @(posedge reg_clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    port_low_edges = reg_rst_n ? 0 : port_low_edges + 1;
  end

  // a pulse between two edges must restart the counts too
  always @(negedge rst_n)
    core_low_edges = 0;

  always @(posedge rst_n)
    core_high_edges = 0;

  // register port monitor
  bit judge = 1'b0;
  bit ack_seen = 1'b0;
  bit req_at_edge = 1'b0;
  bit port_reset_at_edge = 1'b0;
  int acks_this_request = 0;
  int ack_core_high_edges = 0;

  // the master drives after the edge, so these hold what the port sampled at it
  always @(posedge reg_clk) begin
    req_at_edge = (reg_req === 1'b1);
    port_reset_at_edge = (reg_rst_n !== 1'b1);
  end

  // while reg_rst_n is low the master is in reset and ignores the port
  always @(negedge reg_clk) begin
    if (judge) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %0h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && port_low_edges >= PORT_RESET_ACK_EDGES)
        fail($sformatf("reg_ack high %0d reg_clk edges into a port reset", port_low_edges));
      if (reg_ack === 1'b1 && !ack_seen) begin
        ack_core_high_edges = core_high_edges;
        if (!req_at_edge && !port_reset_at_edge)
          fail($sformatf("reg_ack rose with no request open, reg_rdata %0h", reg_rdata));
        else if (req_at_edge)
          acks_this_request++;
        if (core_low_edges >= CORE_RESET_ACK_EDGES)
          fail($sformatf("reg_ack rose %0d reg_clk edges into a core reset", core_low_edges));
      end
    end
    ack_seen = (reg_ack === 1'b1);
  end

  // acknowledge bound in reg_clk edges, in which the extra clk cycles add nothing at the functional clk
  function automatic int ack_bound(input int clk_cycles);
    return ACK_EDGES + int'($floor(clk_cycles * clk_period / REG_PERIOD));
  endfunction

  // register port master
  task automatic to_drive_point;
    @(posedge reg_clk);
    #DRIVE_DELAY;
  endtask

  // edges counts the rising edges of reg_clk from the one that raised reg_req to the one after which
  // reg_ack reads high: 0 is an acknowledge at the raising edge itself, -1 none within the limit
  task automatic transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata, input int limit,
                          output logic [31:0] rdata, output int edges);
    int count;

    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    acks_this_request = 0;
    reg_req = 1'b1;
    edges = -1;
    rdata = 'x;
    for (count = 0; count <= limit; count++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        edges = count;
        break;
      end
    end
    if (edges >= 0)
      rdata = reg_rdata;
    to_drive_point();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    count = 0;
    while (reg_ack !== 1'b0 && count < 40) begin
      @(negedge reg_clk);
      count++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", count));
    if (edges >= 1 && acks_this_request != 1)
      fail($sformatf("%0d acknowledges for one request to address %0h", acks_this_request, addr));
    to_drive_point();
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int edges;
    transfer(1'b1, addr, data, 64, rdata, edges);
    if (edges < 1 || edges > ack_bound(6))
      fail($sformatf("write of %0h to address %0h acknowledged after %0d edges", data, addr, edges));
    else if (rdata !== 32'h0)
      fail($sformatf("reg_rdata is %0h for a write to address %0h", rdata, addr));
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    int edges;
    transfer(1'b0, addr, '0, 64, data, edges);
    if (edges < 1 || edges > ack_bound(6))
      fail($sformatf("read of address %0h acknowledged after %0d edges", addr, edges));
  endtask

  task automatic power_on;
    #1.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    // a slow clk needs a few of its own cycles of reset
    if (clk_period > FUNCTIONAL_PERIOD)
      repeat (int'($ceil(3.0 * clk_period / REG_PERIOD))) @(posedge reg_clk);
    #2.0;
    rst_n = 1'b1;
    #2.0;
    reg_rst_n = 1'b1;
    judge = 1'b1;
    repeat (4) @(posedge reg_clk);
    #DRIVE_DELAY;
  endtask

  // a WINDOW value other than the reset value and the one held, so that a lost write shows
  function automatic logic [31:0] next_window(input int trial, input logic [31:0] held);
    logic [31:0] value;
    value = 24 + 2 * (trial % 19);
    if (value == 40 || value == held)
      value = (value >= 58) ? 24 : value + 2;
    if (value == 40 || value == held)
      value = value + 2;
    return value;
  endfunction

  // reg_rst_n pulses shorter than a cycle with a read open
  int trials = 0;
  int failed_trials = 0;
  int wrong_answers = 0;
  int lost_writes = 0;
  int skipped_trials = 0;
  int slowest_ack = 0;
  int open_trials [0:7];
  int open_failed [0:7];
  int open_skipped [0:7];
  logic [31:0] window_held;

  task automatic port_pulse_trial(input int open_edges, input real start, input real width, input real long_width,
                                  input bit write, input string label);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    int edges;
    bit early;
    bit ack_before;
    bit bad;

    // read of SEED_GAP_MIN left open
    reg_we = 1'b0;
    reg_addr = GAP_MIN;
    reg_wdata = '0;
    reg_req = 1'b1;
    early = 1'b0;
    repeat (open_edges) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        early = 1'b1;
    end

    // reset pulse, which the master shares
    @(posedge reg_clk);
    #(start);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    if (long_width > 0.0) begin
      #(long_width);
      reg_rst_n = 1'b1;
      @(posedge reg_clk);
      #(REG_PERIOD - 0.2);
    end else begin
      #(width);
      reg_rst_n = 1'b1;
      #(REG_PERIOD - start - width - 0.2);
    end
    ack_before = (reg_ack === 1'b1);

    if (early || ack_before) begin
      skipped_trials++;
      open_skipped[open_edges]++;
      $display("%s: read acknowledged before the reset, trial skipped", label);
      while (reg_ack !== 1'b0)
        @(negedge reg_clk);
      to_drive_point();
      return;
    end

    // new request at the first edge after the pulse
    @(posedge reg_clk);
    #DRIVE_DELAY;
    trials++;
    open_trials[open_edges]++;
    bad = 1'b0;
    if (write) begin
      written = next_window(trials, window_held);
      transfer(1'b1, WINDOW, written, 64, rdata, edges);
    end else begin
      transfer(1'b0, WINDOW, '0, 64, rdata, edges);
    end
    if (edges < 0) begin
      fail($sformatf("%s: %s of WINDOW never acknowledged", label, write ? "write" : "read"));
      bad = 1'b1;
    end else if (edges == 0) begin
      fail($sformatf("%s: reg_ack high at the edge that raised the %s of WINDOW, with reg_rdata %0h",
                     label, write ? "write" : "read", rdata));
      wrong_answers++;
      bad = 1'b1;
    end else begin
      if (edges > slowest_ack)
        slowest_ack = edges;
      if (edges > ACK_EDGES) begin
        fail($sformatf("%s: acknowledged %0d edges after the request", label, edges));
        bad = 1'b1;
      end
    end
    if (!write && edges > 0 && rdata !== window_held) begin
      fail($sformatf("%s: read of WINDOW returned %0h, %0h expected", label, rdata, window_held));
      wrong_answers++;
      bad = 1'b1;
    end
    if (write && edges > 0 && rdata !== 32'h0) begin
      fail($sformatf("%s: write of WINDOW returned reg_rdata %0h", label, rdata));
      wrong_answers++;
      bad = 1'b1;
    end

    // a write must have been executed
    if (write) begin
      reg_read(WINDOW, value);
      if (value !== written) begin
        fail($sformatf("%s: WINDOW reads %0h after its write of %0h was acknowledged", label, value, written));
        lost_writes++;
        bad = 1'b1;
      end
      window_held = value;
    end
    if (bad) begin
      failed_trials++;
      open_failed[open_edges]++;
    end
  endtask

  task automatic run_port_pulse;
    real starts [0:4];
    real widths [0:3];
    logic [31:0] value;
    int count;
    string label;

    starts = '{0.6, 2.9, 5.3, 7.7, 9.2};
    widths = '{0.1, 0.2, 0.3, 0.4};

    reg_write(GAP_MIN, GAP_VALUE);
    reg_write(WINDOW, WINDOW_VALUE);
    reg_read(GAP_MIN, value);
    if (value !== GAP_VALUE)
      fail($sformatf("SEED_GAP_MIN reads %0h, %0h written", value, GAP_VALUE));
    reg_read(WINDOW, value);
    if (value !== WINDOW_VALUE)
      fail($sformatf("WINDOW reads %0h, %0h written", value, WINDOW_VALUE));
    window_held = WINDOW_VALUE;

    // long pulses first, whose outcome the short ones must match
    for (int open_edges = 3; open_edges <= 7; open_edges += 2)
      for (int write = 0; write < 2; write++) begin
        label = $sformatf("reg_rst_n low 3 cycles, read open %0d cycles, %s", open_edges, write ? "write" : "read");
        port_pulse_trial(open_edges, 2.9, 0.0, 3.0 * REG_PERIOD, write[0], label);
      end
    if (failed_trials > 0)
      fail($sformatf("%0d of %0d transfers after a long reg_rst_n pulse failed", failed_trials, trials));
    $display("long reg_rst_n pulses: %0d transfers, %0d failed, %0d skipped", trials, failed_trials, skipped_trials);
    trials = 0;
    failed_trials = 0;
    skipped_trials = 0;
    wrong_answers = 0;
    lost_writes = 0;
    open_trials = '{default: 0};
    open_failed = '{default: 0};
    open_skipped = '{default: 0};

    count = 0;
    for (int open_edges = 2; open_edges <= 7; open_edges++)
      foreach (widths[w])
        foreach (starts[s]) begin
          label = $sformatf("reg_rst_n low %0.1f ns at %0.1f ns into the cycle, read open %0d cycles, %s",
                            widths[w], starts[s], open_edges, count[0] ? "write" : "read");
          port_pulse_trial(open_edges, starts[s], widths[w], 0.0, count[0], label);
          count++;
        end

    for (int open_edges = 2; open_edges <= 7; open_edges++)
      $display("read open %0d cycles: %0d transfers, %0d failed, %0d skipped", open_edges, open_trials[open_edges],
               open_failed[open_edges], open_skipped[open_edges]);
    $display("short reg_rst_n pulses: %0d transfers, %0d failed (%0d answered wrongly, %0d writes lost), %0d skipped",
             trials, failed_trials, wrong_answers, lost_writes, skipped_trials);
    $display("slowest acknowledge after a pulse: %0d reg_clk edges", slowest_ack);
    if (trials < 60)
      fail($sformatf("only %0d of 120 short-pulse trials reached the new request", trials));
  endtask

  // a write after an rst_n pulse, raised either at the first edge after rst_n rises or, in a long reset,
  // at the first edge after it falls
  task automatic core_write_trial(input real start, input real width, input bit during, input string label);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    int edges;
    int limit;
    bit bad;

    trials++;
    written = next_window(trials, window_held);
    limit = int'(width / REG_PERIOD) + 2 * ACK_EDGES + 4;
    bad = 1'b0;

    @(posedge reg_clk);
    #(start);
    rst_n = 1'b0;
    if (during) begin
      fork
        begin
          #(width);
          rst_n = 1'b1;
        end
      join_none
      to_drive_point();
    end else begin
      #(width);
      rst_n = 1'b1;
      to_drive_point();
    end
    transfer(1'b1, WINDOW, written, limit, rdata, edges);
    wait fork;

    if (edges < 0) begin
      fail($sformatf("%s: write of WINDOW never acknowledged", label));
      bad = 1'b1;
    end else begin
      if (edges == 0) begin
        fail($sformatf("%s: reg_ack high at the edge that raised the write", label));
        bad = 1'b1;
      end
      if (rdata !== 32'h0) begin
        fail($sformatf("%s: write of WINDOW returned reg_rdata %0h", label, rdata));
        bad = 1'b1;
      end
      if (ack_core_high_edges > ACK_EDGES) begin
        fail($sformatf("%s: acknowledged %0d reg_clk edges after rst_n rose", label, ack_core_high_edges));
        bad = 1'b1;
      end
      if (!during && edges > ACK_EDGES) begin
        fail($sformatf("%s: acknowledged %0d edges after the request", label, edges));
        bad = 1'b1;
      end
      if (ack_core_high_edges > slowest_ack)
        slowest_ack = ack_core_high_edges;
    end

    reg_read(WINDOW, value);
    if (value !== written) begin
      fail($sformatf("%s: WINDOW reads %0h after its write of %0h was acknowledged", label, value, written));
      lost_writes++;
      bad = 1'b1;
    end
    window_held = value;
    if (bad)
      failed_trials++;
  endtask

  task automatic run_core_pulse;
    real widths [0:5];
    real start;
    string label;

    widths = '{0.1, 0.4, 1.0, 2.0, 4.0, 6.0};
    window_held = 0;

    // long pulses first
    for (int i = 0; i < 4; i++) begin
      label = $sformatf("rst_n low 100 ns from %0.2f ns into the cycle", 1.3 + 2.4 * i);
      core_write_trial(1.3 + 2.4 * i, 100.0, 1'b0, label);
    end
    if (failed_trials > 0)
      fail($sformatf("%0d of %0d writes after a long rst_n pulse failed", failed_trials, trials));
    $display("long rst_n pulses: %0d writes, %0d failed", trials, failed_trials);
    trials = 0;
    failed_trials = 0;
    lost_writes = 0;
    slowest_ack = 0;

    foreach (widths[w])
      for (int phase = 0; phase < 16; phase++) begin
        start = 0.3 + 0.625 * phase;
        label = $sformatf("rst_n low %0.1f ns from %0.3f ns into the cycle", widths[w], start);
        core_write_trial(start, widths[w], 1'b0, label);
      end
    $display("short rst_n pulses: %0d writes raised after the pulse, %0d failed, %0d lost", trials, failed_trials,
             lost_writes);
    $display("latest acknowledge: %0d reg_clk edges after rst_n rose", slowest_ack);
  endtask

  task automatic run_core_reset;
    real width;
    real start;
    string label;

    window_held = 0;

    // the write raised after a long reset ends
    for (int i = 0; i < 8; i++) begin
      width = 100.0 + 271.4 * i;
      start = 0.37 + 1.21 * i;
      label = $sformatf("write raised after rst_n low %0.1f ns", width);
      core_write_trial(start, width, 1'b0, label);
    end
    if (failed_trials > 0)
      fail($sformatf("%0d of %0d writes raised after rst_n rose failed", failed_trials, trials));
    $display("writes raised after a long reset: %0d, %0d failed", trials, failed_trials);
    trials = 0;
    failed_trials = 0;
    lost_writes = 0;
    slowest_ack = 0;

    for (int i = 0; i < 48; i++) begin
      width = 100.0 + 1900.0 * i / 47.0;
      start = 0.37 + 9.2 * ((i * 7) % 48) / 47.0;
      label = $sformatf("write raised at the first edge of rst_n low %0.1f ns from %0.2f ns into the cycle",
                        width, start);
      core_write_trial(start, width, 1'b1, label);
    end
    $display("writes raised in a long reset: %0d, %0d failed, %0d lost", trials, failed_trials, lost_writes);
    $display("latest acknowledge: %0d reg_clk edges after rst_n rose", slowest_ack);
  endtask

  // the core leaves reset at the second rising edge of clk after rst_n rises
  int clk_high_edges = 0;
  real core_release_time = 0.0;

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      clk_high_edges++;
      if (clk_high_edges == 2)
        core_release_time = $realtime;
    end

  always @(negedge rst_n)
    core_release_time = 1.0e12;

  always @(posedge rst_n)
    clk_high_edges = 0;

  // reg_clk edge at which reg_ack last rose
  real edge_time = 0.0;
  real ack_rise_time = 0.0;
  bit ack_was_high = 1'b0;

  always @(posedge reg_clk)
    edge_time = $realtime;

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_was_high)
      ack_rise_time = edge_time;
    ack_was_high = (reg_ack === 1'b1);
  end

  // a read left open across a reg_rst_n pulse, then a request at the first edge after the pulse
  task automatic port_release_trial(input int open_edges, input real start, input real width, input bit write,
                                    input string label);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    int edges;
    int bound;
    bit early;

    reg_we = 1'b0;
    reg_addr = GAP_MIN;
    reg_wdata = '0;
    reg_req = 1'b1;
    early = 1'b0;
    repeat (open_edges) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        early = 1'b1;
    end
    if (early) begin
      skipped_trials++;
      $display("%s: read acknowledged before the reset, trial skipped", label);
      to_drive_point();
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        @(negedge reg_clk);
      to_drive_point();
      return;
    end

    @(posedge reg_clk);
    #(start);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(width);
    reg_rst_n = 1'b1;
    to_drive_point();
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("%s: reg_ack %b with reg_rdata %0h at the first edge after reg_rst_n rose", label, reg_ack,
                     reg_rdata));

    trials++;
    written = next_window(trials, window_held);
    bound = ack_bound(9);
    transfer(write, WINDOW, written, 4 * bound, rdata, edges);
    if (edges > slowest_ack)
      slowest_ack = edges;
    if (edges < 0)
      fail($sformatf("%s: %s of WINDOW never acknowledged", label, write ? "write" : "read"));
    else if (edges == 0)
      fail($sformatf("%s: reg_ack high at the edge that raised the %s of WINDOW", label, write ? "write" : "read"));
    else if (edges > bound) begin
      fail($sformatf("%s: acknowledged %0d reg_clk edges after the request, %0d allowed", label, edges, bound));
      failed_trials++;
    end

    if (edges > 0 && write && rdata !== 32'h0)
      fail($sformatf("%s: write of WINDOW returned reg_rdata %0h", label, rdata));
    if (edges > 0 && !write && rdata !== window_held)
      fail($sformatf("%s: read of WINDOW returned %0h, %0h expected", label, rdata, window_held));
    if (write) begin
      reg_read(WINDOW, value);
      if (value !== written)
        fail($sformatf("%s: WINDOW reads %0h after its write of %0h was acknowledged", label, value, written));
      window_held = value;
    end
  endtask

  task automatic run_port_release;
    real widths [0:3];
    logic [31:0] value;
    int latency;
    int count;
    real start;
    string label;

    // the short pulses hide an acknowledge in flight, the long ones let the handshake settle in reset
    widths = '{0.1, 0.4, 100.0 + 6.0 * clk_period, 100.0 + 12.0 * clk_period};

    reg_write(GAP_MIN, GAP_VALUE);
    reg_write(WINDOW, WINDOW_VALUE);
    window_held = WINDOW_VALUE;
    transfer(1'b0, GAP_MIN, '0, 4 * ack_bound(6), value, latency);
    if (latency < 2)
      fail($sformatf("read of SEED_GAP_MIN acknowledged after %0d edges", latency));

    // open the read until the edge before its acknowledge is due
    count = 0;
    foreach (widths[w])
      for (int phase = 0; phase < 8; phase++) begin
        start = 0.6 + 1.2 * phase;
        label = $sformatf("reg_rst_n low %0.1f ns from %0.1f ns into the cycle, read open %0d cycles, %s",
                          widths[w], start, latency - 1 - count % 2, count[0] ? "write" : "read");
        port_release_trial(latency - 1 - count % 2, start, widths[w], count[0], label);
        count++;
      end

    $display("clk period %0.3f ns: %0d requests at the first edge after reg_rst_n, %0d over the bound, %0d skipped",
             clk_period, trials, failed_trials, skipped_trials);
    $display("slowest acknowledge %0d reg_clk edges, %0d allowed", slowest_ack, ack_bound(9));
    if (trials < 24)
      fail($sformatf("only %0d of 32 trials reached the request after the pulse", trials));
  endtask

  // a request raised some edges after rst_n falls, while the reset is still low
  real slowest_release = 0.0;

  task automatic core_raised_trial(input real start, input int raise_edges, input real width, input bit write,
                                   input string label);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    int edges;
    int limit;

    trials++;
    written = next_window(trials, window_held);
    limit = int'(width / REG_PERIOD) + 2 * ack_bound(9) + 8;

    @(posedge reg_clk);
    #(start);
    rst_n = 1'b0;
    fork
      begin
        #(width);
        rst_n = 1'b1;
      end
    join_none
    repeat (raise_edges - 1)
      @(posedge reg_clk);
    to_drive_point();
    transfer(write, WINDOW, written, limit, rdata, edges);
    wait fork;

    if (edges < 0) begin
      fail($sformatf("%s: never acknowledged", label));
      failed_trials++;
      return;
    end
    if (ack_rise_time < core_release_time) begin
      fail($sformatf("%s: acknowledged at %0.1f ns, the core left reset at %0.1f ns", label, ack_rise_time,
                     core_release_time));
      failed_trials++;
    end
    if (ack_rise_time - core_release_time > slowest_release)
      slowest_release = ack_rise_time - core_release_time;

    if (write) begin
      if (rdata !== 32'h0)
        fail($sformatf("%s: write of WINDOW returned reg_rdata %0h", label, rdata));
      reg_read(WINDOW, value);
      if (value !== written) begin
        fail($sformatf("%s: WINDOW reads %0h after its write of %0h was acknowledged", label, value, written));
        lost_writes++;
      end
      window_held = value;
    end else if (rdata !== WINDOW_RESET) begin
      fail($sformatf("%s: read of WINDOW returned %0h, reset value %0h expected", label, rdata, WINDOW_RESET));
      wrong_answers++;
    end
  endtask

  task automatic run_core_raised;
    real width;
    real start;
    int last_edge;
    string label;

    // raise until well after the core's reset and its handshake have reached the port
    last_edge = int'($ceil(4.0 * clk_period / REG_PERIOD)) + 4;
    width = (last_edge + 2) * REG_PERIOD + 3.0 * clk_period;
    for (int raise = 1; raise <= last_edge; raise++)
      for (int phase = 0; phase < 4; phase++) begin
        start = 0.4 + 2.45 * phase;
        label = $sformatf("%s raised %0d edges after rst_n fell %0.2f ns into the cycle", phase[0] ? "write" : "read",
                          raise, start);
        core_raised_trial(start, raise, width + 0.77 * phase, phase[0], label);
      end
    $display("clk period %0.3f ns, rst_n low %0.1f ns: %0d requests, %0d acknowledged in reset, %0d reads wrong, %0d writes lost",
             clk_period, width, trials, failed_trials, wrong_answers, lost_writes);
    $display("latest acknowledge %0.1f ns after the core left reset", slowest_release);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s", test_name);
    power_on();
    case (test_name)
      "port_pulse": run_port_pulse();
      "core_pulse": run_core_pulse();
      "core_reset": run_core_reset();
      "port_release": run_port_release();
      "core_raised": run_core_raised();
      default: fail($sformatf("+test=%s: port_pulse, core_pulse, core_reset, port_release or core_raised expected",
                              test_name));
    endcase
    repeat (4) @(posedge reg_clk);
    finish_run();
  end

endmodule
