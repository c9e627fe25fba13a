// Scan shift through both chains of the slice netlist
module scan_shift_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  always #(SHIFT_PERIOD_NS / 2) clock = ~clock;

  // Functional inputs stay low. Reset is synchronous and shifting ignores it.
  ssb_slice dut (
    .core_clk(clock),
    .rst_in_n(1'b0),
    .rst_out_n(),
    .slice_id(3'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bc_in_valid(1'b0),
    .bc_in_type(3'd0),
    .bc_in_data(64'd0),
    .bc_out_valid(),
    .bc_out_type(),
    .bc_out_data(),
    .rs_in_valid(1'b0),
    .rs_in_data(64'd0),
    .rs_out_valid(),
    .rs_out_data(),
    .cr_in(9'd0),
    .cr_out()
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
