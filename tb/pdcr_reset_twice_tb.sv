// rst_n asserted again before the register port has left the reset of the rst_n before it.
//
// Each trial resets the core with rst_n (or both resets, in the power_up run), releases it, and pulses
// rst_n again 0 to 6 reg_clk periods later; the master raises a request at the first rising edge of
// reg_clk after the last pulse ends (or keeps one open across the pulses, in the open run). The interface
// specification's Transfer and Resets sections bound the acknowledge for this case: at most RST_EDGES
// reg_clk cycles after rst_n rises, and at most REQ_EDGES after reg_req for a request raised in the first
// cycle after the pulse. Every write must be executed once and read back. Runs at the functional clk.
module pdcr_reset_twice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [31:0] WINDOW_RESET = 32'd40;
  localparam real REG_PERIOD = 10.0;
  localparam real CLK_PERIOD = 0.8888;
  localparam real DRIVE_DELAY = 0.1;
  localparam int SINGLE_RESET_EDGES = 12;
  localparam int MAX_REPORTS = 30;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  wire [15:0] scan_out;

  pdcr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .samp_valid(1'b0),
    .samp_data(224'd0),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks: the two periods share no grid, so the phase of clk against reg_clk moves from trial to trial
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // bounds, which the plusargs can tighten to show that the checks bite
  int rst_edges_bound = 16;
  int req_edges_bound = 15;
  string test_name = "";
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    if (errors == MAX_REPORTS)
      $display("further errors are counted but not printed");
  endtask

  // rising edges of reg_clk since rst_n last rose, counting the edge at which reg_ack rises
  int high_edges = 0;

  always @(posedge reg_clk)
    high_edges = (rst_n === 1'b1) ? high_edges + 1 : 0;

  real last_rise = 0.0;
  real ack_time = 0.0;

  always @(posedge rst_n) begin
    high_edges = 0;
    last_rise = $realtime;
  end

  // results
  int trials = 0;
  int failed_trials = 0;
  int lost_writes = 0;
  int skipped = 0;
  int worst_rst = 0;
  int worst_req = 0;
  int rst_histogram [0:63];
  logic [31:0] window_held = WINDOW_RESET;

  task automatic to_drive_point;
    @(posedge reg_clk);
    #DRIVE_DELAY;
  endtask

  // waits for reg_ack with the request high; returns the reg_clk edges after the edge that raised reg_req
  // and after rst_n last rose, -1 when none comes within the limit
  task automatic wait_ack(output int req_edges, output int rst_edges, output logic [31:0] rdata);
    req_edges = -1;
    rst_edges = -1;
    rdata = 'x;
    for (int count = 0; count < 80; count++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && rst_n === 1'b1) begin
        req_edges = count;
        rst_edges = high_edges;
        ack_time = $realtime;
        rdata = reg_rdata;
        return;
      end
    end
  endtask

  task automatic close_request;
    to_drive_point();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;
    for (int count = 0; count < 4 && reg_ack !== 1'b0; count++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack still high 4 reg_clk edges after reg_req fell");
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
    to_drive_point();
  endtask

  task automatic read_window(output logic [31:0] value);
    int req_edges;
    int rst_edges;
    reg_we = 1'b0;
    reg_addr = WINDOW;
    reg_req = 1'b1;
    wait_ack(req_edges, rst_edges, value);
    if (req_edges < 1 || req_edges > SINGLE_RESET_EDGES)
      fail($sformatf("read of WINDOW after a trial acknowledged after %0d edges", req_edges));
    close_request();
  endtask

  // a WINDOW value other than the reset value and the one held, so that a lost write shows
  function automatic logic [31:0] next_window(input logic [31:0] held);
    logic [31:0] value;
    value = 24 + 2 * (trials % 7);
    if (value == held)
      value = value + 2;
    return value;
  endfunction

  // one trial. first: the first reset's low time; both: reg_rst_n with it, released port_lead ns before
  // rst_n; gap: from the release to the next pulse; width: each later pulse; pulses: how many; open: a
  // read raised at the first edge after the first release and held across the pulses
  task automatic trial(input real first, input bit both, input real port_lead, input real gap, input real width,
                       input int pulses, input bit open, input string label);
    logic [31:0] written;
    logic [31:0] rdata;
    logic [31:0] value;
    int req_edges;
    int rst_edges;
    bit bad;

    to_drive_point();
    rst_n = 1'b0;
    if (both)
      reg_rst_n = 1'b0;
    #(first);
    if (both) begin
      reg_rst_n = 1'b1;
      #(port_lead);
    end
    rst_n = 1'b1;
    if (open) begin
      fork
        repeat (pulses) begin
          #(gap);
          rst_n = 1'b0;
          #(width);
          rst_n = 1'b1;
        end
      join_none
      to_drive_point();
      reg_we = 1'b0;
      reg_addr = WINDOW;
      reg_req = 1'b1;
    end else begin
      repeat (pulses) begin
        #(gap);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      to_drive_point();
      written = next_window(window_held);
      reg_we = 1'b1;
      reg_addr = WINDOW;
      reg_wdata = written;
      reg_req = 1'b1;
    end
    wait_ack(req_edges, rst_edges, rdata);
    wait fork;
    if (open && req_edges >= 0 && ack_time < last_rise) begin
      // answered before the last pulse ended, so not open across it: not this case
      skipped++;
      close_request();
      return;
    end

    trials++;
    bad = 1'b0;
    if (req_edges < 0) begin
      fail($sformatf("%s: never acknowledged", label));
      bad = 1'b1;
    end else begin
      rst_histogram[rst_edges < 63 ? rst_edges : 63]++;
      if (rst_edges > worst_rst)
        worst_rst = rst_edges;
      if (rst_edges > rst_edges_bound) begin
        fail($sformatf("%s: acknowledged %0d reg_clk edges after rst_n rose", label, rst_edges));
        bad = 1'b1;
      end
      if (!open) begin
        if (req_edges > worst_req)
          worst_req = req_edges;
        if (req_edges > req_edges_bound) begin
          fail($sformatf("%s: acknowledged %0d reg_clk edges after reg_req", label, req_edges));
          bad = 1'b1;
        end
        if (rdata !== 32'h0) begin
          fail($sformatf("%s: write of WINDOW returned reg_rdata %0h", label, rdata));
          bad = 1'b1;
        end
      end else if (rdata !== 32'h0 && rdata !== WINDOW_RESET) begin
        // the free outcome of a request open at a reset: refused with 0, or read after it
        fail($sformatf("%s: read of WINDOW open across the resets returned %0h", label, rdata));
        bad = 1'b1;
      end
    end
    close_request();

    // the resets return WINDOW to its reset value, and the write must then stand
    read_window(value);
    if (!open && value !== written) begin
      fail($sformatf("%s: WINDOW reads %0h after its write of %0h was acknowledged", label, value, written));
      lost_writes++;
      bad = 1'b1;
    end else if (open && value !== WINDOW_RESET) begin
      fail($sformatf("%s: WINDOW reads %0h after the resets", label, value));
      bad = 1'b1;
    end
    window_held = value;
    if (bad)
      failed_trials++;
  endtask

  // sweeps of the gap, in steps of step ns, over every width and release phase
  task automatic sweep(input real first, input bit both, input real port_lead, input real gap_from,
                       input real gap_to, input real step, input real widths [], input real phase_step,
                       input int pulses, input bit open);
    string label;
    for (real phase = 0.0; phase < REG_PERIOD; phase += phase_step)
      for (real gap = gap_from; gap <= gap_to + 1e-6; gap += step)
        foreach (widths[w]) begin
          label = $sformatf("first reset %0.2f ns%s, %0d pulse(s) of %0.1f ns %0.2f ns after the release",
                            first + phase, both ? $sformatf(" with reg_rst_n %0.1f ns ahead", port_lead) : "",
                            pulses, widths[w], gap);
          trial(first + phase, both, port_lead, gap, widths[w], pulses, open, label);
        end
  endtask

  task automatic run_second;
    sweep(50.0, 1'b0, 0.0, 0.0, 6.0, 0.05, '{0.1, 0.3, 0.8, 2.7}, 0.37, 1, 1'b0);
    sweep(50.0, 1'b0, 0.0, 6.5, 60.0, 0.5, '{0.1, 2.7, 6.1, 9.0}, 0.37, 1, 1'b0);
  endtask

  task automatic run_short_first;
    real firsts [] = '{0.1, 2.3, 8.7};
    foreach (firsts[f])
      sweep(firsts[f], 1'b0, 0.0, 0.0, 40.0, 0.2, '{0.1, 0.8, 2.7, 9.0}, 1.3, 1, 1'b0);
  endtask

  task automatic run_chain;
    sweep(50.0, 1'b0, 0.0, 0.0, 6.0, 0.05, '{0.1, 0.3, 0.8}, 0.41, 2, 1'b0);
    sweep(50.0, 1'b0, 0.0, 0.0, 6.0, 0.05, '{0.1, 0.3, 0.8}, 0.41, 3, 1'b0);
  endtask

  task automatic run_open;
    sweep(50.0, 1'b0, 0.0, 0.0, 45.0, 0.2, '{0.1, 0.8, 2.7, 9.0}, 1.3, 1, 1'b1);
  endtask

  task automatic run_power_up;
    real leads [] = '{0.0, 5.0, 13.0, 21.0};
    // the case of both resets at power-up, rst_n 13 ns after reg_rst_n, and a 2.7 ns pulse 35 ns later
    trial(60.0, 1'b1, 13.0, 35.0, 2.7, 1, 1'b0, "power-up, 2.7 ns pulse 35 ns after rst_n rose");
    foreach (leads[l])
      sweep(60.0, 1'b1, leads[l], 0.0, 60.0, 0.25, '{0.1, 0.8, 2.7, 9.0}, 1.9, 1, 1'b0);
  endtask

  initial begin
    rst_histogram = '{default: 0};
    void'($value$plusargs("rst_edges=%d", rst_edges_bound));
    void'($value$plusargs("req_edges=%d", req_edges_bound));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, bounds %0d reg_clk edges after rst_n rises and %0d after reg_req", test_name,
             rst_edges_bound, req_edges_bound);

    // power-on reset of both halves
    #1.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #2.0;
    rst_n = 1'b1;
    #2.0;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    case (test_name)
      "second": run_second();
      "short_first": run_short_first();
      "chain": run_chain();
      "open": run_open();
      "power_up": run_power_up();
      default: fail($sformatf("+test=%s: second, short_first, chain, open or power_up expected", test_name));
    endcase

    for (int edges = 0; edges < 64; edges++)
      if (rst_histogram[edges] > 0)
        $display("acknowledged %0d reg_clk edges after rst_n rose: %0d trials", edges, rst_histogram[edges]);
    $display("%0d trials, %0d failed, %0d writes lost, %0d skipped; latest acknowledge %0d edges after rst_n rose%s",
             trials, failed_trials, lost_writes, skipped, worst_rst,
             test_name == "open" ? "" : $sformatf(", %0d after reg_req", worst_req));
    // the run must reach the case: some acknowledge later than a single reset's bound
    if (worst_rst <= SINGLE_RESET_EDGES)
      fail($sformatf("no acknowledge later than %0d edges after rst_n rose: the case was not reached",
                     SINGLE_RESET_EDGES));
    if (trials < 1000)
      fail($sformatf("only %0d trials", trials));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  end

endmodule
