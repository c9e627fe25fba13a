// Per-pixel entry counts, six 10-bit counts per word, each word behind a clock gate
module ssb_list_counts (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [4:0]   write_address,
    input  wire [59:0]  write_data,
    input  wire [3:0]   read_row,
    input  wire [3:0]   read_column,
    output wire [9:0]   read_count,
    output wire [143:0] nonzero
);

    wire [10*144-1:0] counts;

    genvar a;
    genvar p;
    generate
        for (a = 0; a < 24; a = a + 1) begin : g_word
            wire word_clock;
            reg [59:0] word;

            ssb_clock_gate u_gate (
                .clock      (core_clk),
                .enable     (write_valid & (write_address == a)),
                .scan_enable(scan_en),
                .gated_clock(word_clock)
            );

            always @(posedge word_clock) begin
                word <= write_data;
            end

            assign counts[60*a +: 60] = word;
        end

        for (p = 0; p < 144; p = p + 1) begin : g_pixel
            assign nonzero[p] = |counts[10*p +: 10];
        end
    endgenerate

    // count read, pixel index = 12 * row + column
    wire [119:0] selected_row = counts[120*read_row +: 120];

    assign read_count = selected_row[10*read_column +: 10];

endmodule
