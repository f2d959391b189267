`timescale 1ps / 1ps

module scan_shift_tb;

    reg clk = 1'b0;
    reg scan_en = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    scan_shift_dut dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5000 clk = ~clk;

    // chain lengths and polarities as traced in the layout
    integer chains;
    integer length [0:15];
    integer inverted [0:15];
    integer longest;

    // pattern and response, one bit a shift cycle
    localparam MAX_CYCLES = 16384;
    reg [15:0] pattern [0:MAX_CYCLES-1];
    reg [15:0] response [0:MAX_CYCLES-1];
    integer cycles;
    integer failures = 0;

    // bits of chain k that differ when the response lags the pattern by a given number of shifts
    function automatic integer mismatches(input integer k, input integer lag);
        integer n;
        begin
            mismatches = 0;
            for (n = 0; n + lag < cycles; n = n + 1) begin
                if (response[n + lag][k] !== (pattern[n][k] ^ inverted[k][0])) begin
                    mismatches = mismatches + 1;
                end
            end
        end
    endfunction

    integer k;
    integer n;
    integer exact;
    integer early;
    integer late;

    initial begin
        if (!$value$plusargs("chains=%d", chains)) begin
            $fatal(1, "FAIL  no chain count given");
        end
        longest = 0;
        for (k = 0; k < chains; k = k + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
                || !$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
                $fatal(1, "FAIL  no length or polarity given for chain %0d", k);
            end
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
        cycles = longest + 512;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "FAIL  chains of %0d flops are longer than the bench holds", longest);
        end
        for (n = 0; n < cycles; n = n + 1) begin
            pattern[n] = $urandom;
        end

        // shift: drive on the falling edge, read the outputs just before
        scan_en = 1'b1;
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge clk);
            response[n] = scan_out;
            scan_in = pattern[n];
        end

        for (k = 0; k < chains; k = k + 1) begin
            exact = mismatches(k, length[k]);
            early = mismatches(k, length[k] - 1);
            late = mismatches(k, length[k] + 1);
            if (exact == 0 && early > 0 && late > 0) begin
                $display("PASS  chain %0d: %0d bits out after exactly %0d shifts, %0s (%0d and %0d bits differ one shift early and late)",
                         k, cycles - length[k], length[k], inverted[k] ? "inverted" : "in phase", early, late);
            end else begin
                $display("FAIL  chain %0d: %0d of %0d bits differ after %0d shifts, %0s (%0d and %0d one shift early and late)",
                         k, exact, cycles - length[k], length[k], inverted[k] ? "inverted" : "in phase", early, late);
                failures = failures + 1;
            end
        end
        if (failures > 0) begin
            $error("scan shift: %0d of %0d chains fail", failures, chains);
        end
        $finish;
    end

endmodule
