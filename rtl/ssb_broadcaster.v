// Broadcaster. It turns the parser's items into beats on the broadcast bus that
// feeds the head of both slice rows. Frames go out only while every slice holds
// a frame credit, and configuration packets wait until all credits are home, so
// they never meet a frame in the slices. It also keeps the scan position and
// its phase bases, and issues the CLEAR and READ sequences, the reads paced by
// the collector's credits.
module ssb_broadcaster (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        scan_en,

    // items from the parser
    input  wire        item_valid,
    input  wire [2:0]  item_kind,
    input  wire        item_last,
    input  wire [63:0] item_data,
    output wire        item_accept,

    // credits from the west end of both rows
    input  wire [8:0]  credit,

    // broadcast bus
    output reg         bc_valid,
    output reg  [2:0]  bc_type,
    output reg  [63:0] bc_data
);

    // Item kinds
    localparam KIND_PAYLOAD  = 3'd0;
    localparam KIND_SELECT   = 3'd1;
    localparam KIND_GEOMETRY = 3'd2;
    localparam KIND_CLEAR    = 3'd3;
    localparam KIND_FRAME    = 3'd4;
    localparam KIND_READOUT  = 3'd5;
    localparam KIND_ABORT    = 3'd6;

    // Beat types
    localparam BEAT_FRAME_HEAD = 3'd0;
    localparam BEAT_PIXELS     = 3'd1;
    localparam BEAT_SELECT     = 3'd2;
    localparam BEAT_WRITE      = 3'd3;
    localparam BEAT_CLEAR      = 3'd4;
    localparam BEAT_READ       = 3'd5;

    // Sequencer states
    localparam STATE_ITEMS = 2'd0;
    localparam STATE_CLEAR = 2'd1;
    localparam STATE_READ  = 2'd2;

    // What a payload word becomes
    localparam MODE_DROP   = 2'd0;
    localparam MODE_WRITE  = 2'd1;
    localparam MODE_PIXELS = 2'd2;

    localparam KERNEL_WORDS = 13'd2560;

    reg  [1:0]  state;
    reg  [1:0]  mode;
    reg         frame_open;
    reg         armed;
    reg  [10:0] beat_count;
    reg  [11:0] write_room;
    reg  [15:0] frame_credit;
    reg         all_home;
    reg         all_available;
    reg  [5:0]  collector_credit;

    reg  [5:0]  position_x;
    reg  [5:0]  position_y;
    reg  [15:0] base_x;
    reg  [15:0] base_y;
    reg  [5:0]  last_x;
    reg  [5:0]  last_y;
    reg  [15:0] step_x;
    reg  [15:0] step_y;

    // Acceptance
    reg  item_ready;

    always @(*) begin
        case (item_kind)
            KIND_SELECT:   item_ready = all_home;
            KIND_GEOMETRY: item_ready = all_home;
            KIND_CLEAR:    item_ready = all_home;
            KIND_READOUT:  item_ready = all_home;
            KIND_FRAME:    item_ready = all_available | ~armed;
            default:       item_ready = 1'b1;
        endcase
    end

    assign item_accept = item_valid & item_ready & (state == STATE_ITEMS);

    wire take_select   = item_accept & (item_kind == KIND_SELECT);
    wire take_geometry = item_accept & (item_kind == KIND_GEOMETRY);
    wire take_clear    = item_accept & (item_kind == KIND_CLEAR);
    wire take_readout  = item_accept & (item_kind == KIND_READOUT);
    wire take_frame    = item_accept & (item_kind == KIND_FRAME);
    wire take_payload  = item_accept & (item_kind == KIND_PAYLOAD);
    wire take_abort    = item_accept & (item_kind == KIND_ABORT);

    wire send_head     = take_frame & armed;
    wire send_write    = take_payload & (mode == MODE_WRITE) & (write_room != 12'd0);
    wire send_pixels   = take_payload & (mode == MODE_PIXELS);
    wire frame_done    = send_pixels & item_last;
    wire frame_dropped = take_abort & frame_open;
    wire send_clear    = (state == STATE_CLEAR);
    wire send_read     = (state == STATE_READ) & (collector_credit != 6'd0);
    wire last_beat     = send_clear ? (beat_count == 11'd63) : (beat_count == 11'd2047);

    // Sequencer
    always @(posedge core_clk) begin
        if (reset) begin
            state <= STATE_ITEMS;
        end else if (take_clear) begin
            state <= STATE_CLEAR;
        end else if (take_readout) begin
            state <= STATE_READ;
        end else if ((send_clear || send_read) && last_beat) begin
            state <= STATE_ITEMS;
        end
    end

    always @(posedge core_clk) begin
        if (take_clear || take_readout) begin
            beat_count <= 11'd0;
        end else if (send_clear || send_read) begin
            beat_count <= beat_count + 11'd1;
        end
    end

    // Payload mode and frame state
    always @(posedge core_clk) begin
        if (reset) begin
            mode <= MODE_DROP;
            frame_open <= 1'b0;
        end else if (take_select) begin
            mode <= MODE_WRITE;
        end else if (send_head) begin
            mode <= MODE_PIXELS;
            frame_open <= 1'b1;
        end else if (take_frame || take_abort || frame_done) begin
            mode <= MODE_DROP;
            frame_open <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (reset) begin
            armed <= 1'b0;
        end else if (take_clear) begin
            armed <= 1'b1;
        end
    end

    // Kernel words past the end of the memory are dropped here, so the slices
    // never see a write address that has wrapped.
    wire [12:0] room_left = KERNEL_WORDS - {1'b0, item_data[27:16]};

    always @(posedge core_clk) begin
        if (take_select) begin
            write_room <= room_left[12] ? 12'd0 : room_left[11:0];
        end else if (send_write) begin
            write_room <= write_room - 12'd1;
        end
    end

    // Frame credits, two bits per slice. A sent head and an abandoned frame
    // reach the counters one cycle late, to keep the item decode off the
    // counter adders. That is safe because the next FRAME or configuration item
    // comes at least 29 cycles after a head.
    reg        head_sent;
    reg        frame_returned;
    reg [15:0] frame_credit_next;
    reg        home_next;
    reg        available_next;
    integer    slice;

    always @(*) begin
        home_next = 1'b1;
        available_next = 1'b1;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            frame_credit_next[2*slice +: 2] = frame_credit[2*slice +: 2] + {1'b0, credit[slice]} + {1'b0, frame_returned} - {1'b0, head_sent};
            home_next = home_next & (frame_credit_next[2*slice +: 2] == 2'd2);
            available_next = available_next & (frame_credit_next[2*slice +: 2] != 2'd0);
        end
    end

    always @(posedge core_clk) begin
        if (reset) begin
            head_sent <= 1'b0;
            frame_returned <= 1'b0;
            frame_credit <= {8{2'd2}};
            all_home <= 1'b1;
            all_available <= 1'b1;
        end else begin
            head_sent <= send_head;
            frame_returned <= frame_dropped;
            frame_credit <= frame_credit_next;
            all_home <= home_next;
            all_available <= available_next;
        end
    end

    // Collector credits
    always @(posedge core_clk) begin
        if (reset) begin
            collector_credit <= 6'd32;
        end else begin
            collector_credit <= collector_credit + {5'd0, credit[8]} - {5'd0, send_read};
        end
    end

    // Geometry, written only by GEOMETRY
    wire geometry_clk;

    ssb_clock_gate u_geometry_gate (
        .enable      (take_geometry),
        .scan_enable (scan_en),
        .clock       (core_clk),
        .gated_clock (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        last_x <= item_data[5:0];
        last_y <= item_data[13:8];
        step_x <= item_data[31:16];
        step_y <= item_data[47:32];
    end

    // Scan position and phase bases
    wire wrap_x = (position_x == last_x);
    wire wrap_y = (position_y == last_y);

    always @(posedge core_clk) begin
        if (reset || take_geometry || take_clear) begin
            position_x <= 6'd0;
            position_y <= 6'd0;
            base_x <= 16'd0;
            base_y <= 16'd0;
        end else if (frame_done) begin
            if (wrap_x) begin
                position_x <= 6'd0;
                base_x <= 16'd0;
                if (wrap_y) begin
                    position_y <= 6'd0;
                    base_y <= 16'd0;
                end else begin
                    position_y <= position_y + 6'd1;
                    base_y <= base_y + step_y;
                end
            end else begin
                position_x <= position_x + 6'd1;
                base_x <= base_x + step_x;
            end
        end
    end

    // Beat register
    always @(posedge core_clk) begin
        if (reset) begin
            bc_valid <= 1'b0;
        end else begin
            bc_valid <= send_clear | send_read | take_select | send_head | send_write | send_pixels;
        end
    end

    always @(posedge core_clk) begin
        if (send_clear) begin
            bc_type <= BEAT_CLEAR;
        end else if (send_read) begin
            bc_type <= BEAT_READ;
        end else if (take_select) begin
            bc_type <= BEAT_SELECT;
        end else if (take_frame) begin
            bc_type <= BEAT_FRAME_HEAD;
        end else if (mode == MODE_WRITE) begin
            bc_type <= BEAT_WRITE;
        end else begin
            bc_type <= BEAT_PIXELS;
        end
    end

    always @(posedge core_clk) begin
        if (send_clear || send_read) begin
            bc_data <= {53'd0, beat_count};
        end else if (take_frame) begin
            bc_data <= {32'd0, base_y, base_x};
        end else begin
            bc_data <= item_data;
        end
    end

endmodule
