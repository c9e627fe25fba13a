// Scan shift through the six chains of the top netlist with its slices
module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 6;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  always #(SHIFT_PERIOD_NS / 2) clock = ~clock;

  // Both clocks shift together. Chain 4 holds the core_clk flops and chain 5
  // the link_clk flops, so no chain crosses between them.
  ssb_top dut (
    .link_clk(clock),
    .link_rst_n(1'b0),
    .in_valid(1'b0),
    .in_data(64'd0),
    .in_ready(),
    .core_clk(clock),
    .core_rst_n(1'b0),
    .out_valid(),
    .out_data(),
    .out_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) check (
      .clock(clock),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .errors(errors[chain])
    );
  end

  initial begin
    int total;
    wait (&done);
    total = 0;
    foreach (errors[chain]) begin
      total += errors[chain];
    end
    if (total != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d bits wrong", total);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
