// The tap engine's slot indexes stay within its six sample slots once a reset has clocked them, so its read of
// sample_slots never passes the end of the word (slots 6 and 7), where the RTL leaves the value open. The
// equivalence proofs of the top take that open value as one that may hold anything; this proof shows that no
// state reached after the reset ever reads it.
module tap_slots_formal (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         samp_valid_q,
    input  wire [55:0]  samp_q,
    input  wire         eq_valid,
    input  wire [27:0]  eq_data,
    input  wire         state_acq,
    input  wire         state_trk,
    input  wire         freeze,
    input  wire [3:0]   step_acq,
    input  wire [3:0]   step_trk,
    input  wire [15:0]  acq_len,
    input  wire         acq_entry,
    input  wire         seed_load,
    input  wire [17:0]  seed_cos,
    input  wire [17:0]  seed_xy_i,
    input  wire [17:0]  seed_xy_q,
    input  wire         tap_wr,
    input  wire [3:0]   tap_addr,
    input  wire [17:0]  tap_wdata,
    output wire [159:0] tap_data,
    output wire [17:0]  tap_rdata,
    output wire         acq_done
);

    pdcr_tap_engine dut (.*);

    // set by the first edge of the slot registers' own clock that sees the reset
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge dut.line_clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @* begin
        if (reset_seen) begin
            assert (dut.read_slot <= 3'd5);
            assert (dut.write_slot <= 3'd5);
        end
    end

endmodule
