// Stepping D's tap engine against stepping C's, both from the same inputs with the scan enable at 0, after a
// reset held for two clock edges. The outputs are equal in every state after it. The other assertions are the
// invariant that makes the claim inductive: registers that both steppings reset and load alike are equal; a
// register of a pipeline stage, which no reset sets and whose data stepping D may hold while stepping C loads, is
// equal while its stage's valid flag is set; and stepping D's six sample slots hold, in order from its read slot, the valid samples of stepping C's
// sample line. The module names of the two copies carry the prefixes c_ and d_.
module tap_engine_c_d_formal (
    input  wire         clk,
    input  wire         rst_n,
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
    input  wire [17:0]  tap_wdata
);

    wire [159:0] c_tap_data;
    wire [17:0]  c_tap_rdata;
    wire         c_acq_done;
    wire [159:0] d_tap_data;
    wire [17:0]  d_tap_rdata;
    wire         d_acq_done;

    // the inputs change only at the falling edge of the clock, as outputs of registers on its rising edge seen
    // through logic would settle before it
    reg          rst_n_q;
    reg          samp_valid_q_q;
    reg [55:0]   samp_q_q;
    reg          eq_valid_q;
    reg [27:0]   eq_data_q;
    reg          state_acq_q;
    reg          state_trk_q;
    reg          freeze_q;
    reg [3:0]    step_acq_q;
    reg [3:0]    step_trk_q;
    reg [15:0]   acq_len_q;
    reg          acq_entry_q;
    reg          seed_load_q;
    reg [17:0]   seed_cos_q;
    reg [17:0]   seed_xy_i_q;
    reg [17:0]   seed_xy_q_q;
    reg          tap_wr_q;
    reg [3:0]    tap_addr_q;
    reg [17:0]   tap_wdata_q;

    always @(negedge clk) begin
        rst_n_q <= rst_n;
        samp_valid_q_q <= samp_valid_q;
        samp_q_q <= samp_q;
        eq_valid_q <= eq_valid;
        eq_data_q <= eq_data;
        state_acq_q <= state_acq;
        state_trk_q <= state_trk;
        freeze_q <= freeze;
        step_acq_q <= step_acq;
        step_trk_q <= step_trk;
        acq_len_q <= acq_len;
        acq_entry_q <= acq_entry;
        seed_load_q <= seed_load;
        seed_cos_q <= seed_cos;
        seed_xy_i_q <= seed_xy_i;
        seed_xy_q_q <= seed_xy_q;
        tap_wr_q <= tap_wr;
        tap_addr_q <= tap_addr;
        tap_wdata_q <= tap_wdata;
    end

