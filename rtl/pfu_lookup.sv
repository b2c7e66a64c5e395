module pfu_lookup #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [20:0]              cfg_window,
  input  logic                     sweep_done,
  input  logic                     edge_odd,

  output logic                     issue_open,
  input  logic                     issue_valid,
  input  logic [63:0]              issue_miss,
  input  logic [2:0]               issue_source,
  input  logic                     issue_home,

  input  logic [7:0]               fault_free,
  input  logic [8:0]               waiter_free,
  input  logic [1:0]               releases_reserved,
  input  logic                     skip_request,
  output logic [1:0]               lookups_reserved,

  output logic                     table_read,
  output logic [7:0]               table_read_set,
  output logic [29:0]              table_tag,
  output logic                     table_write_tag,
  output logic                     table_write_sharers,
  output logic [1:0]               table_write_way,
  output logic [7:0]               table_write_set,
  output logic [33:0]              table_write_word,
  output logic [63:0]              table_write_sharer_word,
  input  logic [3:0]               capture_valid,
  input  logic [3:0]               capture_hit,
  input  logic [3:0][63:0]         capture_sharers,

  output logic                     residency_read,
  output logic [1:0]               residency_read_bank,
  output logic [7:0]               residency_read_word,
  output logic [1:0]               residency_bank,
  output logic [6:0]               residency_bit,
  input  logic                     capture_resident,

  input  logic                     release_write_tag,
  input  logic [1:0]               release_write_way,
  input  logic [7:0]               release_write_set,
  input  logic                     release_write_residency,
  input  logic [1:0]               release_write_bank,
  input  logic [7:0]               release_write_word,
  input  logic [6:0]               release_write_bit,
  input  logic                     release_write_value,

  output logic [39:0]              read_page,
  input  logic [TRACKER_DEPTH-1:0] issue_match,
  input  logic [TRACKER_DEPTH-1:0] read_match,
  input  logic [TRACKER_DEPTH-1:0] release_clear,
  input  logic [TRACKER_DEPTH-1:0] slot_in_progress,

  output logic                     decision_valid,
  output logic [TRACKER_DEPTH-1:0] decision_match,
  output logic                     decision_write,
  output logic                     decision_allocate,
  output logic [1:0]               decision_way,
  output logic [7:0]               decision_set,
  output logic                     decision_record,
  output logic                     decision_add,
  output logic [5:0]               decision_client,

  output logic                     fault_push,
  output logic [127:0]             fault_push_data,

  output logic                     answer_valid,
  output logic [39:0]              answer_page,
  output logic [5:0]               answer_client,
  output logic [1:0]               answer_kind,

  output logic                     count_fault,
  output logic                     count_merge,
  output logic                     count_resident,
  output logic                     count_retry,
  output logic                     count_misrouted,
  output logic                     count_parked
);

  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_PARKED = 2'd2;
  localparam logic [1:0] KIND_RESIDENT = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;

  // read stage, loaded on even edges
  logic                     read_valid;
  logic [63:0]              read_miss;
  logic [2:0]               read_source;
  logic                     read_home;
  logic                     read_window;
  logic [TRACKER_DEPTH-1:0] read_slots;

  // capture stage, loaded on odd edges
  logic                     capture_stage_valid;
  logic [63:0]              capture_miss;
  logic [2:0]               capture_source;
  logic                     capture_home;
  logic                     capture_window;
  logic [TRACKER_DEPTH-1:0] capture_slots;
  logic [3:0]               bypass_tag;
  logic                     bypass_tag_hit;
  logic [3:0]               bypass_sharers;
  logic [3:0]               bypass_release;
  logic                     bypass_resident;
  logic                     bypass_resident_value;

  // decision stage, loaded on even edges
  logic                     decided;
  logic [63:0]              decided_miss;
  logic [2:0]               decided_source;
  logic [TRACKER_DEPTH-1:0] decided_slots;
  logic                     decided_write;
  logic                     decided_allocate;
  logic [1:0]               decided_way;
  logic [1:0]               decided_state;
  logic [63:0]              decided_sharers;
  logic                     decided_fault;
  logic                     decided_answer;
  logic [1:0]               decided_kind;
  logic                     decided_add;
  logic                     decided_record;
  logic                     decided_merge;
  logic                     decided_resident;
  logic                     decided_retry;
  logic                     decided_misrouted;
  logic                     decided_parked;

  // admission
  logic [1:0] reserved;
  logic [9:0] waiter_need;
  logic       fault_room;
  logic       waiter_room;

  assign reserved = 2'(read_valid) + 2'(decided);
  assign waiter_need = 10'(reserved) + 10'd1 + 10'd8 * (10'(releases_reserved) + 10'd1);
  assign fault_room = fault_free > 8'(reserved);
  assign waiter_room = 10'(waiter_free) >= waiter_need;
  assign issue_open = edge_odd & sweep_done & ~skip_request & fault_room & waiter_room;
  assign lookups_reserved = reserved;

  // macro reads of the issued lookup
  assign table_read = ~edge_odd & issue_valid;
  assign table_read_set = issue_miss[9:2];
  assign residency_read = ~edge_odd & issue_valid;
  assign residency_read_bank = issue_miss[18:17];
  assign residency_read_word = issue_miss[16:9];

  // read stage
  logic read_load;
  logic read_clock;

  assign read_load = ~edge_odd & issue_valid;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else if (!edge_odd)
      read_valid <= issue_valid;
  end

  pfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_miss <= '0;
      read_source <= '0;
      read_home <= 1'b0;
      read_window <= 1'b0;
      read_slots <= '0;
    end else begin
      read_miss <= issue_miss;
      read_source <= issue_source;
      read_home <= issue_home;
      read_window <= issue_miss[39:19] == cfg_window;
      read_slots <= issue_match;
    end
  end

  assign read_page = read_miss[39:0];
  assign table_tag = read_miss[39:10];
  assign residency_bank = read_miss[18:17];
  assign residency_bit = read_miss[8:2];

  // capture stage with the bypass of the writes that the read did not see
  logic       capture_load;
  logic       capture_clock;
  logic       decided_same_set;
  logic [3:0] bypass_tag_next;
  logic [3:0] bypass_sharers_next;
  logic [3:0] bypass_release_next;

  assign capture_load = edge_odd & read_valid;
  assign decided_same_set = decided & decided_write & (decided_miss[9:2] == read_miss[9:2]);

  for (genvar w = 0; w < 4; w++) begin : g_bypass
    assign bypass_sharers_next[w] = decided_same_set & (decided_way == 2'(w));
    assign bypass_tag_next[w] = decided_same_set & decided_allocate & (decided_way == 2'(w));
    assign bypass_release_next[w] = release_write_tag & (release_write_set == read_miss[9:2]) & (release_write_way == 2'(w));
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_stage_valid <= 1'b0;
    else if (edge_odd)
      capture_stage_valid <= read_valid;
  end

  pfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (reset) begin
      capture_miss <= '0;
      capture_source <= '0;
      capture_home <= 1'b0;
      capture_window <= 1'b0;
      capture_slots <= '0;
      bypass_tag <= '0;
      bypass_tag_hit <= 1'b0;
      bypass_sharers <= '0;
      bypass_release <= '0;
      bypass_resident <= 1'b0;
      bypass_resident_value <= 1'b0;
    end else begin
      capture_miss <= read_miss;
      capture_source <= read_source;
      capture_home <= read_home;
      capture_window <= read_window;
      capture_slots <= (read_slots | read_match) & ~release_clear;
      bypass_tag <= bypass_tag_next;
      bypass_tag_hit <= decided_miss[39:10] == read_miss[39:10];
      bypass_sharers <= bypass_sharers_next;
      bypass_release <= bypass_release_next;
      bypass_resident <= release_write_residency & (release_write_bank == read_miss[18:17]) & (release_write_word == read_miss[16:9]) & (release_write_bit == read_miss[8:2]);
      bypass_resident_value <= release_write_value;
    end
  end

  // decision
  logic [1:0] rotation;
  logic [3:0] way_valid;
  logic [3:0] way_hit;
  logic [63:0] way_sharers [4];
  logic       hit;
  logic [1:0] hit_way;
  logic       free;
  logic [1:0] free_way;
  logic       resident;
  logic       parked;
  logic       in_progress;
  logic [63:0] client_bit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (bypass_tag[w]) begin
        way_valid[w] = 1'b1;
        way_hit[w] = bypass_tag_hit;
      end else if (bypass_release[w]) begin
        way_valid[w] = 1'b0;
        way_hit[w] = 1'b0;
      end else begin
        way_valid[w] = capture_valid[w];
        way_hit[w] = capture_hit[w];
      end
      way_sharers[w] = bypass_sharers[w] ? decided_sharers : capture_sharers[w];
    end
  end

  always_comb begin
    hit = |way_hit;
    hit_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w])
        hit_way = 2'(w);
    end
  end

  // first invalid way from the rotating start
  always_comb begin
    logic [7:0] doubled;
    logic [3:0] rotated;
    free = ~&way_valid;
    free_way = rotation;
    doubled = {~way_valid, ~way_valid};
    rotated = doubled[3'(rotation) +: 4];
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i])
        free_way = rotation + 2'(i);
    end
  end

  assign resident = capture_window & (bypass_resident ? bypass_resident_value : capture_resident);
  assign parked = |capture_slots;
  assign in_progress = |(capture_slots & slot_in_progress);
  assign client_bit = 64'd1 << capture_miss[45:40];

  logic       decide_write;
  logic       decide_allocate;
  logic [1:0] decide_way;
  logic [1:0] decide_state;
  logic [63:0] decide_sharers;
  logic       decide_fault;
  logic       decide_answer;
  logic [1:0] decide_kind;
  logic       decide_add;
  logic       decide_record;
  logic       decide_merge;
  logic       decide_resident;
  logic       decide_retry;
  logic       decide_misrouted;
  logic       decide_parked;

  always_comb begin
    decide_write = 1'b0;
    decide_allocate = 1'b0;
    decide_way = hit ? hit_way : free_way;
    decide_state = STATE_PENDING;
    decide_sharers = hit ? way_sharers[hit_way] | client_bit : client_bit;
    decide_fault = 1'b0;
    decide_answer = 1'b0;
    decide_kind = KIND_RETRY;
    decide_add = 1'b0;
    decide_record = 1'b0;
    decide_merge = 1'b0;
    decide_resident = 1'b0;
    decide_retry = 1'b0;
    decide_misrouted = 1'b0;
    decide_parked = 1'b0;
    if (!capture_home) begin
      decide_answer = 1'b1;
      decide_misrouted = 1'b1;
    end else if (parked) begin
      if (in_progress) begin
        decide_add = 1'b1;
        decide_parked = 1'b1;
      end else if (hit) begin
        decide_write = 1'b1;
        decide_parked = 1'b1;
      end else if (free) begin
        decide_write = 1'b1;
        decide_allocate = 1'b1;
        decide_state = STATE_PARKED;
        decide_record = 1'b1;
        decide_parked = 1'b1;
      end else begin
        decide_answer = 1'b1;
        decide_retry = 1'b1;
      end
    end else if (resident) begin
      decide_answer = 1'b1;
      decide_kind = KIND_RESIDENT;
      decide_resident = 1'b1;
    end else if (hit) begin
      decide_write = 1'b1;
      decide_merge = 1'b1;
    end else if (free) begin
      decide_write = 1'b1;
      decide_allocate = 1'b1;
      decide_fault = 1'b1;
    end else begin
      decide_answer = 1'b1;
      decide_retry = 1'b1;
    end
  end

  // decision stage
  logic decision_load;
  logic decision_clock;

  assign decision_load = ~edge_odd & capture_stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
      rotation <= '0;
    end else if (!edge_odd) begin
      decided <= capture_stage_valid;
      if (capture_stage_valid && decide_allocate)
        rotation <= rotation + 2'd1;
    end
  end

  pfu_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load | reset),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (reset) begin
      decided_miss <= '0;
      decided_source <= '0;
      decided_slots <= '0;
      decided_write <= 1'b0;
      decided_allocate <= 1'b0;
      decided_way <= '0;
      decided_state <= '0;
      decided_sharers <= '0;
      decided_fault <= 1'b0;
      decided_answer <= 1'b0;
      decided_kind <= '0;
      decided_add <= 1'b0;
      decided_record <= 1'b0;
      decided_merge <= 1'b0;
      decided_resident <= 1'b0;
      decided_retry <= 1'b0;
      decided_misrouted <= 1'b0;
      decided_parked <= 1'b0;
    end else begin
      decided_miss <= capture_miss;
      decided_source <= capture_source;
      decided_slots <= capture_slots;
      decided_write <= decide_write;
      decided_allocate <= decide_allocate;
      decided_way <= decide_way;
      decided_state <= decide_state;
      decided_sharers <= decide_sharers;
      decided_fault <= decide_fault;
      decided_answer <= decide_answer;
      decided_kind <= decide_kind;
      decided_add <= decide_add;
      decided_record <= decide_record;
      decided_merge <= decide_merge;
      decided_resident <= decide_resident;
      decided_retry <= decide_retry;
      decided_misrouted <= decide_misrouted;
      decided_parked <= decide_parked;
    end
  end

  // the decision acts on the odd edge after it
  logic acting;

  assign acting = edge_odd & decided;

  assign table_write_tag = acting & decided_allocate;
  assign table_write_sharers = acting & decided_write;
  assign table_write_way = decided_way;
  assign table_write_set = decided_miss[9:2];
  assign table_write_word = {2'b00, decided_state, decided_miss[39:10]};
  assign table_write_sharer_word = decided_sharers;

  assign decision_valid = acting;
  assign decision_match = decided_slots;
  assign decision_write = decided_write;
  assign decision_allocate = decided_allocate;
  assign decision_way = decided_way;
  assign decision_set = decided_miss[9:2];
  assign decision_record = decided_record;
  assign decision_add = decided_add;
  assign decision_client = decided_miss[45:40];

  // fault record
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (reset)
      sequence_number <= '0;
    else if (fault_push)
      sequence_number <= sequence_number + 16'd1;
  end

  assign fault_push = acting & decided_fault;
  assign fault_push_data = {32'd0, sequence_number, 3'd0, decided_source, decided_way, decided_miss[9:2], decided_miss};

  // resident and retry answers
  assign answer_valid = acting & decided_answer;
  assign answer_page = decided_miss[39:0];
  assign answer_client = decided_miss[45:40];
  assign answer_kind = decided_kind;

  // counters
  assign count_fault = fault_push;
  assign count_merge = acting & decided_merge;
  assign count_resident = acting & decided_resident;
  assign count_retry = acting & decided_retry;
  assign count_misrouted = acting & decided_misrouted;
  assign count_parked = acting & decided_parked;

endmodule
