// Quarter-wave table T[i] = round(1023 * sin(pi/2 * (i + 0.5) / 256))
module ssb_quarter_sine (
    input  wire [7:0] index,
    output wire [9:0] magnitude
);

    // The constants are computed at elaboration by a Taylor series in 30-bit
    // fixed point. Its error is below 1e-5, while every entry of 1023 * sin
    // lies at least 0.0017 away from a rounding boundary.
    function [9:0] quarter_sine;
        input integer table_index;
        reg [63:0] angle;
        reg [63:0] angle_squared;
        reg [63:0] term;
        reg [63:0] sum;
        // verilator lint_off UNUSEDSIGNAL
        reg [63:0] scaled;
        // verilator lint_on UNUSEDSIGNAL
        integer n;
        begin
            angle = (64'd3373259426 * (2 * table_index + 1)) >> 10;
            angle_squared = (angle * angle) >> 30;
            term = angle;
            sum = angle;
            for (n = 0; n < 7; n = n + 1) begin
                term = ((term * angle_squared) >> 30) / ((2 * n + 2) * (2 * n + 3));
                if (n % 2 == 0) begin
                    sum = sum - term;
                end else begin
                    sum = sum + term;
                end
            end
            scaled = (1023 * sum + (64'd1 << 29)) >> 30;
            quarter_sine = scaled[9:0];
        end
    endfunction

    wire [9:0] table_value [0:255];

    genvar i;
    generate
        for (i = 0; i < 256; i = i + 1) begin : g_entry
            assign table_value[i] = quarter_sine(i);
        end
    endgenerate

    assign magnitude = table_value[index];

endmodule
