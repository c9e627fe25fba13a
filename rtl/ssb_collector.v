// Readout collector at the east end. Responses come off the two row tails in
// request order, at most one per cycle, and are queued in a 32-word FIFO that
// the broadcaster's read credits keep from overflowing. A word moves on to the
// output stage whenever the stage has a free entry by its registered state, and
// every move sends one credit back west on bit 8 of the return bus.
module ssb_collector (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        scan_en,

    // row tails
    input  wire        north_valid,
    input  wire [63:0] north_data,
    input  wire        south_valid,
    input  wire [63:0] south_data,

    // output stage
    input  wire        stage_full,
    output wire        word_valid,
    output wire [63:0] word_data,

    // read credit, injected at the east end of both rows
    output reg         credit
);

    localparam DEPTH = 32;

    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    wire        push;
    wire [63:0] response;
    wire        empty;
    wire        full;

    // Only the owning slice drives a valid response, so the rows are merged
    // without a priority.
    assign push = north_valid | south_valid;
    assign response = ({64{north_valid}} & north_data) | ({64{south_valid}} & south_data);

    assign empty = (write_pointer == read_pointer);
    assign full = (write_pointer == {~read_pointer[5], read_pointer[4:0]});
    assign word_valid = ~empty & ~stage_full;

    always @(posedge core_clk) begin
        if (reset) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            credit <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {5'd0, push};
            read_pointer <= read_pointer + {5'd0, word_valid};
            credit <= word_valid;
        end
    end

    // Storage, one clock gate per word
    wire [63:0] storage [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : word
            wire        write_clk;
            reg  [63:0] value;

            ssb_clock_gate u_gate (
                .enable      (push && (write_pointer[4:0] == entry)),
                .scan_enable (scan_en),
                .clock       (core_clk),
                .gated_clock (write_clk)
            );

            always @(posedge write_clk) begin
                value <= response;
            end

            assign storage[entry] = value;
        end
    endgenerate

    assign word_data = storage[read_pointer[4:0]];

    // Checks
    one_tail: assert property (@(posedge core_clk) disable iff (reset !== 1'b0) !(north_valid && south_valid));
    no_overflow: assert property (@(posedge core_clk) disable iff (reset !== 1'b0) push |-> !full);

endmodule
