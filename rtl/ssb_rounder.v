// Product rounding to 14 bits, half up: floor((product + 256) / 512)
module ssb_rounder (
    // verilator lint_off UNUSEDSIGNAL
    input  wire [22:0] product,
    // verilator lint_on UNUSEDSIGNAL
    output wire [13:0] rounded
);

    assign rounded = product[22:9] + {13'd0, product[8]};

endmodule
