module pfu_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     ports_open,
  input  logic [1:0]               cfg_die,
  input  logic [20:0]              cfg_window,
  input  logic [1:0]               cfg_epoch,
  input  logic                     edge_odd,

  input  logic                     resolution_valid,
  output logic                     resolution_ready,
  input  logic [127:0]             resolution_data,

  input  logic                     ack_valid,
  output logic                     ack_ready,
  input  logic [6:0]               ack_id,
  input  logic [15:0]              ack_clients,

  output logic                     invalidate_valid,
  input  logic                     invalidate_ready,
  output logic [47:0]              invalidate_data,

  input  logic [39:0]              issue_page,
  input  logic [39:0]              read_page,
  output logic [TRACKER_DEPTH-1:0] issue_match,
  output logic [TRACKER_DEPTH-1:0] read_match,
  output logic [TRACKER_DEPTH-1:0] release_clear,
  output logic [TRACKER_DEPTH-1:0] slot_in_progress,

  input  logic                     decision_valid,
  input  logic [TRACKER_DEPTH-1:0] decision_match,
  input  logic                     decision_write,
  input  logic                     decision_allocate,
  input  logic [1:0]               decision_way,
  input  logic [7:0]               decision_set,
  input  logic                     decision_record,
  input  logic                     decision_add,
  input  logic [5:0]               decision_client,

  input  logic [8:0]               waiter_free,
  input  logic [1:0]               lookups_reserved,
  output logic [1:0]               releases_reserved,
  output logic                     skip_request,

  output logic                     release_read_table,
  output logic [1:0]               release_read_way,
  output logic [7:0]               release_read_set,
  output logic [29:0]              release_tag,
  output logic                     release_read_residency,
  output logic [1:0]               release_read_bank,
  output logic [7:0]               release_read_word,
  input  logic [3:0]               capture_hit,
  input  logic [3:0][63:0]         capture_sharers,
  input  logic [127:0]             capture_word,

  output logic                     release_write_tag,
  output logic [1:0]               release_write_way,
  output logic [7:0]               release_write_set,
  output logic                     release_write_residency,
  output logic [1:0]               release_write_bank,
  output logic [7:0]               release_write_word,
  output logic [127:0]             release_write_data,
  output logic [6:0]               release_write_bit,
  output logic                     release_write_value,

  output logic                     release_valid,
  output logic [39:0]              release_page,
  output logic [63:0]              release_sharers,
  input  logic                     release_ready,

  output logic [4:0]               busy_slots,
  output logic                     count_resolution,
  output logic                     count_range,
  output logic                     count_release,
  output logic                     count_stale_ack,
  output logic                     count_invalidation
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX = $clog2(DEPTH);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_INVALIDATE = 3'd1;
  localparam logic [2:0] SLOT_WAIT = 3'd2;
  localparam logic [2:0] SLOT_QUEUED = 3'd3;
  localparam logic [2:0] SLOT_ACTIVE = 3'd4;

  // slots
  logic [2:0]       slot_state [DEPTH];
  logic [39:0]      slot_page [DEPTH];
  logic             slot_size [DEPTH];
  logic             slot_unmap [DEPTH];
  logic             slot_entry [DEPTH];
  logic [7:0]       slot_set [DEPTH];
  logic [1:0]       slot_way [DEPTH];
  logic             slot_residency [DEPTH];
  logic [15:0]      slot_acks [DEPTH];
  logic [DEPTH-1:0] slot_older [DEPTH];

  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] queued;

  for (genvar s = 0; s < DEPTH; s++) begin : g_status
    assign busy[s] = slot_state[s] != SLOT_FREE;
    assign queued[s] = slot_state[s] == SLOT_QUEUED;
    assign slot_in_progress[s] = slot_state[s] == SLOT_ACTIVE;
  end

  always_comb begin
    busy_slots = '0;
    for (int s = 0; s < DEPTH; s++)
      busy_slots = busy_slots + 5'(busy[s]);
  end

  // resolution input register. the offered resolution is compared with the slots a cycle
  // before ready rises, and the edge after the transfer installs it, so that the port's
  // valid only reaches a few flops.
  logic        offered;
  logic        offer_ready;
  logic [52:0] offer;
  logic        transfer;
  logic        installing;
  logic        offer_clock;

  logic [39:0] offer_page;
  logic        offer_size;
  logic        offer_unmap;
  logic        offer_entry;
  logic [7:0]  offer_set;
  logic [1:0]  offer_way;

  assign offer_page = offer[39:0];
  assign offer_size = offer[40];
  assign offer_unmap = offer[41];
  assign offer_entry = offer[42];
  assign offer_set = offer[50:43];
  assign offer_way = offer[52:51];

  assign resolution_ready = offer_ready & ports_open;
  assign transfer = resolution_valid & resolution_ready;

  logic [DEPTH-1:0] offer_same;
  logic             offer_blocked;
  logic             slot_available;
  logic [DEPTH-1:0] install;

  for (genvar s = 0; s < DEPTH; s++) begin : g_offer
    assign offer_same[s] = busy[s] & (slot_page[s] == offer_page);
  end

  assign offer_blocked = |offer_same;
  assign slot_available = ~&busy;
  assign install = installing ? ~busy & (busy + 1'b1) : '0;

  pfu_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (resolution_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    if (reset)
      offer <= '0;
    else
      offer <= resolution_data[52:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offered <= 1'b0;
      offer_ready <= 1'b0;
      installing <= 1'b0;
    end else begin
      installing <= transfer;
      offered <= resolution_valid & ~transfer;
      offer_ready <= offered & ~transfer & ~offer_blocked & slot_available;
    end
  end

  // a slot installed on an even edge marks the issued lookup, and one installed on an odd
  // edge marks the read stage, since those are the lookups that move past the compare
  logic offer_issue_hit;
  logic offer_read_hit;

  assign offer_issue_hit = offer_page == issue_page;
  assign offer_read_hit = offer_page == read_page;

  for (genvar s = 0; s < DEPTH; s++) begin : g_match
    assign issue_match[s] = (busy[s] & (slot_page[s] == issue_page)) | (install[s] & ~edge_odd & offer_issue_hit);
    assign read_match[s] = install[s] & edge_odd & offer_read_hit;
  end

  logic [1:0] offer_home;
  logic       offer_local;
  logic       offer_window;

  always_comb begin
    offer_home = '0;
    for (int g = 0; g < 20; g++)
      offer_home = offer_home ^ offer_page[2*g +: 2];
  end

  assign offer_local = offer_home == cfg_die;
  assign offer_window = offer_page[39:19] == cfg_window;

  // invalidations in install order
  logic [INDEX-1:0] order [DEPTH];
  logic [INDEX-1:0] order_head;
  logic [INDEX-1:0] order_tail;
  logic [INDEX:0]   order_count;
  logic [INDEX-1:0] install_index;
  logic             order_pop;
  logic             sent;
  logic [INDEX-1:0] sending_slot;

  always_comb begin
    install_index = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (!busy[s])
        install_index = INDEX'(s);
    end
  end

  assign sent = invalidate_valid & invalidate_ready;
  assign order_pop = (order_count != '0) & (~invalidate_valid | invalidate_ready);

  // both counts are ready before invalidate_ready arrives, which then only selects
  logic [INDEX:0]   count_kept;
  logic [INDEX:0]   count_popped;
  logic [INDEX-1:0] head_next;

  assign count_kept = order_count + (INDEX + 1)'(installing);
  assign count_popped = count_kept - 1'b1;
  assign head_next = order_head == INDEX'(DEPTH - 1) ? '0 : order_head + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (installing)
        order_tail <= order_tail == INDEX'(DEPTH - 1) ? '0 : order_tail + 1'b1;
      if (order_pop)
        order_head <= head_next;
      order_count <= order_pop ? count_popped : count_kept;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (reset)
        order[i] <= '0;
      else if (installing && order_tail == INDEX'(i))
        order[i] <= install_index;
    end
  end

  logic invalidate_clock;

  pfu_clock_gate u_invalidate_gate (
    .clk         (clk),
    .enable      (order_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (invalidate_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      invalidate_valid <= 1'b0;
    else if (order_pop)
      invalidate_valid <= 1'b1;
    else if (invalidate_ready)
      invalidate_valid <= 1'b0;
  end

  always_ff @(posedge invalidate_clock) begin
    if (reset) begin
      invalidate_data <= '0;
      sending_slot <= '0;
    end else begin
      invalidate_data <= {cfg_epoch, 5'(order[order_head]), slot_size[order[order_head]], slot_page[order[order_head]]};
      sending_slot <= order[order_head];
    end
  end

  // acknowledgements, applied a cycle after they are taken
  logic        ack_held;
  logic [6:0]  ack_held_id;
  logic [15:0] ack_held_clients;
  logic        ack_clock;
  logic [4:0]  ack_slot;
  logic        ack_good;
  logic [15:0] ack_merged;
  logic        ack_complete;

  assign ack_ready = ports_open;

  always_ff @(posedge clk) begin
    if (reset)
      ack_held <= 1'b0;
    else
      ack_held <= ack_valid & ack_ready;
  end

  pfu_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      ((ack_valid & ack_ready) | reset),
    .test_enable (scan_en),
    .gated_clk   (ack_clock)
  );

  always_ff @(posedge ack_clock) begin
    if (reset) begin
      ack_held_id <= '0;
      ack_held_clients <= '0;
    end else begin
      ack_held_id <= ack_id;
      ack_held_clients <= ack_clients;
    end
  end

  assign ack_slot = ack_held_id[4:0];

  always_comb begin
    ack_good = 1'b0;
    ack_merged = ack_held_clients;
    for (int s = 0; s < DEPTH; s++) begin
      if (ack_slot == 5'(s)) begin
        ack_good = ack_held & (ack_held_id[6:5] == cfg_epoch) & (slot_state[s] == SLOT_WAIT);
        ack_merged = slot_acks[s] | ack_held_clients;
      end
    end
  end

  assign ack_complete = ack_good & (&ack_merged);

  // release engine
  logic             read_busy;
  logic [INDEX-1:0] read_slot;
  logic [39:0]      read_release_page;
  logic             read_table;
  logic [7:0]       read_set;
  logic [1:0]       read_way;
  logic             read_residency;
  logic             read_forward;
  logic             read_value;

  logic             write_busy;
  logic [INDEX-1:0] write_slot;
  logic [39:0]      write_page;
  logic             write_tag;
  logic [7:0]       write_set;
  logic [1:0]       write_way;
  logic             write_residency;
  logic [127:0]     write_data;
  logic             write_value;
  logic [63:0]      write_sharers;

  logic             handoff;
  logic [127:0]     last_data;

  logic             allocating;
  logic             writing;
  logic             read_hit;
  logic             write_go;
  logic             read_go;
  logic             read_park;
  logic             engine_free;
  logic [63:0]      added;
  logic             added_to_read;
  logic             added_to_write;
  logic [127:0]     read_base;
  logic [127:0]     read_mask;
  logic [127:0]     read_data;
  logic [63:0]      read_sharers;

  assign allocating = decision_valid & decision_allocate;
  assign writing = decision_valid & decision_write;
  assign read_hit = read_table & capture_hit[read_way];

  // a release write waits while the lookup write of its edge allocates into its way
  assign write_go = edge_odd & write_busy & ~(write_tag & allocating & (decision_way == write_way)) & ~handoff;
  assign read_go = edge_odd & ~write_busy & read_busy & ~(read_hit & allocating & (decision_way == read_way)) & ~handoff;
  assign read_park = edge_odd & read_busy & ~read_go;
  assign engine_free = write_busy ? write_go : (read_busy ? read_go : 1'b1);

  assign added = decision_valid & decision_add ? 64'd1 << decision_client : '0;
  assign added_to_read = decision_match[read_slot];
  assign added_to_write = decision_match[write_slot];

  assign read_base = read_forward ? last_data : capture_word;
  assign read_mask = 128'd1 << read_release_page[8:2];
  assign read_data = read_value ? read_base | read_mask : read_base & ~read_mask;
  assign read_sharers = (read_hit ? capture_sharers[read_way] : '0) | (added_to_read ? added : '0);

  // the one release write of the edge
  logic             release_write;
  logic [INDEX-1:0] released_slot;
  logic [63:0]      released_sharers;
  logic [39:0]      released_page;

  assign release_write = write_go | read_go;

  always_comb begin
    if (write_busy) begin
      release_write_tag = write_go & write_tag;
      release_write_way = write_way;
      release_write_set = write_set;
      release_write_residency = write_go & write_residency;
      release_write_data = write_data;
      release_write_value = write_value;
      released_slot = write_slot;
      released_page = write_page;
      released_sharers = write_sharers | (added_to_write ? added : '0);
    end else begin
      release_write_tag = read_go & read_hit;
      release_write_way = read_way;
      release_write_set = read_set;
      release_write_residency = read_go & read_residency;
      release_write_data = read_data;
      release_write_value = read_value;
      released_slot = read_slot;
      released_page = read_release_page;
      released_sharers = read_sharers;
    end
  end

  assign release_write_bank = released_page[18:17];
  assign release_write_word = released_page[16:9];
  assign release_write_bit = released_page[8:2];

  for (genvar s = 0; s < DEPTH; s++) begin : g_clear
    assign release_clear[s] = release_write & (released_slot == INDEX'(s));
  end

  // release scheduler, odd edges only
  localparam int CLASSES = 5;
  localparam int NO_ENTRY = 4;

  logic [1:0]       pending_bank;
  logic [7:0]       pending_word;
  logic             pending_tag;
  logic [1:0]       pending_way;
  logic             pending_residency;
  logic             pending;
  logic [9:0]       waiter_need;
  logic             room;
  logic             start;
  logic [INDEX-1:0] start_slot;
  logic             start_forward;
  logic             start_table;
  logic [1:0]       start_way;
  logic [7:0]       start_set;
  logic [9:0]       start_address;
  logic             start_residency;

  assign releases_reserved = 2'(read_busy) + 2'(write_busy) + 2'(handoff);
  assign waiter_need = 10'(lookups_reserved) + 10'd1 + 10'd8 * (10'(releases_reserved) + 10'd1);
  assign room = 10'(waiter_free) >= waiter_need;

  // the release that writes on the coming odd edge, kept in its own register for the
  // candidate compare. a release just started counts as a tag write before its compare is
  // known, which keeps the capture off the candidate path.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_tag <= 1'b0;
      pending_way <= '0;
      pending_residency <= 1'b0;
      pending_bank <= '0;
      pending_word <= '0;
    end else if (edge_odd) begin
      if (start) begin
        pending <= 1'b1;
        pending_tag <= start_table;
        pending_way <= start_way;
        pending_residency <= start_residency;
        pending_bank <= start_address[9:8];
        pending_word <= start_address[7:0];
      end else if (read_park) begin
        pending_tag <= read_hit;
      end else if (release_write) begin
        pending <= 1'b0;
      end
    end
  end

  // the oldest queued release of each way, and of those without an entry, is registered a
  // cycle ahead, which leaves only the lookup write of the edge to compare
  logic [DEPTH-1:0] class_member [CLASSES];
  logic [DEPTH-1:0] class_oldest [CLASSES];
  logic [DEPTH-1:0] prepared;

  for (genvar s = 0; s < DEPTH; s++) begin : g_prepare
    logic release_way;
    logic residency_clash;

    assign release_way = slot_entry[s] & pending & pending_tag & (pending_way == slot_way[s]);
    assign residency_clash = slot_residency[s] & pending & pending_residency & (pending_bank == slot_page[s][18:17]) & (pending_word != slot_page[s][16:9]);
    assign prepared[s] = queued[s] & ~release_way & ~residency_clash;
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    for (genvar s = 0; s < DEPTH; s++) begin : g_member
      if (c == NO_ENTRY) begin : g_none
        assign class_member[c][s] = prepared[s] & ~slot_entry[s];
      end else begin : g_way
        assign class_member[c][s] = prepared[s] & slot_entry[s] & (slot_way[s] == 2'(c));
      end
      assign class_oldest[c][s] = class_member[c][s] & ~|(class_member[c] & slot_older[s]);
    end
  end

  logic [CLASSES-1:0]   candidate;
  logic [DEPTH-1:0]     candidate_slots [CLASSES];
  logic [INDEX-1:0]     candidate_index [CLASSES];
  logic [7:0]           candidate_set [CLASSES];
  logic [9:0]           candidate_residency_address [CLASSES];
  logic [CLASSES-1:0]   candidate_residency;
  logic [CLASSES-1:0]   candidate_forward;
  logic [CLASSES-1:0]   candidate_older [CLASSES];

  logic [DEPTH-1:0] forward_slot;

  for (genvar s = 0; s < DEPTH; s++) begin : g_forward
    assign forward_slot[s] = pending & pending_residency & slot_residency[s] & (pending_bank == slot_page[s][18:17]) & (pending_word == slot_page[s][16:9]);
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_candidate
    logic [INDEX-1:0] index;
    logic [DEPTH-1:0] older_row;
    logic [7:0]       set;
    logic [9:0]       address;
    logic             residency;

    always_comb begin
      index = '0;
      older_row = '0;
      set = '0;
      address = '0;
      residency = 1'b0;
      for (int s = 0; s < DEPTH; s++) begin
        if (class_oldest[c][s])
          index = index | INDEX'(s);
        older_row = older_row | (class_oldest[c][s] ? slot_older[s] : '0);
        set = set | (class_oldest[c][s] ? slot_set[s] : '0);
        address = address | (class_oldest[c][s] ? slot_page[s][18:9] : '0);
        residency = residency | (class_oldest[c][s] & slot_residency[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate[c] <= 1'b0;
        candidate_slots[c] <= '0;
        candidate_index[c] <= '0;
        candidate_set[c] <= '0;
        candidate_residency_address[c] <= '0;
        candidate_residency[c] <= 1'b0;
        candidate_forward[c] <= 1'b0;
        candidate_older[c] <= '0;
      end else begin
        candidate[c] <= |class_oldest[c];
        candidate_slots[c] <= class_oldest[c];
        candidate_index[c] <= index;
        candidate_set[c] <= set;
        candidate_residency_address[c] <= address;
        candidate_residency[c] <= residency;
        candidate_forward[c] <= |(class_oldest[c] & forward_slot);
        for (int d = 0; d < CLASSES; d++)
          candidate_older[c][d] <= |(class_oldest[d] & older_row);
      end
    end
  end

  // final choice against the lookup write of the edge
  logic [CLASSES-1:0] allowed;
  logic [CLASSES-1:0] chosen;

  for (genvar c = 0; c < CLASSES; c++) begin : g_allowed
    logic own_page;
    logic own_way;

    assign own_page = decision_valid & (|(decision_match & candidate_slots[c]));
    if (c == NO_ENTRY) begin : g_none
      assign own_way = 1'b0;
    end else begin : g_way
      assign own_way = writing & (decision_way == 2'(c));
    end
    assign allowed[c] = candidate[c] & ~own_page & ~own_way;
    assign chosen[c] = allowed[c] & ~|(allowed & candidate_older[c]);
  end

  assign start = edge_odd & engine_free & room & (|allowed);

  always_comb begin
    start_slot = '0;
    start_table = 1'b0;
    start_way = '0;
    start_set = '0;
    start_address = '0;
    start_residency = 1'b0;
    start_forward = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (chosen[c]) begin
        start_slot = candidate_index[c];
        start_table = c != NO_ENTRY;
        start_way = 2'(c);
        start_set = candidate_set[c];
        start_address = candidate_residency_address[c];
        start_residency = candidate_residency[c];
        start_forward = candidate_forward[c];
      end
    end
  end

  assign release_read_table = start & start_table;
  assign release_read_way = start_way;
  assign release_read_set = start_set;
  assign release_read_residency = start & start_residency & ~start_forward;
  assign release_read_bank = start_address[9:8];
  assign release_read_word = start_address[7:0];
  assign release_tag = read_release_page[39:10];

  // a release that the lookup write has held back on eight odd edges in a row makes the
  // arbiter skip every other lookup slot until no release of its way is queued. a skipped
  // slot frees the odd edge four cycles later for a release read, and the release write
  // shares the next one with a lookup, so one way alone still takes a release and a lookup
  // every four cycles. four edges in a row are common enough under random misses to cost
  // lookup slots, which is why the count is eight.
  localparam logic [3:0] STARVED = 4'd8;

  logic [DEPTH-1:0]   held_back;
  logic [DEPTH-1:0]   starving;
  logic [CLASSES-1:0] class_queued;
  logic [CLASSES-1:0] starving_class;
  logic [CLASSES-1:0] favoured;
  logic               release_first;
  logic               skip_turn;
  logic [2:0]         write_waited;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_queued
    logic [DEPTH-1:0] in_class;

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      if (c == NO_ENTRY) begin : g_none
        assign in_class[s] = ~slot_entry[s];
      end else begin : g_way
        assign in_class[s] = slot_entry[s] & (slot_way[s] == 2'(c));
      end
    end

    assign class_queued[c] = |(queued & in_class);
    assign starving_class[c] = |(starving & in_class);
  end

  always_comb begin
    held_back = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (candidate[c] && !allowed[c])
        held_back = held_back | candidate_slots[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      favoured <= '0;
    end else if (~|(favoured & class_queued)) begin
      favoured <= '0;
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (starving_class[c])
          favoured <= CLASSES'(1) << c;
      end
    end
  end

  assign release_first = |(favoured & class_queued);

  always_ff @(posedge clk) begin
    if (reset || !write_busy)
      write_waited <= '0;
    else if (edge_odd && !write_go && write_waited != 3'd4)
      write_waited <= write_waited + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skip_turn <= 1'b1;
    else if (edge_odd)
      skip_turn <= ~release_first | ~skip_turn;
  end

  assign skip_request = (release_first & skip_turn) | (write_waited == 3'd4);

  // read stage of the engine
  logic read_clock;

  pfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_busy <= 1'b0;
    else if (edge_odd)
      read_busy <= start;
  end

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_slot <= '0;
      read_release_page <= '0;
      read_table <= 1'b0;
      read_set <= '0;
      read_way <= '0;
      read_residency <= 1'b0;
      read_forward <= 1'b0;
      read_value <= 1'b0;
    end else begin
      read_slot <= start_slot;
      read_release_page <= slot_page[start_slot];
      read_table <= slot_entry[start_slot];
      read_set <= slot_set[start_slot];
      read_way <= slot_way[start_slot];
      read_residency <= slot_residency[start_slot];
      read_forward <= start_forward;
      read_value <= ~slot_unmap[start_slot];
    end
  end

  // write stage of the engine, for a write that had to wait
  logic write_clock;

  pfu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_park | (write_busy & edge_odd) | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      write_busy <= 1'b0;
    else if (edge_odd)
      write_busy <= read_park | (write_busy & ~write_go);
  end

  always_ff @(posedge write_clock) begin
    if (reset) begin
      write_slot <= '0;
      write_page <= '0;
      write_tag <= 1'b0;
      write_set <= '0;
      write_way <= '0;
      write_residency <= 1'b0;
      write_data <= '0;
      write_value <= 1'b0;
      write_sharers <= '0;
    end else if (read_park) begin
      write_slot <= read_slot;
      write_page <= read_release_page;
      write_tag <= read_hit;
      write_set <= read_set;
      write_way <= read_way;
      write_residency <= read_residency;
      write_data <= read_data;
      write_value <= read_value;
      write_sharers <= read_sharers;
    end else if (added_to_write) begin
      write_sharers <= write_sharers | added;
    end
  end

  // last residency write, forwarded to a release that reads the same word next
  logic last_clock;

  pfu_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (release_write_residency | reset),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (reset)
      last_data <= '0;
    else
      last_data <= release_write_data;
  end

  // handoff to the waiter queue
  logic handoff_clock;

  pfu_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (release_write | reset),
    .test_enable (scan_en),
    .gated_clk   (handoff_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      handoff <= 1'b0;
    else if (release_write)
      handoff <= 1'b1;
    else if (release_ready)
      handoff <= 1'b0;
  end

  always_ff @(posedge handoff_clock) begin
    if (reset) begin
      release_page <= '0;
      release_sharers <= '0;
    end else begin
      release_page <= released_page;
      release_sharers <= released_sharers;
    end
  end

  assign release_valid = handoff;

  // slot state
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic record;
    logic acked;
    logic entry_clock;
    logic ack_clock_slot;

    assign record = decision_valid & decision_record & decision_match[s];
    assign acked = ack_good & (ack_slot == 5'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE:
            if (install[s])
              slot_state[s] <= SLOT_INVALIDATE;
          SLOT_INVALIDATE:
            if (sent && sending_slot == INDEX'(s))
              slot_state[s] <= SLOT_WAIT;
          SLOT_WAIT:
            if (acked && ack_complete)
              slot_state[s] <= SLOT_QUEUED;
          SLOT_QUEUED:
            if (start && start_slot == INDEX'(s))
              slot_state[s] <= SLOT_ACTIVE;
          SLOT_ACTIVE:
            if (release_clear[s])
              slot_state[s] <= SLOT_FREE;
          default:
            slot_state[s] <= SLOT_FREE;
        endcase
      end
    end

    logic [3:0] waited;

    always_ff @(posedge clk) begin
      if (reset || !queued[s])
        waited <= '0;
      else if (edge_odd && !(engine_free && room && held_back[s]))
        waited <= '0;
      else if (edge_odd && waited != STARVED)
        waited <= waited + 4'd1;
    end

    assign starving[s] = queued[s] & (waited == STARVED);

    // age against the other queued releases
    always_ff @(posedge clk) begin
      if (reset)
        slot_older[s] <= '0;
      else if (acked && ack_complete)
        slot_older[s] <= queued;
      else if (ack_complete)
        slot_older[s][ack_slot[INDEX-1:0]] <= 1'b0;
    end

    pfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (install[s] | record | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [39:0] page;
    logic        size;
    logic        unmap;
    logic        entry;
    logic [7:0]  set;
    logic [1:0]  way;
    logic        residency;
    logic [15:0] acks;

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        page <= '0;
        size <= 1'b0;
        unmap <= 1'b0;
        entry <= 1'b0;
        set <= '0;
        way <= '0;
        residency <= 1'b0;
      end else if (install[s]) begin
        page <= offer_page;
        size <= offer_size;
        unmap <= offer_unmap;
        entry <= offer_entry & offer_local & (offer_set == offer_page[9:2]);
        set <= offer_set;
        way <= offer_way;
        residency <= offer_local & offer_window;
      end else begin
        entry <= 1'b1;
        set <= decision_set;
        way <= decision_way;
      end
    end

    pfu_clock_gate u_ack_gate (
      .clk         (clk),
      .enable      (install[s] | acked | reset),
      .test_enable (scan_en),
      .gated_clk   (ack_clock_slot)
    );

    always_ff @(posedge ack_clock_slot) begin
      if (reset || install[s])
        acks <= '0;
      else
        acks <= ack_merged;
    end

    assign slot_page[s] = page;
    assign slot_size[s] = size;
    assign slot_unmap[s] = unmap;
    assign slot_entry[s] = entry;
    assign slot_set[s] = set;
    assign slot_way[s] = way;
    assign slot_residency[s] = residency;
    assign slot_acks[s] = acks;
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_resolution <= 1'b0;
      count_range <= 1'b0;
      count_release <= 1'b0;
      count_stale_ack <= 1'b0;
      count_invalidation <= 1'b0;
    end else begin
      count_resolution <= transfer;
      count_range <= transfer & offer_size;
      count_release <= release_write_tag;
      count_stale_ack <= ack_held & ~ack_good;
      count_invalidation <= sent;
    end
  end

endmodule
