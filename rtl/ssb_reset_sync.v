// Reset synchronizer: raw active-low reset in, synchronous active-high reset out
module ssb_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset
);

    // Both edges of the reset are taken through two flops. The first flop is
    // the only one that samples the raw pin.
    reg meta;
    reg stable;

    always @(posedge clk) begin
        meta <= ~rst_n;
        stable <= meta;
    end

    assign reset = stable;

endmodule
