module pdcr_phase_fifo #(
    parameter WIDTH = 6,
    parameter ADDRESS_BITS = 5
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    localparam DEPTH = 1 << ADDRESS_BITS;

    reg [ADDRESS_BITS:0] write_pointer;
    reg [ADDRESS_BITS:0] read_pointer;

    // a clear wins over a push or pop in the same cycle
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_pointer <= {(ADDRESS_BITS+1){1'b0}};
            read_pointer <= {(ADDRESS_BITS+1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop && !empty) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    assign empty = write_pointer == read_pointer;

    wire write_clk;

    pdcr_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (push),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    reg [WIDTH-1:0] entry [0:DEPTH-1];

    always @(posedge write_clk) begin
        entry[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
    end

    assign head = entry[read_pointer[ADDRESS_BITS-1:0]];

endmodule
