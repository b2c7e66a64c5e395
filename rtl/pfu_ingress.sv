module pfu_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ports_open,
  input  logic [1:0]  cfg_die,

  input  logic        miss0_valid,
  output logic        miss0_ready,
  input  logic [63:0] miss0_data,
  input  logic        miss1_valid,
  output logic        miss1_ready,
  input  logic [63:0] miss1_data,
  input  logic        miss2_valid,
  output logic        miss2_ready,
  input  logic [63:0] miss2_data,
  input  logic        miss3_valid,
  output logic        miss3_ready,
  input  logic [63:0] miss3_data,
  input  logic        relay_valid,
  output logic        relay_ready,
  input  logic [63:0] relay_data,

  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  input  logic        fwd_ready,

  input  logic        issue_open,
  output logic        issue_valid,
  output logic [63:0] issue_miss,
  output logic [2:0]  issue_source,
  output logic        issue_home,

  output logic [2:0]  count_accepted,
  output logic        count_forward
);

  localparam int PORTS = 5;
  localparam int RELAY = 4;

  logic [PORTS-1:0]       in_valid;
  logic [PORTS-1:0][63:0] in_data;
  logic [PORTS-1:0]       in_ready;
  logic [PORTS-1:0]       accept;

  logic [PORTS-1:0]       head_valid;
  logic [PORTS-1:0][63:0] head_data;
  logic [PORTS-1:0]       pop;

  logic [PORTS-1:0]       home;
  logic [PORTS-1:0]       lookup_request;
  logic [3:0]             forward_request;
  logic [PORTS-1:0]       lookup_grant;
  logic [3:0]             forward_grant;
  logic                   lookup_take;
  logic                   forward_take;

  logic [PORTS-1:0]       lookup_mask;
  logic [3:0]             forward_mask;

  assign in_valid = {relay_valid, miss3_valid, miss2_valid, miss1_valid, miss0_valid};
  assign in_data  = {relay_data, miss3_data, miss2_data, miss1_data, miss0_data};

  assign miss0_ready = in_ready[0];
  assign miss1_ready = in_ready[1];
  assign miss2_ready = in_ready[2];
  assign miss3_ready = in_ready[3];
  assign relay_ready = in_ready[RELAY];

  assign accept = in_valid & in_ready;

  // skid buffers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        room;
    logic        head;
    logic [63:0] head_word;
    logic        tail_valid;
    logic [63:0] tail_data;
    logic        head_valid_next;
    logic        tail_valid_next;
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;

    assign in_ready[p] = room & ports_open;
    assign head_valid[p] = head;
    assign head_data[p] = head_word;

    always_comb begin
      head_valid_next = head;
      tail_valid_next = tail_valid;
      head_load = 1'b0;
      tail_load = 1'b0;
      if (pop[p]) begin
        if (tail_valid) begin
          head_load = 1'b1;
          tail_valid_next = accept[p];
          tail_load = accept[p];
        end else begin
          head_valid_next = accept[p];
          head_load = accept[p];
        end
      end else if (!head) begin
        head_valid_next = accept[p];
        head_load = accept[p];
      end else if (!tail_valid) begin
        tail_valid_next = accept[p];
        tail_load = accept[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head <= 1'b0;
        tail_valid <= 1'b0;
        room <= 1'b0;
      end else begin
        head <= head_valid_next;
        tail_valid <= tail_valid_next;
        room <= !(head_valid_next && tail_valid_next);
      end
    end

    pfu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load | reset),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    pfu_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load | reset),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      if (reset)
        head_word <= '0;
      else if (pop[p] && tail_valid)
        head_word <= tail_data;
      else
        head_word <= in_data[p];
    end

    always_ff @(posedge tail_clock) begin
      if (reset)
        tail_data <= '0;
      else
        tail_data <= in_data[p];
    end

    // home hash on the buffered head
    always_comb begin
      logic [1:0] hash;
      hash = '0;
      for (int g = 0; g < 20; g++)
        hash = hash ^ head_word[2*g +: 2];
      home[p] = hash == cfg_die;
    end
  end

  // requests
  for (genvar p = 0; p < 4; p++) begin : g_local
    assign forward_request[p] = head_valid[p] & ~home[p];
    assign lookup_request[p] = head_valid[p] & home[p];
  end
  assign lookup_request[RELAY] = head_valid[RELAY];

  // round robin from the port after the last grant
  always_comb begin
    logic [PORTS-1:0] upper;
    upper = lookup_request & lookup_mask;
    if (upper != '0)
      lookup_grant = upper & (~upper + 1'b1);
    else
      lookup_grant = lookup_request & (~lookup_request + 1'b1);
  end

  always_comb begin
    logic [3:0] upper;
    upper = forward_request & forward_mask;
    if (upper != '0)
      forward_grant = upper & (~upper + 1'b1);
    else
      forward_grant = forward_request & (~forward_request + 1'b1);
  end

  assign lookup_take = issue_open & (lookup_request != '0);
  assign forward_take = (~fwd_valid | fwd_ready) & (forward_request != '0);

  assign pop[3:0] = (lookup_grant[3:0] & {4{lookup_take}}) | (forward_grant & {4{forward_take}});
  assign pop[RELAY] = lookup_grant[RELAY] & lookup_take;

  // lookup issue register
  logic        issue_clock;
  logic [63:0] issue_miss_next;
  logic [2:0]  issue_source_next;
  logic        issue_home_next;

  always_comb begin
    issue_miss_next = '0;
    issue_source_next = '0;
    issue_home_next = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (lookup_grant[p]) begin
        issue_miss_next = issue_miss_next | head_data[p];
        issue_source_next = issue_source_next | 3'(p);
        issue_home_next = issue_home_next | home[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      lookup_mask <= '0;
    end else begin
      issue_valid <= lookup_take;
      if (lookup_take)
        lookup_mask <= ~((lookup_grant << 1) - 1'b1);
    end
  end

  pfu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (lookup_take | reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      issue_miss <= '0;
      issue_source <= '0;
      issue_home <= 1'b0;
    end else begin
      issue_miss <= issue_miss_next;
      issue_source <= issue_source_next;
      issue_home <= issue_home_next;
    end
  end

  // forward push register
  logic        forward_clock;
  logic [63:0] fwd_data_next;

  always_comb begin
    fwd_data_next = '0;
    for (int p = 0; p < 4; p++) begin
      if (forward_grant[p])
        fwd_data_next = fwd_data_next | head_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
      forward_mask <= '0;
      count_forward <= 1'b0;
    end else begin
      if (forward_take)
        fwd_valid <= 1'b1;
      else if (fwd_ready)
        fwd_valid <= 1'b0;
      if (forward_take)
        forward_mask <= ~((forward_grant << 1) - 1'b1);
      count_forward <= forward_take;
    end
  end

  pfu_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_take | reset),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    if (reset)
      fwd_data <= '0;
    else
      fwd_data <= fwd_data_next;
  end

  // accepted misses
  always_ff @(posedge clk) begin
    if (reset)
      count_accepted <= '0;
    else
      count_accepted <= 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]) + 3'(accept[4]);
  end

endmodule
