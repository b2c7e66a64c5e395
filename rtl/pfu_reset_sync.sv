module pfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic reset_pin;
  logic reset_synced;
  logic test_mode_low;

  // asynchronous assert, clocked release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_pin = ~rst_n;
  assign reset_synced = ~stage2;
  assign test_mode_low = ~test_mode;

  // The scan bypass is one kept cell. Left to synthesis, it was folded into the logic
  // behind it with a redundant term through which the raw reset reached every register.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin),
    .B1 (test_mode_low),
    .B2 (reset_synced),
    .Y  (reset)
  );

endmodule
