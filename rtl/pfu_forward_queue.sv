module pfu_forward_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        forward_valid,
  output logic [63:0] forward_data,
  input  logic        forward_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;

  logic out_free;
  logic bypass;
  logic push;
  logic pop;
  logic out_load;
  logic [2:0] count_next;

  assign out_free = ~forward_valid | forward_ready;
  assign bypass = in_valid & (count == 3'd0) & out_free;
  assign push = in_valid & in_ready & ~bypass;
  assign pop = (count != 3'd0) & out_free;
  assign out_load = bypass | pop;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 3'd1;
    else if (pop && !push)
      count_next = count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      in_ready <= count_next != 3'(DEPTH);
      if (out_load)
        forward_valid <= 1'b1;
      else if (forward_ready)
        forward_valid <= 1'b0;
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [63:0] word;

    assign entry[e] = word;

    pfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 2'(e)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset)
        word <= '0;
      else
        word <= in_data;
    end
  end

  // output register
  logic out_clock;

  pfu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset)
      forward_data <= '0;
    else if (bypass)
      forward_data <= in_data;
    else
      forward_data <= entry[read_pointer];
  end

endmodule
