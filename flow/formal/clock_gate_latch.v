// The library's integrated clock gate as its datasheet function: the enable, or the scan enable, is held by a
// latch that is open while the clock is low, and the clock passes while the held enable is 1.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_held;

    always @* begin
        if (!CLK) begin
            enable_held = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_held;

endmodule
