`timescale 1ps / 1ps

module reset_xcheck_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b1;
    reg reg_rst_n = 1'b1;
    reg samp_valid = 1'b0;
    reg [223:0] samp_data = 224'd0;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [5:0] reg_addr = 6'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire sym_valid;
    wire [111:0] sym_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    pdcr_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .samp_valid (samp_valid),
        .samp_data  (samp_data),
        .sym_valid  (sym_valid),
        .sym_data   (sym_data),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    always #444 clk = ~clk;
    always #5000 reg_clk = ~reg_clk;

    // samples keep flowing while the block is idle, so that none of them reaches an output
    always @(negedge clk) begin
        samp_valid <= $urandom_range(3, 0) != 0;
        samp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end

    // every output is watched on the falling edge of its own clock, from a few cycles into the reset on
    reg watching_core = 1'b0;
    reg watching_port = 1'b0;
    integer core_cycles = 0;
    integer port_cycles = 0;
    integer symbol_unknown = 0;
    integer scan_unknown = 0;
    integer port_unknown = 0;
    reg [15:0] scan_unknown_bits = 16'd0;
    integer bit_index;

    always @(negedge clk) begin
        if (watching_core) begin
            core_cycles = core_cycles + 1;
            if ($isunknown({sym_valid, sym_data})) begin
                symbol_unknown = symbol_unknown + 1;
                if (symbol_unknown == 1) begin
                    $display("unknown symbol output in clk cycle %0d: sym_valid %b sym_data %h", core_cycles, sym_valid, sym_data);
                end
            end
            if ($isunknown(scan_out)) begin
                scan_unknown = scan_unknown + 1;
                for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                    if ($isunknown(scan_out[bit_index])) begin
                        scan_unknown_bits[bit_index] = 1'b1;
                    end
                end
            end
        end
    end

    always @(negedge reg_clk) begin
        if (watching_port) begin
            port_cycles = port_cycles + 1;
            if ($isunknown({reg_ack, reg_rdata})) begin
                port_unknown = port_unknown + 1;
                if (port_unknown == 1) begin
                    $display("unknown register port output in reg_clk cycle %0d: reg_ack %b reg_rdata %h",
                             port_cycles, reg_ack, reg_rdata);
                end
            end
        end
    end

    integer failures = 0;

    task automatic judge(input ok, input string text);
        begin
            if (ok) begin
                $display("PASS  %0s", text);
            end else begin
                $display("FAIL  %0s", text);
                failures = failures + 1;
            end
        end
    endtask

    task automatic judge_outputs(input string when);
        begin
            judge(symbol_unknown == 0 && core_cycles > 0,
                  $sformatf("%0s: %0d of %0d clk cycles with an unknown sym_valid or sym_data", when, symbol_unknown, core_cycles));
            judge(scan_unknown == 0 && core_cycles > 0,
                  $sformatf("%0s: %0d of %0d clk cycles with an unknown scan_out (bits %b)", when, scan_unknown, core_cycles, scan_unknown_bits));
            judge(port_unknown == 0 && port_cycles > 0,
                  $sformatf("%0s: %0d of %0d reg_clk cycles with an unknown reg_ack or reg_rdata", when, port_unknown, port_cycles));
        end
    endtask

    // four-phase transfer, with the acknowledge latency in reg_clk cycles
    integer latency;
    integer ack_latency;
    reg [31:0] read_data;

    task automatic transfer(input we, input [5:0] addr, input [31:0] wdata);
        begin
            @(negedge reg_clk);
            reg_we = we;
            reg_addr = addr;
            reg_wdata = wdata;
            reg_req = 1'b1;
            latency = 0;
            while (reg_ack !== 1'b1 && latency < 40) begin
                @(negedge reg_clk);
                latency = latency + 1;
            end
            ack_latency = latency;
            read_data = reg_rdata;
            reg_req = 1'b0;
            while (reg_ack !== 1'b0 && latency < 80) begin
                @(negedge reg_clk);
                latency = latency + 1;
            end
        end
    endtask

    task automatic write_word(input [5:0] addr, input [31:0] wdata);
        begin
            transfer(1'b1, addr, wdata);
            judge(latency < 40, $sformatf("write of %h to address %h acknowledged after %0d reg_clk cycles", wdata, addr, ack_latency));
        end
    endtask

    task automatic read_word(input [5:0] addr, input [31:0] expected);
        begin
            transfer(1'b0, addr, 32'd0);
            judge(latency < 40 && read_data === expected,
                  $sformatf("read of address %h gives %h, expected %h, after %0d reg_clk cycles", addr, read_data, expected, ack_latency));
        end
    endtask

    // stepping C resets WINDOW to 40 (+stepping=C)
    reg [31:0] window_reset = 32'd32;
    reg [31:0] window_written = 32'd40;

    initial begin
        if ($test$plusargs("stepping=C")) begin
            window_reset = 32'd40;
            window_written = 32'd32;
        end

        // both resets asserted together, held for six reg_clk cycles and released on their own clocks
        #1000;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (8) @(negedge clk);
        watching_core = 1'b1;
        repeat (4) @(negedge reg_clk);
        watching_port = 1'b1;
        repeat (2) @(negedge reg_clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // idle after reset with no start
        repeat (300) @(negedge clk);
        judge_outputs("in and after reset");

        // a few accesses, none of which starts the block
        read_word(6'h08, 32'd0);
        read_word(6'h01, window_reset);
        write_word(6'h01, window_written);
        read_word(6'h01, window_written);
        write_word(6'h02, 32'h0000_009a);
        read_word(6'h02, 32'h0000_009a);
        write_word(6'h16, 32'h0003_ffff);
        read_word(6'h16, 32'hffff_ffff);
        read_word(6'h3f, 32'd0);
        repeat (100) @(negedge clk);
        judge_outputs("after register accesses");
        judge(sym_valid === 1'b0 && sym_data === 112'd0, "sym_valid and sym_data low without a start");

        if (failures > 0) begin
            $error("four-state reset check: %0d failures", failures);
        end else begin
            $display("four-state reset check passed");
        end
        $finish;
    end

endmodule
