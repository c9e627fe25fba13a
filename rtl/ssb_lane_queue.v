// Lane queue in front of the crossbar, a circular buffer with one flag per slot
module ssb_lane_queue #(
    parameter DEPTH = 10,
    parameter WIDTH = 37
) (
    input  wire             core_clk,
    input  wire             reset,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire [1:0]       frame_busy,
    output reg  [3:0]       write_pointer,
    output reg  [3:0]       read_pointer
);

    reg [WIDTH-1:0] slot [0:DEPTH-1];
    reg [DEPTH-1:0] occupied;

    wire [DEPTH-1:0] write_select = {{(DEPTH-1){1'b0}}, push} << write_pointer;
    wire [DEPTH-1:0] read_select = {{(DEPTH-1){1'b0}}, pop} << read_pointer;

    always @(posedge core_clk) begin
        if (push) begin
            slot[write_pointer] <= push_data;
        end
    end

    always @(posedge core_clk) begin
        if (reset) begin
            occupied <= {DEPTH{1'b0}};
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            occupied <= (occupied | write_select) & ~read_select;
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
        end
    end

    assign head_valid = occupied[read_pointer];
    assign head_data = slot[read_pointer];

    // frame parity is the top bit of an entry
    wire [DEPTH-1:0] slot_parity;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
            assign slot_parity[i] = slot[i][WIDTH-1];
        end
    endgenerate

    assign frame_busy[0] = |(occupied & ~slot_parity);
    assign frame_busy[1] = |(occupied & slot_parity);

    a_queue_overflow: assert property (@(posedge core_clk) disable iff (reset)
        push |-> !occupied[write_pointer]);

    a_queue_underflow: assert property (@(posedge core_clk) disable iff (reset)
        pop |-> head_valid);

endmodule
