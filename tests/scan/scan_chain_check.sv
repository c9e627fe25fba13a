// Drives one scan chain with a pseudo-random pattern and checks it at scan_out
module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERRORS_SHOWN = 5;

  int length;
  int invert;
  int seed;
  logic [31:0] source;
  logic [31:0] expected;

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] advance(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    done = 1'b0;
    errors = 0;
    scan_in = 1'b0;
    if (!$value$plusargs($sformatf("chain%0d_length=%%d", CHAIN), length) || length < 1) begin
      $fatal(1, "chain %0d: no +chain%0d_length", CHAIN, CHAIN);
    end
    if (!$value$plusargs($sformatf("chain%0d_invert=%%d", CHAIN), invert) || !(invert inside {0, 1})) begin
      $fatal(1, "chain %0d: no +chain%0d_invert", CHAIN, CHAIN);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    source = 32'h1 ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(CHAIN) << 20);
    if (source == 32'h0) begin
      source = 32'h1;
    end
    expected = source;

    // Twice the length goes in. Bit i leaves after exactly length clocks,
    // complemented where the chain inverts.
    for (int cycle = 0; cycle < 3 * length; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      if (cycle >= length) begin
        if (scan_out !== (expected[0] ^ invert[0])) begin
          errors++;
          if (errors <= ERRORS_SHOWN) begin
            $display("chain %0d: bit %0d left as %b, expected %b", CHAIN, cycle - length, scan_out,
                     expected[0] ^ invert[0]);
          end
        end
        expected = advance(expected);
      end
      if (cycle < 2 * length) begin
        scan_in = source[0];
        source = advance(source);
      end else begin
        scan_in = 1'b0;
      end
    end
    $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", CHAIN, length, 2 * length, errors);
    done = 1'b1;
  end

endmodule
