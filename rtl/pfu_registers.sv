module pfu_registers #(
  parameter int REVISION      = 0,
  parameter int TRACKER_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack_core,
  output logic        error_core,
  output logic [31:0] rdata_core,

  input  logic        sweep_done,
  input  logic [7:0]  credit_count,
  input  logic [4:0]  busy_slots,

  input  logic [2:0]  count_accepted,
  input  logic        count_forward,
  input  logic        count_fault,
  input  logic        count_merge,
  input  logic        count_resident,
  input  logic        count_retry,
  input  logic        count_misrouted,
  input  logic        count_resolution,
  input  logic        count_range,
  input  logic        count_release,
  input  logic        count_replay,
  input  logic        count_stale_ack,
  input  logic        count_invalidation,
  input  logic        count_parked,

  output logic        cfg_enable,
  output logic [1:0]  cfg_die,
  output logic [20:0] cfg_window,
  output logic [1:0]  cfg_epoch,
  output logic        ports_open,
  output logic        fault_active
);

  localparam int COUNTERS = 14;

  localparam logic [11:0] ADDRESS_REVISION = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
  localparam logic [11:0] ADDRESS_DIE      = 12'h008;
  localparam logic [11:0] ADDRESS_WINDOW   = 12'h00c;
  localparam logic [11:0] ADDRESS_EPOCH    = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h014;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;

  // request crossing
  logic req_seen;

  pfu_sync u_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (req),
    .q     (req_seen)
  );

  // a request still up after a reset may predate it, so it is answered with an error and not executed.
  // the synchronizer restarts from zero, so req low counts only once two edges have refilled it.
  logic [1:0] settle;
  logic armed;
  logic pending;
  logic execute;
  logic allowed;

  assign execute = req_seen & ~pending & ~ack_core;
  assign allowed = execute & armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
      armed <= 1'b0;
      pending <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed <= armed | (settle[1] & ~req_seen);
      pending <= execute;
      if (pending)
        ack_core <= 1'b1;
      else if (!req_seen)
        ack_core <= 1'b0;
    end
  end

  // address decode
  logic                select_control;
  logic                select_die;
  logic                select_window;
  logic                select_epoch;
  logic                select_read_only;
  logic [COUNTERS-1:0] select_counter;
  logic                mapped;
  logic                refused;

  assign select_control = addr == ADDRESS_CONTROL;
  assign select_die = addr == ADDRESS_DIE;
  assign select_window = addr == ADDRESS_WINDOW;
  assign select_epoch = addr == ADDRESS_EPOCH;
  assign select_read_only = addr == ADDRESS_REVISION || addr == ADDRESS_STATUS;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_select
    assign select_counter[i] = addr == ADDRESS_COUNTERS + 12'(4 * i);
  end

  assign mapped = select_control | select_die | select_window | select_epoch | select_read_only | (select_counter != '0);
  assign refused = ~mapped | (write & select_read_only);

  logic store;

  assign store = allowed & write & ~refused;

  // configuration
  logic config_clock;
  logic store_config;

  assign store_config = store & (select_control | select_die | select_window | select_epoch);

  pfu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (store_config | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_die <= '0;
      cfg_window <= '0;
      cfg_epoch <= '0;
    end else begin
      if (select_control)
        cfg_enable <= wdata[0];
      if (select_die)
        cfg_die <= wdata[1:0];
      if (select_window)
        cfg_window <= wdata[20:0];
      if (select_epoch)
        cfg_epoch <= wdata[1:0];
    end
  end

  assign ports_open = sweep_done & cfg_enable & ~reset;

  always_ff @(posedge clk) begin
    if (reset)
      fault_active <= 1'b0;
    else
      fault_active <= sweep_done & cfg_enable;
  end

  // counters
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  assign increment[0] = count_accepted;
  assign increment[1] = 3'(count_forward);
  assign increment[2] = 3'(count_fault);
  assign increment[3] = 3'(count_merge);
  assign increment[4] = 3'(count_resident);
  assign increment[5] = 3'(count_retry);
  assign increment[6] = 3'(count_misrouted);
  assign increment[7] = 3'(count_resolution);
  assign increment[8] = 3'(count_range);
  assign increment[9] = 3'(count_release);
  assign increment[10] = 3'(count_replay);
  assign increment[11] = 3'(count_stale_ack);
  assign increment[12] = 3'(count_invalidation);
  assign increment[13] = 3'(count_parked);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        load;
    logic        counter_clock;
    logic [31:0] value;

    assign load = store & select_counter[i];
    assign counter[i] = value;

    pfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || increment[i] != 3'd0 || reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    // a write wins over an increment in the same cycle
    always_ff @(posedge counter_clock) begin
      if (reset)
        value <= '0;
      else if (load)
        value <= wdata;
      else
        value <= value + 32'(increment[i]);
    end
  end

  // read data, held for the pclk side
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (addr == ADDRESS_REVISION)
      read_value = {16'd0, 8'(TRACKER_DEPTH), 8'(REVISION)};
    if (select_control)
      read_value = 32'(cfg_enable);
    if (select_die)
      read_value = 32'(cfg_die);
    if (select_window)
      read_value = 32'(cfg_window);
    if (select_epoch)
      read_value = 32'(cfg_epoch);
    if (addr == ADDRESS_STATUS)
      read_value = {11'd0, busy_slots, credit_count, 6'd0, fault_active, sweep_done};
    for (int i = 0; i < COUNTERS; i++) begin
      if (select_counter[i])
        read_value = counter[i];
    end
  end

  logic answer_clock;

  pfu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (execute | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (reset) begin
      rdata_core <= '0;
      error_core <= 1'b0;
    end else begin
      rdata_core <= (allowed && !write && !refused) ? read_value : '0;
      error_core <= ~armed | refused;
    end
  end

endmodule
