// Kernel walker. A producer picks the non-empty pixels of a full buffer in order,
// one a cycle, from a mask of pixels not yet taken, and reads each pixel's count
// and value. The issue stage spends ceil(count / 4) words on the pixel (fewer
// cycles with five lanes), so empty pixels take no cycle. It issues only while
// every lane it feeds holds a queue credit, and it ends a frame after the last
// pixel or at word 2,559, whichever comes first.
module ssb_walker #(
    parameter LANES = 4,
    parameter QUEUE_DEPTH = 10
) (
    input  wire             core_clk,
    input  wire             reset,
    input  wire [1:0]       buffer_full,
    input  wire [143:0]     pixel_nonzero,
    output wire             release_valid,
    output wire             release_parity,
    output reg  [3:0]       pixel_row,
    output reg  [3:0]       pixel_column,
    output reg              pixel_parity,
    input  wire [11:0]      pixel_value,
    input  wire [9:0]       pixel_count,
    output wire             read_valid,
    output wire [9:0]       read_macro,
    output wire [7:0]       read_row,
    output wire             read_second,
    output wire [1:0]       read_offset,
    output wire [LANES-1:0] read_lanes,
    output wire [11:0]      read_pixel,
    output wire             read_parity,
    input  wire [LANES-1:0] queue_pop,
    output reg              frame_walked,
    output reg              walked_parity
);

    // lowest pixel still pending: first row, then first column in it
    reg [143:0] remaining;
    wire [11:0] row_pending;
    reg  [11:0] row_bits;

    genvar g;
    generate
        for (g = 0; g < 12; g = g + 1) begin : g_row
            assign row_pending[g] = |remaining[12*g +: 12];
        end
    endgenerate

    wire [11:0] first_row = row_pending & (~row_pending + 12'd1);

    integer r;

    always @* begin
        row_bits = 12'd0;
        for (r = 0; r < 12; r = r + 1) begin
            row_bits = row_bits | (remaining[12*r +: 12] & {12{first_row[r]}});
        end
    end

    wire [11:0]  first_column = row_bits & (~row_bits + 12'd1);
    reg  [143:0] lowest;
    reg  [3:0]   lowest_row;
    reg  [3:0]   lowest_column;

    integer c;

    always @* begin
        lowest_row = 4'd0;
        lowest_column = 4'd0;
        for (c = 0; c < 12; c = c + 1) begin
            lowest[12*c +: 12] = first_column & {12{first_row[c]}};
            lowest_row = lowest_row | (c[3:0] & {4{first_row[c]}});
            lowest_column = lowest_column | (c[3:0] & {4{first_column[c]}});
        end
    end

    wire [143:0] remaining_next = remaining & ~lowest;

    // producer
    reg producer_active;
    reg producer_parity;
    reg task_valid;
    reg task_empty;
    reg task_last;
    wire task_ready;

    wire cut;
    wire abort;
    wire produce = producer_active & task_ready & ~cut;
    wire frame_start = ~producer_active & buffer_full[producer_parity];
    wire frame_last = produce & ~|remaining_next;
    wire producer_end = frame_last | abort;

    always @(posedge core_clk) begin
        if (reset) begin
            producer_active <= 1'b0;
            producer_parity <= 1'b0;
            task_valid <= 1'b0;
        end else begin
            if (frame_start) begin
                producer_active <= 1'b1;
            end else if (producer_end) begin
                producer_active <= buffer_full[~producer_parity];
            end
            if (producer_end) begin
                producer_parity <= ~producer_parity;
            end
            if (cut) begin
                task_valid <= 1'b0;
            end else if (task_ready) begin
                task_valid <= produce;
            end
        end

        if (produce & ~frame_last) begin
            remaining <= remaining_next;
        end else if (producer_end | frame_start) begin
            remaining <= pixel_nonzero;
        end

        if (produce) begin
            pixel_row <= lowest_row;
            pixel_column <= lowest_column;
            pixel_parity <= producer_parity;
            task_empty <= ~|row_pending;
            task_last <= frame_last;
        end
    end

    // The buffer is released in the cycle of its last pick (or of the cut), so
    // that a frame start in the next cycle never sees it full, and always before
    // the frame's credit goes back.
    assign release_valid = producer_end;
    assign release_parity = producer_parity;

    // current pixel
    reg        current_valid;
    reg        current_empty;
    reg        current_last;
    reg        current_parity;
    reg [9:0]  current_remaining;
    reg [11:0] current_value;

    // word position, kept as macro (one-hot) and row
    reg [9:0] word_macro;
    reg [7:0] word_row;
    wire [1:0] offset;

    wire at_last_word = word_macro[9] & (word_row == 8'd255);
    wire before_last_word = word_macro[8] & (word_row == 8'd255);

    // lanes this word would feed
    wire second_word = (LANES > 4) & (current_remaining > 10'd4) & ~at_last_word;
    wire [LANES-1:0] lane_entry;
    wire [LANES-1:0] lane_credit;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [2:0] position = {1'b0, offset} + k;
            reg  [3:0] credit;

            assign lane_entry[k] = ({7'd0, position} < current_remaining) & (~position[2] | second_word);
            assign lane_credit[k] = |credit;

            always @(posedge core_clk) begin
                if (reset) begin
                    credit <= QUEUE_DEPTH;
                end else begin
                    credit <= credit - {3'd0, read_lanes[k]} + {3'd0, queue_pop[k]};
                end
            end
        end
    endgenerate

    wire issue = current_valid & ~current_empty & &(lane_credit | ~lane_entry);

    // With a second word the pixel ends within it, and the next pixel starts on
    // the word after. Offset 3 also uses up the whole second word.
    localparam [3:0] LANE_COUNT = LANES[3:0];
    wire [3:0] consumed = {2'd0, offset} + LANE_COUNT;
    wire pixel_done = second_word ? (current_remaining <= {6'd0, consumed}) : (current_remaining <= 10'd4);
    wire advance_two = second_word & (pixel_done | (offset == 2'd3));
    wire passes_end = at_last_word | (advance_two & before_last_word);

    // A frame cut at word 2,559 drops its pending pixels at once: the picked
    // one, and the rest of the frame in the producer unless its last pixel is
    // the one already picked.
    wire empty_frame = current_valid & current_empty;
    wire frame_end = empty_frame | (issue & ((pixel_done & current_last) | passes_end));
    wire current_finish = empty_frame | (issue & (pixel_done | passes_end));
    wire load = ~current_valid | (current_finish & ~cut);

    assign cut = issue & passes_end & ~current_last;
    assign abort = cut & ~(task_valid & task_last);
    assign task_ready = ~task_valid | load;

    always @(posedge core_clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            frame_walked <= 1'b0;
        end else begin
            if (load) begin
                current_valid <= task_valid;
            end else if (current_finish) begin
                current_valid <= 1'b0;
            end
            frame_walked <= frame_end;
        end
        walked_parity <= current_parity;

        if (load) begin
            current_empty <= task_empty;
            current_last <= task_last;
            current_parity <= pixel_parity;
            current_remaining <= task_empty ? 10'd0 : pixel_count;
            current_value <= pixel_value;
        end else if (issue) begin
            current_remaining <= current_remaining - (advance_two ? 10'd8 : 10'd4);
        end
    end

    // word position advance
    wire [9:0] macro_one = {word_macro[8:0], word_macro[9]};
    wire [9:0] macro_two = {word_macro[7:0], word_macro[9:8]};
    wire row_carry = word_macro[9] | (advance_two & word_macro[8]);

    always @(posedge core_clk) begin
        if (reset) begin
            word_macro <= 10'd1;
            word_row <= 8'd0;
        end else if (frame_end) begin
            word_macro <= 10'd1;
            word_row <= 8'd0;
        end else if (issue) begin
            word_macro <= advance_two ? macro_two : macro_one;
            word_row <= word_row + {7'd0, row_carry};
        end
    end

    generate
        if (LANES > 4) begin : g_offset
            reg [1:0] offset_q;

            always @(posedge core_clk) begin
                if (reset) begin
                    offset_q <= 2'd0;
                end else if (frame_end) begin
                    offset_q <= 2'd0;
                end else if (issue) begin
                    offset_q <= (second_word & ~pixel_done) ? offset_q + 2'd1 : 2'd0;
                end
            end

            assign offset = offset_q;
        end else begin : g_no_offset
            assign offset = 2'd0;
        end
    endgenerate

    assign read_valid = issue;
    assign read_macro = word_macro;
    assign read_row = word_row;
    assign read_second = second_word;
    assign read_offset = offset;
    assign read_lanes = lane_entry & {LANES{issue}};
    assign read_pixel = current_value;
    assign read_parity = current_parity;

endmodule
