// Input FIFO from link_clk to core_clk, 16 words of 65 bits.
// Pointers are Gray-coded across the clocks, and no reset clears them directly.
// A link reset raises flush_request, and the core side answers by copying the
// synchronized write pointer into its read pointer for as long as it sees the
// request, which empties the FIFO. The link side keeps in_ready low until the
// acknowledge has come back and gone away again.
module ssb_async_fifo (
    // link side
    input  wire        link_clk,
    input  wire        link_reset,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [64:0] write_data,
    output wire        write_ready,

    // core side
    input  wire        core_clk,
    output wire        read_valid,
    output wire [64:0] read_data,
    input  wire        read_pop,
    output wire        flush
);

    localparam DEPTH = 16;

    // Link side signals
    reg  [4:0] write_pointer;
    reg  [4:0] write_gray;
    reg        not_full;
    reg        flush_request;
    wire [4:0] read_gray_seen;
    wire       acknowledge_seen;
    wire       push;
    wire [4:0] write_pointer_next;
    wire [4:0] write_gray_next;

    // Core side signals
    reg  [4:0] read_pointer;
    reg  [4:0] read_gray;
    wire [4:0] write_gray_seen;
    wire       request_seen;
    wire       acknowledge;
    wire [4:0] write_pointer_seen;
    wire [4:0] read_pointer_next;

    // Write side
    assign write_ready = not_full & ~link_reset & ~flush_request & ~acknowledge_seen;
    assign push = write_valid & write_ready;
    assign write_pointer_next = write_pointer + {4'd0, push};
    assign write_gray_next = write_pointer_next ^ {1'b0, write_pointer_next[4:1]};

    // The write pointer returns to zero only during a link reset, once the
    // core side has acknowledged the flush. The core then copies it instead of
    // reading, so the jump is never seen by a read, and the pointers are known
    // after the power-up reset even in a four-state simulation.
    always @(posedge link_clk) begin
        if (link_reset & acknowledge_seen) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
        end
        not_full <= (write_gray_next != {~read_gray_seen[4:3], read_gray_seen[2:0]});
    end

    // Flush request
    always @(posedge link_clk) begin
        if (link_reset) begin
            flush_request <= 1'b1;
        end else if (acknowledge_seen) begin
            flush_request <= 1'b0;
        end
    end

    ssb_sync #(.WIDTH(5)) u_read_gray_sync (
        .clk (link_clk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    ssb_sync u_acknowledge_sync (
        .clk (link_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // Storage, one clock gate per word
    wire [64:0] storage [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : word
            wire        write_clk;
            reg  [64:0] value;

            ssb_clock_gate u_gate (
                .enable      (push && (write_pointer[3:0] == entry)),
                .scan_enable (scan_en),
                .clock       (link_clk),
                .gated_clock (write_clk)
            );

            always @(posedge write_clk) begin
                value <= write_data;
            end

            assign storage[entry] = value;
        end
    endgenerate

    // Read side
    ssb_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    ssb_sync u_request_sync (
        .clk (core_clk),
        .d   (flush_request),
        .q   (request_seen)
    );

    // The acknowledge is the synchronized request itself. The read pointer
    // moves only on the first copies of a flush, while the write pointer stands
    // still, so it has settled in the link domain long before the acknowledge
    // falls there.
    assign acknowledge = request_seen;
    assign flush = request_seen;

    assign write_pointer_seen[4] = write_gray_seen[4];
    assign write_pointer_seen[3] = write_pointer_seen[4] ^ write_gray_seen[3];
    assign write_pointer_seen[2] = write_pointer_seen[3] ^ write_gray_seen[2];
    assign write_pointer_seen[1] = write_pointer_seen[2] ^ write_gray_seen[1];
    assign write_pointer_seen[0] = write_pointer_seen[1] ^ write_gray_seen[0];

    // Output register. The word leaves the link-clocked storage through this
    // register, so the parser's decode does not sit behind the read mux. It is
    // part of the FIFO contents and is emptied by a flush like the rest.
    reg         head_valid;
    reg  [64:0] head_data;
    wire        available;
    wire        load;
    wire        head_clk;

    assign available = (read_gray != write_gray_seen) & ~request_seen;
    assign load = available & (~head_valid | read_pop);
    assign read_pointer_next = request_seen ? write_pointer_seen : read_pointer + {4'd0, load};

    always @(posedge core_clk) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[4:1]};
        head_valid <= ~request_seen & (load | (head_valid & ~read_pop));
    end

    ssb_clock_gate u_head_gate (
        .enable      (load),
        .scan_enable (scan_en),
        .clock       (core_clk),
        .gated_clock (head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= storage[read_pointer[3:0]];
    end

    assign read_valid = head_valid & ~request_seen;
    assign read_data = head_data;

    // Checks
    no_overflow: assert property (@(posedge link_clk) push |-> (write_gray != {~read_gray_seen[4:3], read_gray_seen[2:0]}));
    no_underflow: assert property (@(posedge core_clk) read_pop |-> read_valid);

endmodule
