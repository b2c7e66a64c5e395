// stand-in for the bank wrapper in the waiter queue's proof, without its clock gate
// and macro, so that nothing is assumed of either
module pfu_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  assign rdata = $anyseq;

  // the reset edge starts from a power-up state of any value and is not checked
  logic after_reset = 1'b0;

  always_ff @(posedge clk)
    after_reset <= 1'b1;

  always_comb
    if (after_reset)
      ce_covered: assert (!ce || clock_enable);

endmodule
