module waiter_enable_top (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        answer_valid,
  input  logic [39:0] answer_page,
  input  logic [5:0]  answer_client,
  input  logic [1:0]  answer_kind,
  input  logic        release_valid,
  input  logic [39:0] release_page,
  input  logic [63:0] release_sharers,
  output logic        release_ready,
  output logic [8:0]  free_count,
  output logic        replay_valid,
  output logic [63:0] replay_data,
  input  logic        replay_ready,
  output logic        count_replay
);

  logic first_edge = 1'b1;

  always_ff @(posedge clk)
    first_edge <= 1'b0;

  always_comb
    if (first_edge)
      assume (reset);

  pfu_waiter_queue u_queue (.*);

endmodule
