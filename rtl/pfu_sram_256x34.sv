module pfu_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic macro_clock;

  pfu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x34 u_ram (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .clk     (macro_clock)
  );

endmodule
