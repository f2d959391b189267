module pdcr_regs_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        request,
    input  wire        request_we,
    input  wire [5:0]  request_addr,
    input  wire [17:0] request_wdata,
    input  wire        port_clear,
    input  wire        port_clear_ack,
    output reg         core_ack,
    output reg  [17:0] core_rdata,
    output wire        core_clear,
    output wire        core_clear_ack,
    output wire        cmd_valid,
    output reg         cmd_we,
    output reg  [5:0]  cmd_addr,
    output reg  [17:0] cmd_wdata,
    input  wire [17:0] read_data
);

    wire run;
    wire request_sync;
    reg  cmd_pending;

    pdcr_reset_handshake u_handshake (
        .clk            (clk),
        .rst_n          (rst_n),
        .peer_clear     (port_clear),
        .peer_clear_ack (port_clear_ack),
        .quiet          (!request_sync),
        .clear          (core_clear),
        .clear_ack      (core_clear_ack),
        .run            (run)
    );

    pdcr_sync u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    wire accept = run && request_sync && !core_ack && !cmd_pending;

    assign cmd_valid = run && cmd_pending;

    // accept, execute, acknowledge
    always @(posedge clk) begin
        if (!run) begin
            cmd_pending <= 1'b0;
            core_ack    <= 1'b0;
        end else if (accept) begin
            cmd_pending <= 1'b1;
        end else if (cmd_pending) begin
            cmd_pending <= 1'b0;
            core_ack    <= 1'b1;
        end else if (!request_sync) begin
            core_ack <= 1'b0;
        end
    end

    // command captured from the held port registers
    wire command_clk;

    pdcr_clock_gate u_gate_command (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (command_clk)
    );

    always @(posedge command_clk) begin
        cmd_we    <= request_we;
        cmd_addr  <= request_addr;
        cmd_wdata <= request_wdata;
    end

    // read data held for the port until the next command
    wire readback_clk;

    pdcr_clock_gate u_gate_readback (
        .clk     (clk),
        .enable  (cmd_valid),
        .scan_en (scan_en),
        .gclk    (readback_clk)
    );

    always @(posedge readback_clk) begin
        core_rdata <= cmd_we ? 18'd0 : read_data;
    end

endmodule
