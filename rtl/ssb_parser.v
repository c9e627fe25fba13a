// Packet parser. It reads the input FIFO one word at a time, decodes each header
// and passes the broadcaster one item per packet head and one per payload word
// that matters. Packets of an unknown type or a wrong length are skipped by their
// length. After a core reset or a flush it is idle, and in that state it
// discards every word up to the next one that the framer marked as a header.
module ssb_parser (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        scan_en,

    // input FIFO
    input  wire        read_valid,
    input  wire [64:0] read_data,
    output wire        read_pop,
    input  wire        flush,

    // items to the broadcaster
    output reg         item_valid,
    output reg  [2:0]  item_kind,
    output reg         item_last,
    output reg  [63:0] item_data,
    input  wire        item_accept
);

    // Item kinds
    localparam KIND_PAYLOAD  = 3'd0;
    localparam KIND_SELECT   = 3'd1;
    localparam KIND_GEOMETRY = 3'd2;
    localparam KIND_CLEAR    = 3'd3;
    localparam KIND_FRAME    = 3'd4;
    localparam KIND_READOUT  = 3'd5;
    localparam KIND_ABORT    = 3'd6;

    // Packet types
    localparam TYPE_KERNEL   = 4'd1;
    localparam TYPE_LISTS    = 4'd2;
    localparam TYPE_GEOMETRY = 4'd3;
    localparam TYPE_CLEAR    = 4'd4;
    localparam TYPE_FRAME    = 4'd5;
    localparam TYPE_READOUT  = 4'd6;

    // Payload handling
    localparam MODE_SKIP     = 2'd0;
    localparam MODE_PASS     = 2'd1;
    localparam MODE_GEOMETRY = 2'd2;

    reg  [15:0] remaining;
    reg  [1:0]  mode;
    reg         abort_pending;

    wire        slot_free;
    wire        in_payload;
    wire        marked;
    wire [3:0]  packet_type;
    wire [15:0] length;
    wire        is_kernel;
    wire        is_lists;
    wire        lists_ok;
    wire        geometry_ok;
    wire        clear_ok;
    wire        frame_ok;
    wire        readout_ok;

    assign slot_free = ~item_valid | item_accept;
    // Nothing leaves the FIFO while the parser is held in reset
    assign read_pop = read_valid & slot_free & ~abort_pending & ~reset;

    assign in_payload = (remaining != 16'd0);
    assign marked = read_data[64];
    assign packet_type = read_data[63:60];
    assign length = read_data[15:0];

    // Header decode
    assign is_kernel = (packet_type == TYPE_KERNEL);
    assign is_lists = (packet_type == TYPE_LISTS);
    assign lists_ok = is_lists & (length == 16'd24);
    assign geometry_ok = (packet_type == TYPE_GEOMETRY) & (length == 16'd1);
    assign clear_ok = (packet_type == TYPE_CLEAR) & (length == 16'd0);
    assign frame_ok = (packet_type == TYPE_FRAME) & (length == 16'd29);
    assign readout_ok = (packet_type == TYPE_READOUT) & (length == 16'd0);

    // Packet state
    always @(posedge core_clk) begin
        if (reset) begin
            remaining <= 16'd0;
        end else if (flush) begin
            remaining <= 16'd0;
        end else if (read_pop) begin
            if (in_payload) begin
                remaining <= remaining - 16'd1;
            end else if (marked) begin
                remaining <= length;
            end
        end
    end

    always @(posedge core_clk) begin
        if (read_pop && !in_payload && marked) begin
            if (is_kernel || lists_ok || frame_ok) begin
                mode <= MODE_PASS;
            end else if (geometry_ok) begin
                mode <= MODE_GEOMETRY;
            end else begin
                mode <= MODE_SKIP;
            end
        end
    end

    // A flush in mid-packet leaves the packet partial. Only packets that hand
    // payload words on need telling the broadcaster about it.
    always @(posedge core_clk) begin
        if (reset) begin
            abort_pending <= 1'b0;
        end else if (flush && in_payload && mode == MODE_PASS) begin
            abort_pending <= 1'b1;
        end else if (slot_free) begin
            abort_pending <= 1'b0;
        end
    end

    // Item control
    always @(posedge core_clk) begin
        if (reset) begin
            item_valid <= 1'b0;
        end else if (slot_free) begin
            if (abort_pending) begin
                item_valid <= 1'b1;
                item_kind <= KIND_ABORT;
            end else if (read_pop && in_payload) begin
                item_valid <= (mode != MODE_SKIP);
                item_kind <= (mode == MODE_GEOMETRY) ? KIND_GEOMETRY : KIND_PAYLOAD;
                item_last <= (remaining == 16'd1);
            end else if (read_pop && marked) begin
                item_valid <= is_kernel | lists_ok | clear_ok | frame_ok | readout_ok;
                if (is_kernel || is_lists) begin
                    item_kind <= KIND_SELECT;
                end else if (clear_ok) begin
                    item_kind <= KIND_CLEAR;
                end else if (frame_ok) begin
                    item_kind <= KIND_FRAME;
                end else begin
                    item_kind <= KIND_READOUT;
                end
            end else begin
                item_valid <= 1'b0;
            end
        end
    end

    // Item data, loaded with every word taken from the FIFO. For a KERNEL or
    // LISTS head it is already laid out as the SELECT beat.
    wire        data_clk;
    wire [63:0] select_word;

    assign select_word[63:28] = 36'd0;
    assign select_word[27:16] = is_kernel ? read_data[43:32] : 12'd0;
    assign select_word[15:9] = 7'd0;
    assign select_word[8] = is_lists;
    assign select_word[7:3] = 5'd0;
    assign select_word[2:0] = read_data[50:48];

    ssb_clock_gate u_data_gate (
        .enable      (read_pop),
        .scan_enable (scan_en),
        .clock       (core_clk),
        .gated_clock (data_clk)
    );

    always @(posedge data_clk) begin
        item_data <= in_payload ? read_data[63:0] : select_word;
    end

endmodule
