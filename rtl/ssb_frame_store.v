// Double frame buffer with the scan phase bases of each buffer. A FRAME_HEAD
// starts filling the buffer after the last one filled, or fills the same buffer
// again when it comes before the 29th PIXELS beat (an abandoned frame). The 29th
// beat marks the buffer full. Every buffer word (five pixels) and every phase
// base is written through its own clock gate.
module ssb_frame_store (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        frame_head,
    input  wire        pixels_beat,
    input  wire [59:0] beat_data,
    input  wire        release_valid,
    input  wire        release_parity,
    input  wire [3:0]  read_row,
    input  wire [3:0]  read_column,
    input  wire        read_parity,
    output wire [11:0] read_value,
    output wire [1:0]  buffer_full,
    output wire [31:0] base_even,
    output wire [31:0] base_odd
);

    // fill control
    reg       filling;
    reg       fill_parity;
    reg [4:0] fill_beat;
    reg [1:0] full;

    wire fill_word = pixels_beat & filling;
    wire fill_done = fill_word & (fill_beat == 5'd28);

    always @(posedge core_clk) begin
        if (reset) begin
            filling <= 1'b0;
            fill_parity <= 1'b0;
            fill_beat <= 5'd0;
            full <= 2'b00;
        end else begin
            if (frame_head) begin
                filling <= 1'b1;
                fill_beat <= 5'd0;
            end else if (fill_word) begin
                fill_beat <= fill_beat + 5'd1;
                if (fill_done) begin
                    filling <= 1'b0;
                    fill_parity <= ~fill_parity;
                end
            end
            full[0] <= (full[0] & ~(release_valid & ~release_parity)) | (fill_done & ~fill_parity);
            full[1] <= (full[1] & ~(release_valid & release_parity)) | (fill_done & fill_parity);
        end
    end

    assign buffer_full = full;

    // buffers
    wire [12*144-1:0] pixels [0:1];
    wire [31:0]       base [0:1];

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            wire base_clock;
            reg [31:0] base_word;

            ssb_clock_gate u_base_gate (
                .clock      (core_clk),
                .enable     (frame_head & (fill_parity == b)),
                .scan_enable(scan_en),
                .gated_clock(base_clock)
            );

            always @(posedge base_clock) begin
                base_word <= beat_data[31:0];
            end

            assign base[b] = base_word;

            for (k = 0; k < 29; k = k + 1) begin : g_word
                localparam WIDTH = (k == 28) ? 48 : 60;
                wire word_clock;
                reg [WIDTH-1:0] word;

                ssb_clock_gate u_gate (
                    .clock      (core_clk),
                    .enable     (fill_word & (fill_parity == b) & (fill_beat == k)),
                    .scan_enable(scan_en),
                    .gated_clock(word_clock)
                );

                always @(posedge word_clock) begin
                    word <= beat_data[WIDTH-1:0];
                end

                assign pixels[b][60*k +: WIDTH] = word;
            end
        end
    endgenerate

    assign base_even = base[0];
    assign base_odd = base[1];

    // pixel read, pixel index = 12 * row + column
    wire [12*144-1:0] selected_buffer = read_parity ? pixels[1] : pixels[0];
    wire [143:0]      selected_row = selected_buffer[144*read_row +: 144];

    assign read_value = selected_row[12*read_column +: 12];

endmodule
