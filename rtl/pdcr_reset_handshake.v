module pdcr_reset_handshake (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_clear,
    input  wire peer_clear_ack,
    input  wire quiet,
    output reg  clear,
    output reg  clear_ack,
    output wire run
);

    wire peer_clear_sync;
    wire peer_ack_sync;
    reg  pending;

    pdcr_sync u_sync_clear (
        .clk (clk),
        .d   (peer_clear),
        .q   (peer_clear_sync)
    );

    pdcr_sync u_sync_ack (
        .clk (clk),
        .d   (peer_clear_ack),
        .q   (peer_ack_sync)
    );

    // own clear request, raised only once the peer has dropped its last
    // acknowledge, so a stale acknowledge never ends a new request. It is
    // held until the peer's transfer signal is seen low, because the peer
    // drops that signal one cycle after it acknowledges.
    always @(posedge clk) begin
        pending   <= !rst_n || (pending && !clear);
        clear     <= clear ? (!rst_n || !peer_ack_sync || !quiet) : ((!rst_n || pending) && !peer_ack_sync);
        clear_ack <= rst_n && peer_clear_sync;
    end

    assign run = rst_n && !pending && !clear && !clear_ack;

endmodule
