module pfu #(
  parameter int TRACKER_DEPTH = 16
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // local misses
  input  logic         miss0_valid,
  output logic         miss0_ready,
  input  logic [63:0]  miss0_data,
  input  logic         miss1_valid,
  output logic         miss1_ready,
  input  logic [63:0]  miss1_data,
  input  logic         miss2_valid,
  output logic         miss2_ready,
  input  logic [63:0]  miss2_data,
  input  logic         miss3_valid,
  output logic         miss3_ready,
  input  logic [63:0]  miss3_data,

  // relayed misses
  input  logic         relay_valid,
  output logic         relay_ready,
  input  logic [63:0]  relay_data,

  // resolutions
  input  logic         resolution_valid,
  output logic         resolution_ready,
  input  logic [127:0] resolution_data,

  // shootdown acks
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [6:0]   ack_id,
  input  logic [15:0]  ack_clients,

  // fault records
  output logic         fault_valid,
  output logic [127:0] fault_data,
  input  logic         fault_credit,
  output logic         fault_active,

  // forwarded misses
  output logic         forward_valid,
  input  logic         forward_ready,
  output logic [63:0]  forward_data,

  // replays
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [63:0]  replay_data,

  // invalidations
  output logic         invalidate_valid,
  input  logic         invalidate_ready,
  output logic [47:0]  invalidate_data,

  // apb
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
