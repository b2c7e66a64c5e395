module pfu_waiter_queue (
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

  localparam int DEPTH = 256;
  localparam logic [1:0] KIND_RELEASED = 2'd0;

  // release expander
  logic [39:0] expand_page;
  logic [63:0] expand_sharers;
  logic [7:0]  expand_groups;
  logic [7:0]  release_groups;
  logic        release_take;
  logic        expand_busy;
  logic        expand_take;
  logic [7:0]  expand_first;
  logic [7:0]  expand_groups_next;
  logic [63:0] expand_record;
  logic        expand_clock;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign release_groups[g] = release_sharers[8*g +: 8] != 8'd0;
  end

  assign release_take = release_valid & release_ready;
  assign expand_busy = expand_groups != 8'd0;
  assign expand_first = expand_groups & (~expand_groups + 8'd1);

  always_comb begin
    logic [2:0] group;
    logic [7:0] sharers;
    group = '0;
    sharers = '0;
    for (int g = 0; g < 8; g++) begin
      if (expand_first[g]) begin
        group = group | 3'(g);
        sharers = sharers | expand_sharers[8*g +: 8];
      end
    end
    expand_record = {11'd0, KIND_RELEASED, group, sharers, expand_page};
  end

  always_comb begin
    expand_groups_next = expand_groups;
    if (release_take)
      expand_groups_next = release_groups;
    else if (expand_take)
      expand_groups_next = expand_groups & ~expand_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expand_groups <= '0;
      release_ready <= 1'b0;
    end else begin
      expand_groups <= expand_groups_next;
      release_ready <= expand_groups_next == 8'd0;
    end
  end

  pfu_clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (release_take | reset),
    .test_enable (scan_en),
    .gated_clk   (expand_clock)
  );

  always_ff @(posedge expand_clock) begin
    if (reset) begin
      expand_page <= '0;
      expand_sharers <= '0;
    end else begin
      expand_page <= release_page;
      expand_sharers <= release_sharers;
    end
  end

  // new record, an answer ahead of the expander
  logic [63:0] answer_record;
  logic        new_valid;
  logic [63:0] new_record;

  assign answer_record = {11'd0, answer_kind, answer_client[5:3], 8'd1 << answer_client[2:0], answer_page};
  assign new_valid = answer_valid | expand_busy;
  assign new_record = answer_valid ? answer_record : expand_record;

  // queue state
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        stored_empty;
  logic        hold_valid;
  logic [63:0] hold_record;
  logic        read_busy;
  logic        last_write;
  logic        spare_valid;
  logic [63:0] spare_record;

  logic pop;
  logic out_room;
  logic read_room;
  logic bypass;
  logic write_want;
  logic read_turn;
  logic write;
  logic read;
  logic hold_load;
  logic [63:0] write_record;
  logic [63:0] read_record;

  assign pop = replay_valid & replay_ready;
  assign out_room = ~(replay_valid & spare_valid & ~pop);
  assign read_room = 2'(replay_valid) + 2'(spare_valid) + 2'(read_busy) - 2'(pop) <= 2'd1;

  // a record passes the macros only when nothing older is held, stored or being read
  assign bypass = new_valid & stored_empty & ~hold_valid & ~read_busy & out_room;
  assign write_want = hold_valid | (new_valid & ~bypass);

  // writes and reads take turns while both wait
  assign read_turn = ~stored_empty & ~(replay_valid & spare_valid) & ~(write_want & ~last_write);
  assign write = write_want & ~read_turn;
  assign read = read_turn & read_room;

  assign write_record = hold_valid ? hold_record : new_record;
  assign expand_take = expand_busy & ~answer_valid & ((write & ~hold_valid) | bypass);
  assign hold_load = answer_valid & ~bypass & ~(write & ~hold_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_empty <= 1'b1;
      hold_valid <= 1'b0;
      read_busy <= 1'b0;
      last_write <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      if (write && !read)
        stored <= stored + 9'd1;
      else if (read && !write)
        stored <= stored - 9'd1;
      stored_empty <= (stored == 9'd0 && !write) || (stored == 9'd1 && read);
      hold_valid <= hold_load | (hold_valid & ~write);
      read_busy <= read;
      last_write <= write;
    end
  end

  logic hold_clock;

  pfu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset)
      hold_record <= '0;
    else
      hold_record <= answer_record;
  end

  // record store, one record across both banks at one address
  logic [7:0] address;
  logic       bank_clock_enable;

  assign address = write ? write_pointer : read_pointer;

  // the banks' clock opens on every edge that could write or read. Their ce waits for
  // replay_ready, a port of the same cycle, which comes too late for the gate. With the
  // queue empty a new record can only be written while a read is in flight or both
  // output registers are full; otherwise it passes the macros.
  assign bank_clock_enable = hold_valid | ~stored_empty | (new_valid & (read_busy | (replay_valid & spare_valid)));

  pfu_sram_256x32 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable),
    .ce           (write | read),
    .we           (write),
    .addr         (address),
    .wdata        (write_record[31:0]),
    .rdata        (read_record[31:0])
  );

  pfu_sram_256x32 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable),
    .ce           (write | read),
    .we           (write),
    .addr         (address),
    .wdata        (write_record[63:32]),
    .rdata        (read_record[63:32])
  );

  // output register and its spare
  logic        out_in_valid;
  logic [63:0] out_in_record;
  logic        head_load;
  logic        head_from_spare;
  logic        spare_load;
  logic        replay_valid_next;
  logic        spare_valid_next;
  logic        head_clock;
  logic        spare_clock;

  assign out_in_valid = bypass | read_busy;
  assign out_in_record = read_busy ? read_record : new_record;

  always_comb begin
    replay_valid_next = replay_valid;
    spare_valid_next = spare_valid;
    head_load = 1'b0;
    head_from_spare = 1'b0;
    spare_load = 1'b0;
    if (pop) begin
      if (spare_valid) begin
        head_load = 1'b1;
        head_from_spare = 1'b1;
        spare_valid_next = out_in_valid;
        spare_load = out_in_valid;
      end else begin
        replay_valid_next = out_in_valid;
        head_load = out_in_valid;
      end
    end else if (!replay_valid) begin
      replay_valid_next = out_in_valid;
      head_load = out_in_valid;
    end else if (!spare_valid) begin
      spare_valid_next = out_in_valid;
      spare_load = out_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_replay <= 1'b0;
    end else begin
      replay_valid <= replay_valid_next;
      spare_valid <= spare_valid_next;
      count_replay <= pop;
    end
  end

  pfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  pfu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (reset)
      replay_data <= '0;
    else if (head_from_spare)
      replay_data <= spare_record;
    else
      replay_data <= out_in_record;
  end

  always_ff @(posedge spare_clock) begin
    if (reset)
      spare_record <= '0;
    else
      spare_record <= out_in_record;
  end

  // room: records held, stored, in flight or waiting in the expander
  logic [3:0] release_count;

  always_comb begin
    release_count = '0;
    for (int g = 0; g < 8; g++)
      release_count = release_count + 4'(release_groups[g]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      free_count <= 9'(DEPTH);
    else
      free_count <= free_count + 9'(pop) - 9'(answer_valid) - (release_take ? 9'(release_count) : 9'd0);
  end

endmodule