`define TAP_ENGINE_PINS \
        .clk(clk), .rst_n(rst_n_q), .scan_en(1'b0), .samp_valid_q(samp_valid_q_q), .samp_q(samp_q_q), \
        .eq_valid(eq_valid_q), .eq_data(eq_data_q), .state_acq(state_acq_q), .state_trk(state_trk_q), \
        .freeze(freeze_q), .step_acq(step_acq_q), .step_trk(step_trk_q), .acq_len(acq_len_q), \
        .acq_entry(acq_entry_q), .seed_load(seed_load_q), .seed_cos(seed_cos_q), .seed_xy_i(seed_xy_i_q), \
        .seed_xy_q(seed_xy_q_q), .tap_wr(tap_wr_q), .tap_addr(tap_addr_q), .tap_wdata(tap_wdata_q)

    c_pdcr_tap_engine c (.tap_data(c_tap_data), .tap_rdata(c_tap_rdata), .acq_done(c_acq_done), `TAP_ENGINE_PINS);
    d_pdcr_tap_engine d (.tap_data(d_tap_data), .tap_rdata(d_tap_rdata), .acq_done(d_acq_done), `TAP_ENGINE_PINS);

    // two clock edges in a row with the reset held: the first resets the registers that have a reset, the second
    // loads the tap-out register from the reset taps
    reg [1:0] reset_edges;
    initial reset_edges = 2'd0;
    always @(posedge clk) begin
        if (reset_edges != 2'd2) begin
            reset_edges <= rst_n_q ? 2'd0 : reset_edges + 2'd1;
        end
    end
    wire reset_once = reset_edges != 2'd0;
    wire after_reset = reset_edges == 2'd2;

    // stepping D's slot that holds the sample of stepping C's line entry k, counted from its read slot
    function automatic [2:0] slot_of(input [2:0] read_slot, input [5:0] valid_line, input integer k);
        integer j;
        integer ahead;
        begin
            ahead = 0;
            for (j = 5; j > k; j = j - 1) begin
                ahead = ahead + valid_line[j];
            end
            slot_of = (read_slot + ahead) % 6;
        end
    endfunction

    function automatic [2:0] count_of(input [5:0] valid_line);
        integer j;
        begin
            count_of = 0;
            for (j = 0; j < 6; j = j + 1) begin
                count_of = count_of + valid_line[j];
            end
        end
    endfunction

    wire [55:0] d_slot [0:5];
    assign d_slot[0] = d.g_slot[0].sample;
    assign d_slot[1] = d.g_slot[1].sample;
    assign d_slot[2] = d.g_slot[2].sample;
    assign d_slot[3] = d.g_slot[3].sample;
    assign d_slot[4] = d.g_slot[4].sample;
    assign d_slot[5] = d.g_slot[5].sample;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_line
            always @* begin
                if (reset_once && d.sample_valid_line[k]) begin
                    assert (c.sample_line[56 * k +: 56] == d_slot[slot_of(d.read_slot, d.sample_valid_line, k)]);
                end
            end
        end
    endgenerate

`ifdef FULL_CLAIM
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tap
            always @* begin
                if (reset_once) begin
                    if (c.valid_product) begin
                        assert (c.g_tap[t].u_gradient.product_i == d.g_tap[t].u_gradient.product_i);
                        assert (c.g_tap[t].u_gradient.product_q == d.g_tap[t].u_gradient.product_q);
                    end
                    if (c.valid_gradient) begin
                        assert (c.g_tap[t].u_gradient.gradient_i == d.g_tap[t].u_gradient.gradient_i);
                        assert (c.g_tap[t].u_gradient.gradient_q == d.g_tap[t].u_gradient.gradient_q);
                    end
                end
            end
        end
        for (t = 0; t < 16; t = t + 1) begin : g_acc
            always @* begin
                if (reset_once) begin
                    assert (c.g_acc[t].u_accumulate.acc == d.g_acc[t].u_accumulate.acc);
                end
            end
        end
    endgenerate
`endif

    always @* begin
`ifdef FULL_CLAIM
        // the claim, from the second reset edge on, with the tap-out register and its gate's enable register
        if (after_reset) begin
            assert (c_tap_data == d_tap_data);
            assert (c_tap_rdata == d_tap_rdata);
            assert (c.acc_changed == d.acc_changed);
        end
`endif

        // from the first reset edge on: registers loaded alike
        if (reset_once) begin
            assert (c.sample_valid_line == d.sample_valid_line);
            assert (c.judge_valid == d.judge_valid);
            assert (c.acq_count == d.acq_count);
            assert (c.acq_pending == d.acq_pending);
            assert (c.valid_power == d.valid_power);
            assert (c.valid_distance == d.valid_distance);
            assert (c.valid_error == d.valid_error);
            assert (c.valid_product == d.valid_product);
            assert (c.valid_gradient == d.valid_gradient);
            assert (c.acq_done == d.acq_done);

            // stepping D's slots
            assert (d.read_slot <= 3'd5);
            assert (d.write_slot <= 3'd5);
            assert (d.write_slot == (d.read_slot + count_of(d.sample_valid_line)) % 6);

            // stages whose data stepping D holds while their valid flag is clear
            if (c.judge_valid) begin
                assert (c.judge_data == d.judge_data);
            end
            if (c.valid_power) begin
                assert (c.cma_power == d.cma_power);
                assert (c.sample_power == d.sample_power);
`ifdef FULL_CLAIM
                assert (c.u_error_x.value_i_power == d.u_error_x.value_i_power);
                assert (c.u_error_x.value_q_power == d.u_error_x.value_q_power);
                assert (c.u_error_x.power == d.u_error_x.power);
                assert (c.u_error_y.value_i_power == d.u_error_y.value_i_power);
                assert (c.u_error_y.value_q_power == d.u_error_y.value_q_power);
                assert (c.u_error_y.power == d.u_error_y.power);
                assert (c.u_angle.z_i == d.u_angle.z_i);
                assert (c.u_angle.z_q == d.u_angle.z_q);
`endif
            end
            if (c.valid_distance) begin
                assert (c.cma_distance == d.cma_distance);
                assert (c.sample_distance == d.sample_distance);
`ifdef FULL_CLAIM
                assert (c.u_error_x.value_i_distance == d.u_error_x.value_i_distance);
                assert (c.u_error_x.value_q_distance == d.u_error_x.value_q_distance);
                assert (c.u_error_x.distance == d.u_error_x.distance);
                assert (c.u_error_y.value_i_distance == d.u_error_y.value_i_distance);
                assert (c.u_error_y.value_q_distance == d.u_error_y.value_q_distance);
                assert (c.u_error_y.distance == d.u_error_y.distance);
                assert (c.u_angle.angle_a == d.u_angle.angle_a);
                assert (c.u_angle.angle_b_magnitude == d.u_angle.angle_b_magnitude);
                assert (c.u_angle.angle_b_negative == d.u_angle.angle_b_negative);
                assert (c.u_angle.angle_zero == d.u_angle.angle_zero);
`endif
            end
            if (c.valid_error) begin
                assert (c.cma_error == d.cma_error);
                assert (c.sample_error == d.sample_error);
`ifdef FULL_CLAIM
                assert (c.u_error_x.error_i == d.u_error_x.error_i);
                assert (c.u_error_x.error_q == d.u_error_x.error_q);
                assert (c.u_error_y.error_i == d.u_error_y.error_i);
                assert (c.u_error_y.error_q == d.u_error_y.error_q);
                assert (c.u_angle.difference == d.u_angle.difference);
`endif
            end
            if (c.valid_product) begin
                assert (c.cma_product == d.cma_product);
`ifdef FULL_CLAIM
                assert (c.dpc_gain == d.dpc_gain);
                assert (c.dpc_gain_negated == d.dpc_gain_negated);
`endif
            end
            if (c.valid_gradient) begin
                assert (c.shift_diagonal == d.shift_diagonal);
                assert (c.shift_cross == d.shift_cross);
            end
        end
    end

endmodule
