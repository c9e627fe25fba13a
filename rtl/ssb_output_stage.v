// Two-entry output stage. The head entry drives out_valid and out_data straight
// from flops. out_ready itself decides whether the head advances, while the
// collector in front only sees whether both entries are full, which is a
// registered signal, so a word offered by the collector always has a place.
module ssb_output_stage (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        reset_sync,
    input  wire        scan_en,

    // collector
    input  wire        word_valid,
    input  wire [63:0] word_data,
    output wire        stage_full,

    // result port
    output wire        out_valid,
    output wire [63:0] out_data,
    input  wire        out_ready
);

    reg        head_valid;
    reg        spare_valid;
    reg [63:0] head_data;
    reg [63:0] spare_data;

    assign stage_full = head_valid & spare_valid;

    // The synchronized reset gates the port directly, because the stage's own
    // reset only follows after the reset tree.
    assign out_valid = head_valid & ~reset_sync;
    assign out_data = head_data;

    always @(posedge core_clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_ready) begin
            head_valid <= spare_valid | word_valid;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= head_valid | word_valid;
            spare_valid <= spare_valid | (head_valid & word_valid);
        end
    end

    // Head entry: held while it waits, otherwise refilled from the spare entry
    // or the collector. out_ready reaches only this clock gate's enable.
    wire head_clk;
    wire spare_clk;

    ssb_clock_gate u_head_gate (
        .enable      (out_ready | ~head_valid),
        .scan_enable (scan_en),
        .clock       (core_clk),
        .gated_clock (head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= spare_valid ? spare_data : word_data;
    end

    // Spare entry: loads whenever it is empty
    ssb_clock_gate u_spare_gate (
        .enable      (~spare_valid),
        .scan_enable (scan_en),
        .clock       (core_clk),
        .gated_clock (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_data <= word_data;
    end

    // Checks
    out_hold: assert property (@(posedge core_clk) disable iff ((reset_sync !== 1'b0) || (reset !== 1'b0)) (out_valid && !out_ready) |=> (out_valid && $stable(out_data)));
    no_overflow: assert property (@(posedge core_clk) disable iff (reset !== 1'b0) word_valid |-> !stage_full);

endmodule
