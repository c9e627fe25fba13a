// Bank probes inside the slices, for simulator runs of the bench outside sign-off

package ssb_bank_probes;
  bit settled = 1'b0;
  longint unsigned settled_reads = 0;
  int service_meetings = 0;
endpackage

// Register file reads
module ssb_read_probe (
    input wire clock,
    input wire read_enable
);
  always @(posedge clock) begin
    if (ssb_bank_probes::settled && read_enable !== 1'b0) begin
      ssb_bank_probes::settled_reads++;
    end
  end
endmodule

bind fakeregfile_64x64 ssb_read_probe u_read_probe (
    .clock      (rclk),
    .read_enable(ren_in)
);

// Bank inputs
// The bank drops an update that meets a READ or CLEAR, and the frame credits
// must keep the two apart.
module ssb_service_probe (
    input wire core_clk,
    input wire reset,
    input wire update_valid,
    input wire service_valid,
    input wire service_clear
);
  a_update_meets_service: assert property (@(posedge core_clk) disable iff (reset)
      !(update_valid && service_valid))
    else begin
      ssb_bank_probes::service_meetings++;
      $error("an update and a READ or CLEAR (service_clear %b) reach the bank in one cycle", service_clear);
    end
endmodule

bind ssb_accumulator_bank ssb_service_probe u_service_probe (
    .core_clk     (core_clk),
    .reset        (reset),
    .update_valid (update_valid),
    .service_valid(service_valid),
    .service_clear(service_clear)
);

// Settled run
// With every word sent and every result in, no bank has an update or a READ
// left. From 1,000 core cycles later on, no register file may be read. The
// verdict comes after the bench's own and ends the run's log.
module ssb_settle_check (
    input wire core_clk,
    input wire quiet,
    input wire bench_done,
    input int  bench_failures
);
  localparam int SETTLE_CYCLES = 1000;
  int quiet_cycles = 0;
  longint unsigned checked_cycles = 0;

  always @(posedge core_clk) begin
    if (!quiet) begin
      quiet_cycles = 0;
    end else if (quiet_cycles <= SETTLE_CYCLES) begin
      quiet_cycles++;
    end
    if (ssb_bank_probes::settled) begin
      checked_cycles++;
    end
    ssb_bank_probes::settled <= quiet_cycles > SETTLE_CYCLES;
  end

  final begin
    bit clean;
    clean = 1'b1;
    if (ssb_bank_probes::service_meetings != 0) begin
      $display("BENCH FAIL probes: an update met a READ or CLEAR %0d times", ssb_bank_probes::service_meetings);
      clean = 1'b0;
    end
    if (checked_cycles == 0) begin
      $display("BENCH FAIL probes: the run never settled, so no register file read was checked");
      clean = 1'b0;
    end else if (ssb_bank_probes::settled_reads != 0) begin
      $display("BENCH FAIL probes: %0d register file reads in the %0d core cycles after the run settled",
               ssb_bank_probes::settled_reads, checked_cycles);
      clean = 1'b0;
    end
    if (!bench_done || bench_failures != 0) begin
      $display("BENCH FAIL probes: the bench did not pass");
    end else if (clean) begin
      $display("INFO probes: no register file read in the %0d core cycles after the run settled", checked_cycles);
      $display("BENCH PASS");
    end
  end
endmodule

bind ssb_tb ssb_settle_check u_settle_check (
    .core_clk      (core_clk),
    .quiet         (tx_next == tx_limit && rx_next == rx_count),
    .bench_done    (run_done),
    .bench_failures(failures)
);
