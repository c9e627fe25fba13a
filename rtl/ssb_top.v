// Avellaneda-SSB top level: input path and broadcaster in the west column,
// two rows of four slices, readout collector in the east column.
module ssb_top (
    // input stream, west
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    output wire        in_ready,

    // result stream, east
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        out_valid,
    output wire [63:0] out_data,
    input  wire        out_ready,

    // scan
    input  wire        scan_en,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

    // Link reset
    wire link_reset;

    ssb_reset_sync u_link_reset (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .reset (link_reset)
    );

    // Core reset
    wire core_reset_sync;
    wire east_reset;
    wire west_reset;
    wire slice_rst_n;

    ssb_core_reset u_core_reset (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .reset_sync  (core_reset_sync),
        .east_reset  (east_reset),
        .slice_rst_n (slice_rst_n),
        .west_reset  (west_reset)
    );

    // Framer
    wire header;

    ssb_link_framer u_framer (
        .link_clk   (link_clk),
        .link_reset (link_reset),
        .accept     (in_valid & in_ready),
        .length     (in_data[15:0]),
        .header     (header)
    );

    // Input FIFO
    wire        fifo_valid;
    wire [64:0] fifo_data;
    wire        fifo_pop;
    wire        flush;

    ssb_async_fifo u_input_fifo (
        .link_clk    (link_clk),
        .link_reset  (link_reset),
        .scan_en     (scan_en),
        .write_valid (in_valid),
        .write_data  ({header, in_data}),
        .write_ready (in_ready),
        .core_clk    (core_clk),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data),
        .read_pop    (fifo_pop),
        .flush       (flush)
    );

    // Parser
    wire        item_valid;
    wire [2:0]  item_kind;
    wire        item_last;
    wire [63:0] item_data;
    wire        item_accept;

    ssb_parser u_parser (
        .core_clk    (core_clk),
        .reset       (west_reset),
        .scan_en     (scan_en),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data),
        .read_pop    (fifo_pop),
        .flush       (flush),
        .item_valid  (item_valid),
        .item_kind   (item_kind),
        .item_last   (item_last),
        .item_data   (item_data),
        .item_accept (item_accept)
    );

    // Broadcaster, driving the head of both rows. The collector's credit runs
    // back along both rows with the same delay, so the OR counts it once.
    wire        bc_valid;
    wire [2:0]  bc_type;
    wire [63:0] bc_data;
    wire [8:0]  row_credit [0:7];

    ssb_broadcaster u_broadcaster (
        .core_clk    (core_clk),
        .reset       (west_reset),
        .scan_en     (scan_en),
        .item_valid  (item_valid),
        .item_kind   (item_kind),
        .item_last   (item_last),
        .item_data   (item_data),
        .item_accept (item_accept),
        .credit      (row_credit[0] | row_credit[4]),
        .bc_valid    (bc_valid),
        .bc_type     (bc_type),
        .bc_data     (bc_data)
    );

    // Slice rows. Row 0 (north) is slices 0 to 3 and row 1 (south) slices 4 to
    // 7, each chained west to east on the broadcast, result, reset and scan
    // paths and east to west on the credit path.
    wire        row_rst_n [0:7];
    wire        row_bc_valid [0:7];
    wire [2:0]  row_bc_type [0:7];
    wire [63:0] row_bc_data [0:7];
    wire        row_rs_valid [0:7];
    wire [63:0] row_rs_data [0:7];
    wire [1:0]  row_scan [0:7];
    wire [8:0]  east_credit;

    // Row 0, north
    ssb_slice u_slice0 (
        .core_clk     (core_clk),
        .rst_in_n     (slice_rst_n),
        .rst_out_n    (row_rst_n[0]),
        .slice_id     (3'd0),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (row_scan[0]),
        .bc_in_valid  (bc_valid),
        .bc_in_type   (bc_type),
        .bc_in_data   (bc_data),
        .bc_out_valid (row_bc_valid[0]),
        .bc_out_type  (row_bc_type[0]),
        .bc_out_data  (row_bc_data[0]),
        .rs_in_valid  (1'b0),
        .rs_in_data   (64'd0),
        .rs_out_valid (row_rs_valid[0]),
        .rs_out_data  (row_rs_data[0]),
        .cr_in        (row_credit[1]),
        .cr_out       (row_credit[0])
    );

    ssb_slice u_slice1 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[0]),
        .rst_out_n    (row_rst_n[1]),
        .slice_id     (3'd1),
        .scan_en      (scan_en),
        .scan_in      (row_scan[0]),
        .scan_out     (row_scan[1]),
        .bc_in_valid  (row_bc_valid[0]),
        .bc_in_type   (row_bc_type[0]),
        .bc_in_data   (row_bc_data[0]),
        .bc_out_valid (row_bc_valid[1]),
        .bc_out_type  (row_bc_type[1]),
        .bc_out_data  (row_bc_data[1]),
        .rs_in_valid  (row_rs_valid[0]),
        .rs_in_data   (row_rs_data[0]),
        .rs_out_valid (row_rs_valid[1]),
        .rs_out_data  (row_rs_data[1]),
        .cr_in        (row_credit[2]),
        .cr_out       (row_credit[1])
    );

    ssb_slice u_slice2 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[1]),
        .rst_out_n    (row_rst_n[2]),
        .slice_id     (3'd2),
        .scan_en      (scan_en),
        .scan_in      (row_scan[1]),
        .scan_out     (row_scan[2]),
        .bc_in_valid  (row_bc_valid[1]),
        .bc_in_type   (row_bc_type[1]),
        .bc_in_data   (row_bc_data[1]),
        .bc_out_valid (row_bc_valid[2]),
        .bc_out_type  (row_bc_type[2]),
        .bc_out_data  (row_bc_data[2]),
        .rs_in_valid  (row_rs_valid[1]),
        .rs_in_data   (row_rs_data[1]),
        .rs_out_valid (row_rs_valid[2]),
        .rs_out_data  (row_rs_data[2]),
        .cr_in        (row_credit[3]),
        .cr_out       (row_credit[2])
    );

    ssb_slice u_slice3 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[2]),
        .rst_out_n    (row_rst_n[3]),
        .slice_id     (3'd3),
        .scan_en      (scan_en),
        .scan_in      (row_scan[2]),
        .scan_out     (row_scan[3]),
        .bc_in_valid  (row_bc_valid[2]),
        .bc_in_type   (row_bc_type[2]),
        .bc_in_data   (row_bc_data[2]),
        .bc_out_valid (row_bc_valid[3]),
        .bc_out_type  (row_bc_type[3]),
        .bc_out_data  (row_bc_data[3]),
        .rs_in_valid  (row_rs_valid[2]),
        .rs_in_data   (row_rs_data[2]),
        .rs_out_valid (row_rs_valid[3]),
        .rs_out_data  (row_rs_data[3]),
        .cr_in        (east_credit),
        .cr_out       (row_credit[3])
    );

    // Row 1, south
    ssb_slice u_slice4 (
        .core_clk     (core_clk),
        .rst_in_n     (slice_rst_n),
        .rst_out_n    (row_rst_n[4]),
        .slice_id     (3'd4),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (row_scan[4]),
        .bc_in_valid  (bc_valid),
        .bc_in_type   (bc_type),
        .bc_in_data   (bc_data),
        .bc_out_valid (row_bc_valid[4]),
        .bc_out_type  (row_bc_type[4]),
        .bc_out_data  (row_bc_data[4]),
        .rs_in_valid  (1'b0),
        .rs_in_data   (64'd0),
        .rs_out_valid (row_rs_valid[4]),
        .rs_out_data  (row_rs_data[4]),
        .cr_in        (row_credit[5]),
        .cr_out       (row_credit[4])
    );

    ssb_slice u_slice5 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[4]),
        .rst_out_n    (row_rst_n[5]),
        .slice_id     (3'd5),
        .scan_en      (scan_en),
        .scan_in      (row_scan[4]),
        .scan_out     (row_scan[5]),
        .bc_in_valid  (row_bc_valid[4]),
        .bc_in_type   (row_bc_type[4]),
        .bc_in_data   (row_bc_data[4]),
        .bc_out_valid (row_bc_valid[5]),
        .bc_out_type  (row_bc_type[5]),
        .bc_out_data  (row_bc_data[5]),
        .rs_in_valid  (row_rs_valid[4]),
        .rs_in_data   (row_rs_data[4]),
        .rs_out_valid (row_rs_valid[5]),
        .rs_out_data  (row_rs_data[5]),
        .cr_in        (row_credit[6]),
        .cr_out       (row_credit[5])
    );

    ssb_slice u_slice6 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[5]),
        .rst_out_n    (row_rst_n[6]),
        .slice_id     (3'd6),
        .scan_en      (scan_en),
        .scan_in      (row_scan[5]),
        .scan_out     (row_scan[6]),
        .bc_in_valid  (row_bc_valid[5]),
        .bc_in_type   (row_bc_type[5]),
        .bc_in_data   (row_bc_data[5]),
        .bc_out_valid (row_bc_valid[6]),
        .bc_out_type  (row_bc_type[6]),
        .bc_out_data  (row_bc_data[6]),
        .rs_in_valid  (row_rs_valid[5]),
        .rs_in_data   (row_rs_data[5]),
        .rs_out_valid (row_rs_valid[6]),
        .rs_out_data  (row_rs_data[6]),
        .cr_in        (row_credit[7]),
        .cr_out       (row_credit[6])
    );

    ssb_slice u_slice7 (
        .core_clk     (core_clk),
        .rst_in_n     (row_rst_n[6]),
        .rst_out_n    (row_rst_n[7]),
        .slice_id     (3'd7),
        .scan_en      (scan_en),
        .scan_in      (row_scan[6]),
        .scan_out     (row_scan[7]),
        .bc_in_valid  (row_bc_valid[6]),
        .bc_in_type   (row_bc_type[6]),
        .bc_in_data   (row_bc_data[6]),
        .bc_out_valid (row_bc_valid[7]),
        .bc_out_type  (row_bc_type[7]),
        .bc_out_data  (row_bc_data[7]),
        .rs_in_valid  (row_rs_valid[6]),
        .rs_in_data   (row_rs_data[6]),
        .rs_out_valid (row_rs_valid[7]),
        .rs_out_data  (row_rs_data[7]),
        .cr_in        (east_credit),
        .cr_out       (row_credit[7])
    );

    // Collector and output stage
    wire        collector_credit;
    wire        stage_full;
    wire        word_valid;
    wire [63:0] word_data;

    assign east_credit = {collector_credit, 8'd0};

    ssb_collector u_collector (
        .core_clk    (core_clk),
        .reset       (east_reset),
        .scan_en     (scan_en),
        .north_valid (row_rs_valid[3]),
        .north_data  (row_rs_data[3]),
        .south_valid (row_rs_valid[7]),
        .south_data  (row_rs_data[7]),
        .stage_full  (stage_full),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .credit      (collector_credit)
    );

    ssb_output_stage u_output_stage (
        .core_clk   (core_clk),
        .reset      (east_reset),
        .reset_sync (core_reset_sync),
        .scan_en    (scan_en),
        .word_valid (word_valid),
        .word_data  (word_data),
        .stage_full (stage_full),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_ready  (out_ready)
    );

    // Scan outputs. Chains 0 to 3 leave the east end of the rows. Chains 4 and
    // 5 (the top's own core_clk and link_clk flops) are stitched in the layout.
    assign scan_out[1:0] = row_scan[3];
    assign scan_out[3:2] = row_scan[7];
    assign scan_out[5:4] = 2'b00;

endmodule
