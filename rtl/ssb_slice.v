// One slice of the engine: 256 frequencies, their kernel lists and accumulators.
// The broadcast, result and credit buses pass through one register each, and the
// slice works from its own broadcast register. Frames are walked through the
// kernel memory into the lanes, queued, and added into four banks; READ and
// CLEAR share the bank pipeline and a READ answers on rs exactly three cycles
// after it sits in the broadcast register.
module ssb_slice #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        rst_in_n,
    output reg         rst_out_n,
    input  wire [2:0]  slice_id,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [1:0]  scan_out,
    input  wire        bc_in_valid,
    input  wire [2:0]  bc_in_type,
    input  wire [63:0] bc_in_data,
    output reg         bc_out_valid,
    output reg  [2:0]  bc_out_type,
    output reg  [63:0] bc_out_data,
    input  wire        rs_in_valid,
    input  wire [63:0] rs_in_data,
    output reg         rs_out_valid,
    output reg  [63:0] rs_out_data,
    input  wire [8:0]  cr_in,
    output reg  [8:0]  cr_out
);

    localparam QUEUE_DEPTH = 10;
    localparam KERNEL_TO_BANK = 9;
    localparam SAMPLE_TO_PUSH = 6;

    // scan chains are stitched in the layout
    assign scan_out = 2'b00;

    // reset chain
    always @(posedge core_clk) begin
        rst_out_n <= rst_in_n;
    end

    wire reset = ~rst_out_n;

    // broadcast register
    always @(posedge core_clk) begin
        if (reset) begin
            bc_out_valid <= 1'b0;
        end else begin
            bc_out_valid <= bc_in_valid;
        end
        bc_out_type <= bc_in_type;
        bc_out_data <= bc_in_data;
    end

    wire frame_head = bc_out_valid & (bc_out_type == 3'd0);
    wire pixels_beat = bc_out_valid & (bc_out_type == 3'd1);
    wire select_beat = bc_out_valid & (bc_out_type == 3'd2);
    wire write_beat = bc_out_valid & (bc_out_type == 3'd3);
    wire clear_beat = bc_out_valid & (bc_out_type == 3'd4);
    wire read_beat = bc_out_valid & (bc_out_type == 3'd5);

    // SELECT and WRITE
    reg       selected;
    reg       select_counts;
    reg [4:0] count_address;
    reg       count_beyond;

    wire select_mine = select_beat & (bc_out_data[2:0] == slice_id);
    wire write_counts = write_beat & selected & select_counts & ~count_beyond;

    always @(posedge core_clk) begin
        if (reset) begin
            selected <= 1'b0;
        end else if (select_beat) begin
            selected <= select_mine;
        end

        if (select_mine) begin
            select_counts <= bc_out_data[8];
            count_address <= bc_out_data[20:16];
            count_beyond <= (bc_out_data[27:16] > 12'd23);
        end else if (write_counts) begin
            count_address <= count_address + 5'd1;
            count_beyond <= (count_address == 5'd23);
        end
    end

    // READ owner: slice = qy[3] ? ~qy[2:0] : qy[2:0], qy = f[10:6]
    wire [10:0] read_frequency = bc_out_data[10:0];
    wire [2:0]  read_owner = read_frequency[9] ? ~read_frequency[8:6] : read_frequency[8:6];
    wire        read_mine = read_beat & (read_owner == slice_id);
    wire [5:0]  service_address = clear_beat ? bc_out_data[5:0] : {read_frequency[10:9], read_frequency[5:2]};

    // frame buffers and list counts
    wire        release_valid;
    wire        release_parity;
    wire [3:0]  pixel_row;
    wire [3:0]  pixel_column;
    wire        pixel_parity;
    wire [11:0] pixel_value;
    wire [9:0]  pixel_count;
    wire [143:0] pixel_nonzero;
    wire [1:0]  buffer_full;
    wire [31:0] base_even;
    wire [31:0] base_odd;

    ssb_frame_store u_frame_store (
        .core_clk      (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .frame_head    (frame_head),
        .pixels_beat   (pixels_beat),
        .beat_data     (bc_out_data[59:0]),
        .release_valid (release_valid),
        .release_parity(release_parity),
        .read_row      (pixel_row),
        .read_column   (pixel_column),
        .read_parity   (pixel_parity),
        .read_value    (pixel_value),
        .buffer_full   (buffer_full),
        .base_even     (base_even),
        .base_odd      (base_odd)
    );

    ssb_list_counts u_list_counts (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .write_valid  (write_counts),
        .write_address(count_address),
        .write_data   (bc_out_data[59:0]),
        .read_row     (pixel_row),
        .read_column  (pixel_column),
        .read_count   (pixel_count),
        .nonzero      (pixel_nonzero)
    );

    // walker
    wire             read_valid;
    wire [9:0]       read_macro;
    wire [7:0]       read_row;
    wire             read_second;
    wire [1:0]       read_offset;
    wire [LANES-1:0] read_lanes;
    wire [11:0]      read_pixel;
    wire             read_parity;
    wire [LANES-1:0] queue_pop;
    wire             frame_walked;
    wire             walked_parity;

    ssb_walker #(
        .LANES      (LANES),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_walker (
        .core_clk      (core_clk),
        .reset         (reset),
        .buffer_full   (buffer_full),
        .pixel_nonzero (pixel_nonzero),
        .release_valid (release_valid),
        .release_parity(release_parity),
        .pixel_row     (pixel_row),
        .pixel_column  (pixel_column),
        .pixel_parity  (pixel_parity),
        .pixel_value   (pixel_value),
        .pixel_count   (pixel_count),
        .read_valid    (read_valid),
        .read_macro    (read_macro),
        .read_row      (read_row),
        .read_second   (read_second),
        .read_offset   (read_offset),
        .read_lanes    (read_lanes),
        .read_pixel    (read_pixel),
        .read_parity   (read_parity),
        .queue_pop     (queue_pop),
        .frame_walked  (frame_walked),
        .walked_parity (walked_parity)
    );

    // kernel memory
    wire [LANES-1:0]    entry_valid;
    wire [LANES*16-1:0] entries;
    wire [11:0]         entry_pixel;
    wire                entry_parity;
    wire [LANES-1:0]    sample_lanes;
    wire [1:0]          kernel_busy;

    ssb_kernel_memory #(
        .LANES(LANES)
    ) u_kernel_memory (
        .core_clk      (core_clk),
        .reset         (reset),
        .select_kernel (select_mine & ~bc_out_data[8]),
        .select_address(bc_out_data[27:16]),
        .write_valid   (write_beat & selected & ~select_counts),
        .write_data    (bc_out_data),
        .read_valid    (read_valid),
        .read_macro    (read_macro),
        .read_row      (read_row),
        .read_second   (read_second),
        .read_offset   (read_offset),
        .read_lanes    (read_lanes),
        .read_pixel    (read_pixel),
        .read_parity   (read_parity),
        .entry_valid   (entry_valid),
        .entries       (entries),
        .entry_pixel   (entry_pixel),
        .entry_parity  (entry_parity),
        .sample_lanes  (sample_lanes),
        .frame_busy    (kernel_busy)
    );

    // lanes
    wire [15:0]         phase_x = entry_parity ? base_odd[15:0] : base_even[15:0];
    wire [15:0]         phase_y = entry_parity ? base_odd[31:16] : base_even[31:16];
    wire [LANES-1:0]    push;
    wire [LANES*37-1:0] push_data;
    wire [LANES*2-1:0]  lane_busy;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            ssb_lane u_lane (
                .core_clk   (core_clk),
                .reset      (reset),
                .slice_id   (slice_id),
                .entry_valid(entry_valid[k]),
                .entry      (entries[16*k +: 16]),
                .pixel      (entry_pixel),
                .parity     (entry_parity),
                .phase_x    (phase_x),
                .phase_y    (phase_y),
                .push       (push[k]),
                .push_data  (push_data[37*k +: 37]),
                .frame_busy (lane_busy[2*k +: 2])
            );
        end
    endgenerate

    // crossbar
    wire [3:0]         update_valid;
    wire [4*6-1:0]     update_address;
    wire [4*14-1:0]    update_real;
    wire [4*14-1:0]    update_imag;
    wire [3:0]         update_parity;
    wire [1:0]         crossbar_busy;
    wire [4*LANES-1:0] grant;
    wire [LANES*4-1:0] write_pointer;
    wire [LANES*4-1:0] read_pointer;

    ssb_crossbar #(
        .LANES      (LANES),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_crossbar (
        .core_clk      (core_clk),
        .reset         (reset),
        .push          (push),
        .push_data     (push_data),
        .update_valid  (update_valid),
        .update_address(update_address),
        .update_real   (update_real),
        .update_imag   (update_imag),
        .update_parity (update_parity),
        .pop_done      (queue_pop),
        .frame_busy    (crossbar_busy),
        .grant         (grant),
        .write_pointer (write_pointer),
        .read_pointer  (read_pointer)
    );

    // accumulator banks
    wire [3:0]    bank_read_valid;
    wire [4*64-1:0] bank_read_data;
    wire [3:0]    bank_update_write;
    wire [4*6-1:0] bank_write_address;
    wire [4*2-1:0] bank_busy;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            ssb_accumulator_bank u_bank (
                .core_clk       (core_clk),
                .reset          (reset),
                .update_valid   (update_valid[b]),
                .update_address (update_address[6*b +: 6]),
                .update_real    (update_real[14*b +: 14]),
                .update_imag    (update_imag[14*b +: 14]),
                .update_parity  (update_parity[b]),
                .service_valid  (clear_beat | (read_mine & (read_frequency[1:0] == b))),
                .service_clear  (clear_beat),
                .service_address(service_address),
                .read_valid     (bank_read_valid[b]),
                .read_data      (bank_read_data[64*b +: 64]),
                .update_write   (bank_update_write[b]),
                .write_address  (bank_write_address[6*b +: 6]),
                .frame_busy     (bank_busy[2*b +: 2])
            );
        end
    endgenerate

    // readout answer
    reg [63:0] answer;
    integer a;

    always @* begin
        answer = 64'd0;
        for (a = 0; a < 4; a = a + 1) begin
            answer = answer | (bank_read_data[64*a +: 64] & {64{bank_read_valid[a]}});
        end
    end

    wire answer_valid = |bank_read_valid;

    always @(posedge core_clk) begin
        if (reset) begin
            rs_out_valid <= 1'b0;
        end else begin
            rs_out_valid <= rs_in_valid | answer_valid;
        end
        rs_out_data <= answer_valid ? answer : rs_in_data;
    end

    // frame credits
    integer n;
    reg [1:0] busy;
    reg [1:0] walked;
    integer l;

    always @* begin
        busy = kernel_busy | crossbar_busy | bank_busy[1:0] | bank_busy[3:2] | bank_busy[5:4] | bank_busy[7:6];
        for (l = 0; l < LANES; l = l + 1) begin
            busy = busy | lane_busy[2*l +: 2];
        end
    end

    reg [1:0] busy_q;

    // A frame is credited once the walker is past it and, one cycle later,
    // nothing of its parity is left anywhere in the pipeline.
    wire give_even = walked[0] & ~busy_q[0];
    wire give_odd = walked[1] & ~busy_q[1] & ~give_even;

    always @(posedge core_clk) begin
        if (reset) begin
            walked <= 2'b00;
            cr_out <= 9'd0;
        end else begin
            walked[0] <= (walked[0] & ~give_even) | (frame_walked & ~walked_parity);
            walked[1] <= (walked[1] & ~give_odd) | (frame_walked & walked_parity);
            cr_out[8] <= cr_in[8];
            for (n = 0; n < 8; n = n + 1) begin
                cr_out[n] <= cr_in[n] | ((give_even | give_odd) & (slice_id == n[2:0]));
            end
        end
        busy_q <= busy;
    end

    // assertions
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane_check
            a_lane_latency: assert property (@(posedge core_clk) disable iff (reset)
                push[k] == $past(sample_lanes[k], SAMPLE_TO_PUSH));

            for (b = 0; b < 4; b = b + 1) begin : g_bank_check
                // An entry granted in its first cycle at the queue head has met no
                // wait. Its bank write is KERNEL_TO_BANK (at most 11) cycles after
                // the kernel macro sampled its word address.
                a_kernel_to_bank: assert property (@(posedge core_clk) disable iff (reset)
                    ($past(grant[LANES*b + k], 2) && $past(push[k], 3)
                     && $past(read_pointer[4*k +: 4], 2) == $past(write_pointer[4*k +: 4], 3))
                    |-> (bank_update_write[b]
                         && bank_write_address[6*b +: 6] == $past(push_data[37*k + 28 +: 6], 3)
                         && $past(sample_lanes[k], KERNEL_TO_BANK)
                         && KERNEL_TO_BANK <= 11));
            end
        end
    endgenerate

endmodule
