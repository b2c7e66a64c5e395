// the queue's own gates clock only record data, which no term of the banks' ce or
// gate enable reads, so the proof lets every edge through. waiter_enable.sby checks
// that these registers stay outside the property's cone.
module pfu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
