// The library's integrated clock gate as a clock of its own that may tick at any time, whatever its clock and
// enable do: every behaviour of the real gate is one of these, so a property proved with this model holds for
// the gate too. Read as formal Verilog, where $anyseq is a value chosen afresh at every step.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    assign GCLK = $anyseq;

endmodule
