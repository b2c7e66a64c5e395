module pfu #(
  parameter int TRACKER_DEPTH = 24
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

  localparam int REVISION = 0;

  // resets
  logic reset;
  logic apb_reset;

  pfu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  pfu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // register crossing
  logic        apb_req;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;

  pfu_apb u_apb (
    .pclk       (pclk),
    .preset     (apb_reset),
    .scan_en    (scan_en),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_reset (reset),
    .req        (apb_req),
    .write      (apb_write),
    .addr       (apb_addr),
    .wdata      (apb_wdata),
    .ack        (core_ack),
    .error      (core_error),
    .rdata      (core_rdata)
  );

  // configuration and counters
  logic        cfg_enable;
  logic [1:0]  cfg_die;
  logic [20:0] cfg_window;
  logic [1:0]  cfg_epoch;
  logic        ports_open;
  logic        sweep_done;
  logic [7:0]  credit_count;
  logic [4:0]  busy_slots;

  logic [2:0]  count_accepted;
  logic        count_forward;
  logic        count_fault;
  logic        count_merge;
  logic        count_resident;
  logic        count_retry;
  logic        count_misrouted;
  logic        count_resolution;
  logic        count_range;
  logic        count_release;
  logic        count_replay;
  logic        count_stale_ack;
  logic        count_invalidation;
  logic        count_parked;

  pfu_registers #(
    .REVISION      (REVISION),
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_registers (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .req                (apb_req),
    .write              (apb_write),
    .addr               (apb_addr),
    .wdata              (apb_wdata),
    .ack_core           (core_ack),
    .error_core         (core_error),
    .rdata_core         (core_rdata),
    .sweep_done         (sweep_done),
    .credit_count       (credit_count),
    .busy_slots         (busy_slots),
    .count_accepted     (count_accepted),
    .count_forward      (count_forward),
    .count_fault        (count_fault),
    .count_merge        (count_merge),
    .count_resident     (count_resident),
    .count_retry        (count_retry),
    .count_misrouted    (count_misrouted),
    .count_resolution   (count_resolution),
    .count_range        (count_range),
    .count_release      (count_release),
    .count_replay       (count_replay),
    .count_stale_ack    (count_stale_ack),
    .count_invalidation (count_invalidation),
    .count_parked       (count_parked),
    .cfg_enable         (cfg_enable),
    .cfg_die            (cfg_die),
    .cfg_window         (cfg_window),
    .cfg_epoch          (cfg_epoch),
    .ports_open         (ports_open),
    .fault_active       (fault_active)
  );

  // west ports
  logic        fwd_valid;
  logic [63:0] fwd_data;
  logic        fwd_ready;
  logic        issue_open;
  logic        issue_valid;
  logic [63:0] issue_miss;
  logic [2:0]  issue_source;
  logic        issue_home;

  pfu_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .cfg_die        (cfg_die),
    .miss0_valid    (miss0_valid),
    .miss0_ready    (miss0_ready),
    .miss0_data     (miss0_data),
    .miss1_valid    (miss1_valid),
    .miss1_ready    (miss1_ready),
    .miss1_data     (miss1_data),
    .miss2_valid    (miss2_valid),
    .miss2_ready    (miss2_ready),
    .miss2_data     (miss2_data),
    .miss3_valid    (miss3_valid),
    .miss3_ready    (miss3_ready),
    .miss3_data     (miss3_data),
    .relay_valid    (relay_valid),
    .relay_ready    (relay_ready),
    .relay_data     (relay_data),
    .fwd_valid      (fwd_valid),
    .fwd_data       (fwd_data),
    .fwd_ready      (fwd_ready),
    .issue_open     (issue_open),
    .issue_valid    (issue_valid),
    .issue_miss     (issue_miss),
    .issue_source   (issue_source),
    .issue_home     (issue_home),
    .count_accepted (count_accepted),
    .count_forward  (count_forward)
  );

  pfu_forward_queue u_forward_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (fwd_valid),
    .in_data       (fwd_data),
    .in_ready      (fwd_ready),
    .forward_valid (forward_valid),
    .forward_data  (forward_data),
    .forward_ready (forward_ready)
  );

  // lookup pipeline
  localparam int DEPTH = TRACKER_DEPTH;

  logic [7:0]       fault_free;
  logic [8:0]       waiter_free;
  logic [1:0]       releases_reserved;
  logic [1:0]       lookups_reserved;
  logic             skip_request;
  logic             edge_odd;
  logic [7:0]       sweep_address;

  logic             table_read;
  logic [7:0]       table_read_set;
  logic [29:0]      table_tag;
  logic             table_write_tag;
  logic             table_write_sharers;
  logic [1:0]       table_write_way;
  logic [7:0]       table_write_set;
  logic [33:0]      table_write_word;
  logic [63:0]      table_write_sharer_word;
  logic [3:0]       capture_valid;
  logic [3:0]       capture_hit;
  logic [3:0][63:0] capture_sharers;

  logic             residency_read;
  logic [1:0]       residency_read_bank;
  logic [7:0]       residency_read_word;
  logic [1:0]       residency_bank;
  logic [6:0]       residency_bit;
  logic             capture_resident;
  logic [127:0]     capture_word;

  logic             release_read_table;
  logic [1:0]       release_read_way;
  logic [7:0]       release_read_set;
  logic [29:0]      release_tag;
  logic             release_read_residency;
  logic [1:0]       release_read_bank;
  logic [7:0]       release_read_word;
  logic             release_write_tag;
  logic [1:0]       release_write_way;
  logic [7:0]       release_write_set;
  logic             release_write_residency;
  logic [1:0]       release_write_bank;
  logic [7:0]       release_write_word;
  logic [127:0]     release_write_data;
  logic [6:0]       release_write_bit;
  logic             release_write_value;

  logic [39:0]      read_page;
  logic [DEPTH-1:0] issue_match;
  logic [DEPTH-1:0] read_match;
  logic [DEPTH-1:0] release_clear;
  logic [DEPTH-1:0] slot_in_progress;

  logic             decision_valid;
  logic [DEPTH-1:0] decision_match;
  logic             decision_write;
  logic             decision_allocate;
  logic [1:0]       decision_way;
  logic [7:0]       decision_set;
  logic             decision_record;
  logic             decision_add;
  logic [5:0]       decision_client;

  logic             fault_push;
  logic [127:0]     fault_push_data;
  logic             answer_valid;
  logic [39:0]      answer_page;
  logic [5:0]       answer_client;
  logic [1:0]       answer_kind;
  logic             release_valid;
  logic [39:0]      release_page;
  logic [63:0]      release_sharers;
  logic             release_ready;

  pfu_lookup #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_lookup (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .cfg_window              (cfg_window),
    .sweep_done              (sweep_done),
    .edge_odd                (edge_odd),
    .issue_open              (issue_open),
    .issue_valid             (issue_valid),
    .issue_miss              (issue_miss),
    .issue_source            (issue_source),
    .issue_home              (issue_home),
    .fault_free              (fault_free),
    .waiter_free             (waiter_free),
    .releases_reserved       (releases_reserved),
    .skip_request            (skip_request),
    .lookups_reserved        (lookups_reserved),
    .table_read              (table_read),
    .table_read_set          (table_read_set),
    .table_tag               (table_tag),
    .table_write_tag         (table_write_tag),
    .table_write_sharers     (table_write_sharers),
    .table_write_way         (table_write_way),
    .table_write_set         (table_write_set),
    .table_write_word        (table_write_word),
    .table_write_sharer_word (table_write_sharer_word),
    .capture_valid           (capture_valid),
    .capture_hit             (capture_hit),
    .capture_sharers         (capture_sharers),
    .residency_read          (residency_read),
    .residency_read_bank     (residency_read_bank),
    .residency_read_word     (residency_read_word),
    .residency_bank          (residency_bank),
    .residency_bit           (residency_bit),
    .capture_resident        (capture_resident),
    .release_write_tag       (release_write_tag),
    .release_write_way       (release_write_way),
    .release_write_set       (release_write_set),
    .release_write_residency (release_write_residency),
    .release_write_bank      (release_write_bank),
    .release_write_word      (release_write_word),
    .release_write_bit       (release_write_bit),
    .release_write_value     (release_write_value),
    .read_page               (read_page),
    .issue_match             (issue_match),
    .read_match              (read_match),
    .release_clear           (release_clear),
    .slot_in_progress        (slot_in_progress),
    .decision_valid          (decision_valid),
    .decision_match          (decision_match),
    .decision_write          (decision_write),
    .decision_allocate       (decision_allocate),
    .decision_way            (decision_way),
    .decision_set            (decision_set),
    .decision_record         (decision_record),
    .decision_add            (decision_add),
    .decision_client         (decision_client),
    .fault_push              (fault_push),
    .fault_push_data         (fault_push_data),
    .answer_valid            (answer_valid),
    .answer_page             (answer_page),
    .answer_client           (answer_client),
    .answer_kind             (answer_kind),
    .count_fault             (count_fault),
    .count_merge             (count_merge),
    .count_resident          (count_resident),
    .count_retry             (count_retry),
    .count_misrouted         (count_misrouted),
    .count_parked            (count_parked)
  );

  pfu_table u_table (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .sweep_done               (sweep_done),
    .sweep_address            (sweep_address),
    .edge_odd                 (edge_odd),
    .lookup_read              (table_read),
    .lookup_read_set          (table_read_set),
    .lookup_tag               (table_tag),
    .lookup_write_tag         (table_write_tag),
    .lookup_write_sharers     (table_write_sharers),
    .lookup_write_way         (table_write_way),
    .lookup_write_set         (table_write_set),
    .lookup_write_word        (table_write_word),
    .lookup_write_sharer_word (table_write_sharer_word),
    .release_read             (release_read_table),
    .release_read_way         (release_read_way),
    .release_read_set         (release_read_set),
    .release_tag              (release_tag),
    .release_write            (release_write_tag),
    .release_write_way        (release_write_way),
    .release_write_set        (release_write_set),
    .capture_valid            (capture_valid),
    .capture_hit              (capture_hit),
    .capture_sharers          (capture_sharers)
  );

  pfu_residency u_residency (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .sweep_address      (sweep_address),
    .lookup_read        (residency_read),
    .lookup_read_bank   (residency_read_bank),
    .lookup_read_word   (residency_read_word),
    .lookup_bank        (residency_bank),
    .lookup_bit         (residency_bit),
    .release_read       (release_read_residency),
    .release_read_bank  (release_read_bank),
    .release_read_word  (release_read_word),
    .release_write      (release_write_residency),
    .release_write_bank (release_write_bank),
    .release_write_word (release_write_word),
    .release_write_data (release_write_data),
    .capture_resident   (capture_resident),
    .capture_word       (capture_word)
  );

  // shootdowns
  pfu_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .ports_open              (ports_open),
    .cfg_die                 (cfg_die),
    .cfg_window              (cfg_window),
    .cfg_epoch               (cfg_epoch),
    .edge_odd                (edge_odd),
    .resolution_valid        (resolution_valid),
    .resolution_ready        (resolution_ready),
    .resolution_data         (resolution_data),
    .ack_valid               (ack_valid),
    .ack_ready               (ack_ready),
    .ack_id                  (ack_id),
    .ack_clients             (ack_clients),
    .invalidate_valid        (invalidate_valid),
    .invalidate_ready        (invalidate_ready),
    .invalidate_data         (invalidate_data),
    .issue_page              (issue_miss[39:0]),
    .read_page               (read_page),
    .issue_match             (issue_match),
    .read_match              (read_match),
    .release_clear           (release_clear),
    .slot_in_progress        (slot_in_progress),
    .decision_valid          (decision_valid),
    .decision_match          (decision_match),
    .decision_write          (decision_write),
    .decision_allocate       (decision_allocate),
    .decision_way            (decision_way),
    .decision_set            (decision_set),
    .decision_record         (decision_record),
    .decision_add            (decision_add),
    .decision_client         (decision_client),
    .waiter_free             (waiter_free),
    .lookups_reserved        (lookups_reserved),
    .releases_reserved       (releases_reserved),
    .skip_request            (skip_request),
    .release_read_table      (release_read_table),
    .release_read_way        (release_read_way),
    .release_read_set        (release_read_set),
    .release_tag             (release_tag),
    .release_read_residency  (release_read_residency),
    .release_read_bank       (release_read_bank),
    .release_read_word       (release_read_word),
    .capture_hit             (capture_hit),
    .capture_sharers         (capture_sharers),
    .capture_word            (capture_word),
    .release_write_tag       (release_write_tag),
    .release_write_way       (release_write_way),
    .release_write_set       (release_write_set),
    .release_write_residency (release_write_residency),
    .release_write_bank      (release_write_bank),
    .release_write_word      (release_write_word),
    .release_write_data      (release_write_data),
    .release_write_bit       (release_write_bit),
    .release_write_value     (release_write_value),
    .release_valid           (release_valid),
    .release_page            (release_page),
    .release_sharers         (release_sharers),
    .release_ready           (release_ready),
    .busy_slots              (busy_slots),
    .count_resolution        (count_resolution),
    .count_range             (count_range),
    .count_release           (count_release),
    .count_stale_ack         (count_stale_ack),
    .count_invalidation      (count_invalidation)
  );

  // east queues
  pfu_fault_queue u_fault_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fault_active_in (fault_active),
    .push_valid      (fault_push),
    .push_data       (fault_push_data),
    .free_count      (fault_free),
    .fault_valid     (fault_valid),
    .fault_data      (fault_data),
    .fault_credit    (fault_credit),
    .credit_count    (credit_count)
  );

  pfu_waiter_queue u_waiter_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .answer_valid    (answer_valid),
    .answer_page     (answer_page),
    .answer_client   (answer_client),
    .answer_kind     (answer_kind),
    .release_valid   (release_valid),
    .release_page    (release_page),
    .release_sharers (release_sharers),
    .release_ready   (release_ready),
    .free_count      (waiter_free),
    .replay_valid    (replay_valid),
    .replay_data     (replay_data),
    .replay_ready    (replay_ready),
    .count_replay    (count_replay)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
