// One kernel entry per cycle: scan phase, quadrant fold, table, product, rounding.
// The phase w*256 + qx*X + qy*Y (mod 2^16) takes two cycles. The fold puts the
// sign of cosine and sine on the pixel, and each 13x10 product is formed as two
// partial products (low and high five bits of the table value) that the last
// stage adds before rounding. The lane never stalls, so its output is a push into
// the lane queue exactly four cycles after its input.
module ssb_lane (
    input  wire        core_clk,
    input  wire        reset,
    input  wire [2:0]  slice_id,
    input  wire        entry_valid,
    input  wire [15:0] entry,
    input  wire [11:0] pixel,
    input  wire        parity,
    input  wire [15:0] phase_x,
    input  wire [15:0] phase_y,
    output wire        push,
    output wire [36:0] push_data,
    output wire [1:0]  frame_busy
);

    // phase products
    wire [7:0]  frequency = entry[15:8];
    wire [7:0]  weight = entry[7:0];
    wire [5:0]  qx = frequency[5:0];
    wire [4:0]  qy = {frequency[7:6], slice_id ^ {3{frequency[6]}}};

    wire [15:0] qx_sum = (qx[0] ? phase_x        : 16'd0)
                       + (qx[1] ? phase_x << 1   : 16'd0)
                       + (qx[2] ? phase_x << 2   : 16'd0)
                       + (qx[3] ? phase_x << 3   : 16'd0)
                       + (qx[4] ? phase_x << 4   : 16'd0)
                       - (qx[5] ? phase_x << 5   : 16'd0);

    wire [15:0] qy_sum = {weight, 8'd0}
                       + (qy[0] ? phase_y        : 16'd0)
                       + (qy[1] ? phase_y << 1   : 16'd0)
                       + (qy[2] ? phase_y << 2   : 16'd0)
                       + (qy[3] ? phase_y << 3   : 16'd0)
                       + (qy[4] ? phase_y << 4   : 16'd0);

    reg        sum_valid;
    reg [15:0] sum_qx;
    reg [15:0] sum_qy;
    reg [7:0]  sum_frequency;
    reg [11:0] sum_pixel;
    reg        sum_parity;

    always @(posedge core_clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= entry_valid;
        end
        sum_qx <= qx_sum;
        sum_qy <= qy_sum;
        sum_frequency <= frequency;
        sum_pixel <= pixel;
        sum_parity <= parity;
    end

    // phase, top ten bits
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] phase_full = sum_qx + sum_qy;
    // verilator lint_on UNUSEDSIGNAL

    reg        phase_valid;
    reg [9:0]  phase;
    reg [7:0]  phase_frequency;
    reg [11:0] phase_pixel;
    reg        phase_parity;

    always @(posedge core_clk) begin
        if (reset) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= sum_valid;
        end
        phase <= phase_full[15:6];
        phase_frequency <= sum_frequency;
        phase_pixel <= sum_pixel;
        phase_parity <= sum_parity;
    end

    // quadrant fold and table
    wire [1:0] quadrant = phase[9:8];
    wire [7:0] index = phase[7:0];
    wire [7:0] cos_index = quadrant[0] ? index : ~index;
    wire [7:0] sin_index = quadrant[0] ? ~index : index;
    wire       cos_negative = quadrant[0] ^ quadrant[1];
    wire       sin_negative = quadrant[1];
    wire [9:0] cos_magnitude;
    wire [9:0] sin_magnitude;

    ssb_quarter_sine u_cos_table (
        .index    (cos_index),
        .magnitude(cos_magnitude)
    );

    ssb_quarter_sine u_sin_table (
        .index    (sin_index),
        .magnitude(sin_magnitude)
    );

    // The sign goes on the pixel, which is ready early, to keep the negation
    // off the table path.
    wire [12:0] pixel_positive = {1'b0, phase_pixel};
    wire [12:0] pixel_negative = -pixel_positive;

    reg        fold_valid;
    reg [9:0]  fold_cos;
    reg [9:0]  fold_sin;
    reg [12:0] fold_cos_pixel;
    reg [12:0] fold_sin_pixel;
    reg [7:0]  fold_frequency;
    reg        fold_parity;

    always @(posedge core_clk) begin
        if (reset) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= phase_valid;
        end
        fold_cos <= cos_magnitude;
        fold_sin <= sin_magnitude;
        fold_cos_pixel <= cos_negative ? pixel_negative : pixel_positive;
        fold_sin_pixel <= sin_negative ? pixel_negative : pixel_positive;
        fold_frequency <= phase_frequency;
        fold_parity <= phase_parity;
    end

    // partial products, signed pixel times five table bits
    wire signed [12:0] cos_pixel = fold_cos_pixel;
    wire signed [12:0] sin_pixel = fold_sin_pixel;
    wire signed [5:0]  cos_high_bits = {1'b0, fold_cos[9:5]};
    wire signed [5:0]  cos_low_bits = {1'b0, fold_cos[4:0]};
    wire signed [5:0]  sin_high_bits = {1'b0, fold_sin[9:5]};
    wire signed [5:0]  sin_low_bits = {1'b0, fold_sin[4:0]};
    // verilator lint_off UNUSEDSIGNAL
    wire signed [18:0] cos_high_full = cos_pixel * cos_high_bits;
    wire signed [18:0] cos_low_full = cos_pixel * cos_low_bits;
    wire signed [18:0] sin_high_full = sin_pixel * sin_high_bits;
    wire signed [18:0] sin_low_full = sin_pixel * sin_low_bits;
    // verilator lint_on UNUSEDSIGNAL

    reg        product_valid;
    reg [17:0] product_cos_high;
    reg [17:0] product_cos_low;
    reg [17:0] product_sin_high;
    reg [17:0] product_sin_low;
    reg [7:0]  product_frequency;
    reg        product_parity;

    always @(posedge core_clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= fold_valid;
        end
        product_cos_high <= cos_high_full[17:0];
        product_cos_low <= cos_low_full[17:0];
        product_sin_high <= sin_high_full[17:0];
        product_sin_low <= sin_low_full[17:0];
        product_frequency <= fold_frequency;
        product_parity <= fold_parity;
    end

    // full products and rounding
    wire [22:0] cos_product = {product_cos_high, 5'd0} + {{5{product_cos_low[17]}}, product_cos_low};
    wire [22:0] sin_product = {product_sin_high, 5'd0} + {{5{product_sin_low[17]}}, product_sin_low};
    wire [13:0] cos_rounded;
    wire [13:0] sin_rounded;

    ssb_rounder u_cos_rounder (
        .product(cos_product),
        .rounded(cos_rounded)
    );

    ssb_rounder u_sin_rounder (
        .product(sin_product),
        .rounded(sin_rounded)
    );

    // queue entry: parity, bank, bank address, imaginary, real
    assign push = product_valid;
    assign push_data = {product_parity, product_frequency[1:0], product_frequency[7:2], sin_rounded, cos_rounded};

    assign frame_busy[0] = (sum_valid & ~sum_parity) | (phase_valid & ~phase_parity)
                         | (fold_valid & ~fold_parity) | (product_valid & ~product_parity);
    assign frame_busy[1] = (sum_valid & sum_parity) | (phase_valid & phase_parity)
                         | (fold_valid & fold_parity) | (product_valid & product_parity);

endmodule
