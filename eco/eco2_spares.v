// ECO 2 of one lane as it lands on the spare cells of the stepping
// The logic is that of the revision's lane and rounder (sticky bits of both
// products and the half-even carry), written on the nets that the routed
// stepping has: the fold registers' QN outputs and the two product bits that
// the rounder's increment starts from. The sticky registers are spare
// flip-flops, read through their QN outputs.
module ssb_eco2_lane (
    input  wire [7:0] pixel_n,
    input  wire [7:0] cos_n,
    input  wire [7:0] sin_n,
    input  wire       cos_p8,
    input  wire       cos_p9,
    input  wire       sin_p8,
    input  wire       sin_p9,
    input  wire       cos_sticky_n,
    input  wire       sin_sticky_n,
    output wire       cos_sticky_d,
    output wire       sin_sticky_d,
    output wire       cos_carry,
    output wire       sin_carry
);

    wire [7:0] pixel = ~pixel_n;
    wire [7:0] cos_table = ~cos_n;
    wire [7:0] sin_table = ~sin_n;

    // trailing-zero prefixes and their pairs
    wire [8:0] pixel_below;
    wire [8:0] cos_below;
    wire [8:0] sin_below;
    wire [8:0] cos_pairs;
    wire [8:0] sin_pairs;

    assign pixel_below[0] = 1'b0;
    assign cos_below[0] = 1'b0;
    assign sin_below[0] = 1'b0;

    genvar k;
    generate
        for (k = 1; k <= 8; k = k + 1) begin : g_below
            assign pixel_below[k] = pixel_below[k - 1] | pixel[k - 1];
            assign cos_below[k] = cos_below[k - 1] | cos_table[k - 1];
            assign sin_below[k] = sin_below[k - 1] | sin_table[k - 1];
        end
        for (k = 0; k <= 8; k = k + 1) begin : g_pairs
            assign cos_pairs[k] = pixel_below[k] | cos_below[8 - k];
            assign sin_pairs[k] = pixel_below[k] | sin_below[8 - k];
        end
    endgenerate

    assign cos_sticky_d = &cos_pairs;
    assign sin_sticky_d = &sin_pairs;

    // half-even carry into the rounders' increment
    assign cos_carry = cos_p8 & (cos_p9 | ~cos_sticky_n);
    assign sin_carry = sin_p8 & (sin_p9 | ~sin_sticky_n);

endmodule
