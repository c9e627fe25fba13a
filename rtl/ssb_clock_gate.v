// Clock gate: latch-based ASAP7 cell, test enable on scan_en
module ssb_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clock
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK (clock),
        .ENA (enable),
        .SE  (scan_enable),
        .GCLK(gated_clock)
    );

endmodule
