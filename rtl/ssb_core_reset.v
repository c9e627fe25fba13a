// Core reset distribution. core_rst_n enters at the east edge and is
// synchronized there. The slice rows take it from the west end, so it crosses
// the strip through two register stages. The top's own logic stays in reset
// until every slice has left it and eight more cycles have passed.
module ssb_core_reset (
    input  wire core_clk,
    input  wire core_rst_n,

    // east column
    output wire reset_sync,
    output reg  east_reset,

    // west column
    output wire slice_rst_n,
    output wire west_reset
);

    // east_reset ends HOLD + 1 cycles after the synchronized reset. The row
    // heads leave reset two cycles after the synchronizer and the last slice of
    // a row six cycles after it, so with HOLD = 11 the west column, which sends
    // to the rows, leaves reset eight cycles after the last slice. The east
    // column only receives and leaves two cycles earlier.
    localparam HOLD = 4'd11;

    reg [3:0] hold_count;

    ssb_reset_sync u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .reset (reset_sync)
    );

    // Reset hold
    always @(posedge core_clk) begin
        if (reset_sync) begin
            hold_count <= 4'd0;
            east_reset <= 1'b1;
        end else begin
            if (hold_count != HOLD) begin
                hold_count <= hold_count + 4'd1;
            end
            east_reset <= (hold_count != HOLD);
        end
    end

    // Pipeline across the strip, placed along the way to the west column
    reg [1:0] slice_reset_pipe;
    reg [1:0] west_reset_pipe;

    always @(posedge core_clk) begin
        slice_reset_pipe <= {slice_reset_pipe[0], reset_sync};
        west_reset_pipe <= {west_reset_pipe[0], east_reset};
    end

    assign slice_rst_n = ~slice_reset_pipe[1];
    assign west_reset = west_reset_pipe[1];

endmodule
