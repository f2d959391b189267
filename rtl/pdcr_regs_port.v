module pdcr_regs_port (
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        req,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [17:0] wdata,
    output reg         ack,
    output reg  [17:0] rdata,
    output reg         request,
    output reg         request_we,
    output reg  [5:0]  request_addr,
    output reg  [17:0] request_wdata,
    input  wire        core_ack,
    input  wire [17:0] core_rdata,
    input  wire        core_clear,
    input  wire        core_clear_ack,
    output wire        port_clear,
    output wire        port_clear_ack
);

    wire run;
    wire core_ack_sync;
    reg  aborted;

    pdcr_reset_handshake u_handshake (
        .clk            (reg_clk),
        .rst_n          (rst_n),
        .peer_clear     (core_clear),
        .peer_clear_ack (core_clear_ack),
        .quiet          (!core_ack_sync),
        .clear          (port_clear),
        .clear_ack      (port_clear_ack),
        .run            (run)
    );

    pdcr_sync u_sync_ack (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (core_ack_sync)
    );

    wire launch = run && req && !request && !aborted && !ack && !core_ack_sync;
    wire finish = run && request && core_ack_sync;
    wire refuse = run && aborted && !ack;

    // request level and acknowledge
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            aborted <= 1'b0;
            ack     <= 1'b0;
            rdata   <= 18'd0;
        end else if (!run) begin
            request <= 1'b0;
            aborted <= aborted || request;
            if (!req) begin
                ack   <= 1'b0;
                rdata <= 18'd0;
            end
        end else if (finish) begin
            request <= 1'b0;
            ack     <= 1'b1;
            rdata   <= core_rdata;
        end else if (refuse) begin
            aborted <= 1'b0;
            ack     <= 1'b1;
            rdata   <= 18'd0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (ack && !req) begin
            ack   <= 1'b0;
            rdata <= 18'd0;
        end
    end

    // command held stable while the request is open
    always @(posedge reg_clk) begin
        if (launch) begin
            request_we    <= we;
            request_addr  <= addr;
            request_wdata <= wdata;
        end
    end

endmodule
