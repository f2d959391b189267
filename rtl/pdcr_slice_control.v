module pdcr_slice_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       restart,
    input  wire [5:0] window,
    input  wire       write_valid,
    output reg  [5:0] write_address,
    output wire [5:0] read_address,
    output wire       first,
    output wire       subtract,
    output wire       complete,
    output wire       output_symbol,
    output wire       phase_accept
);

    reg started;
    reg [6:0] count;

    // window length and its thresholds, latched at each start
    reg [5:0] window_length;
    reg [5:0] window_last;
    reg [6:0] output_first;

    always @(posedge clk) begin
        if (restart) begin
            window_length <= window;
            window_last <= window - 6'd1;
            output_first <= {1'b0, window} + {2'b00, window[5:1]} - 7'd1;
        end
    end

    // index of the symbol at the history write port since the start, 0 in a restart cycle
    wire [6:0] index = restart ? 7'd0 : count;
    wire counting = started && !restart;

    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
            count <= 7'd0;
            write_address <= 6'd0;
        end else begin
            if (restart) begin
                started <= 1'b1;
            end
            if (write_valid && index != 7'h7f) begin
                count <= index + 7'd1;
            end else begin
                count <= index;
            end
            if (write_valid) begin
                write_address <= write_address + 6'd1;
            end
        end
    end

    assign read_address = write_address - window_length;

    assign first = restart || (started && count == 7'd0);
    assign subtract = counting && count >= {1'b0, window_length};
    assign complete = counting && count >= {1'b0, window_last};
    assign output_symbol = counting && count >= output_first;

    // phases of the old windows may still arrive until the fill ends
    assign phase_accept = counting && count >= {1'b0, window_length};

endmodule
