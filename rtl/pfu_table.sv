module pfu_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  output logic             sweep_done,
  output logic [7:0]       sweep_address,
  output logic             edge_odd,

  input  logic             lookup_read,
  input  logic [7:0]       lookup_read_set,
  input  logic [29:0]      lookup_tag,

  input  logic             lookup_write_tag,
  input  logic             lookup_write_sharers,
  input  logic [1:0]       lookup_write_way,
  input  logic [7:0]       lookup_write_set,
  input  logic [33:0]      lookup_write_word,
  input  logic [63:0]      lookup_write_sharer_word,

  input  logic             release_read,
  input  logic [1:0]       release_read_way,
  input  logic [7:0]       release_read_set,
  input  logic [29:0]      release_tag,

  input  logic             release_write,
  input  logic [1:0]       release_write_way,
  input  logic [7:0]       release_write_set,

  output logic [3:0]       capture_valid,
  output logic [3:0]       capture_hit,
  output logic [3:0][63:0] capture_sharers
);

  localparam logic [1:0] STATE_INVALID = 2'd0;

  // reset sweep and edge phase
  logic sweeping;

  assign sweeping = ~sweep_done & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
      edge_odd <= 1'b0;
    end else begin
      if (!sweep_done) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hff)
          sweep_done <= 1'b1;
      end
      // the edge that ends the sweep is edge 0, so the next one is odd
      edge_odd <= sweep_done ? ~edge_odd : (sweep_address == 8'hff);
    end
  end

  // the compare key follows the read being captured, as lookups read on even edges and
  // releases on odd ones
  logic [29:0] compare_tag;

  assign compare_tag = edge_odd ? lookup_tag : release_tag;

  logic read_last;

  always_ff @(posedge clk) begin
    if (reset)
      read_last <= 1'b0;
    else
      read_last <= lookup_read | release_read;
  end

  logic capture_clock;

  pfu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_last | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [3:0][7:0]  tag_addr;
  logic [3:0][33:0] tag_wdata;
  logic [3:0][33:0] tag_rdata;
  logic [3:0]       sharer_ce;
  logic [3:0]       sharer_we;
  logic [3:0][7:0]  sharer_addr;
  logic [3:0][63:0] sharer_rdata;

  // tag and state, sharers
  pfu_sram_256x34 u_tag_way0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (tag_ce[0]),
    .ce           (tag_ce[0]),
    .we           (tag_we[0]),
    .addr         (tag_addr[0]),
    .wdata        (tag_wdata[0]),
    .rdata        (tag_rdata[0])
  );

  pfu_sram_256x34 u_tag_way1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (tag_ce[1]),
    .ce           (tag_ce[1]),
    .we           (tag_we[1]),
    .addr         (tag_addr[1]),
    .wdata        (tag_wdata[1]),
    .rdata        (tag_rdata[1])
  );

  pfu_sram_256x34 u_tag_way2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (tag_ce[2]),
    .ce           (tag_ce[2]),
    .we           (tag_we[2]),
    .addr         (tag_addr[2]),
    .wdata        (tag_wdata[2]),
    .rdata        (tag_rdata[2])
  );

  pfu_sram_256x34 u_tag_way3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (tag_ce[3]),
    .ce           (tag_ce[3]),
    .we           (tag_we[3]),
    .addr         (tag_addr[3]),
    .wdata        (tag_wdata[3]),
    .rdata        (tag_rdata[3])
  );

  pfu_sram_256x64 u_sharer_way0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sharer_ce[0]),
    .ce           (sharer_ce[0]),
    .we           (sharer_we[0]),
    .addr         (sharer_addr[0]),
    .wdata        (lookup_write_sharer_word),
    .rdata        (sharer_rdata[0])
  );

  pfu_sram_256x64 u_sharer_way1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sharer_ce[1]),
    .ce           (sharer_ce[1]),
    .we           (sharer_we[1]),
    .addr         (sharer_addr[1]),
    .wdata        (lookup_write_sharer_word),
    .rdata        (sharer_rdata[1])
  );

  pfu_sram_256x64 u_sharer_way2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sharer_ce[2]),
    .ce           (sharer_ce[2]),
    .we           (sharer_we[2]),
    .addr         (sharer_addr[2]),
    .wdata        (lookup_write_sharer_word),
    .rdata        (sharer_rdata[2])
  );

  pfu_sram_256x64 u_sharer_way3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (sharer_ce[3]),
    .ce           (sharer_ce[3]),
    .we           (sharer_we[3]),
    .addr         (sharer_addr[3]),
    .wdata        (lookup_write_sharer_word),
    .rdata        (sharer_rdata[3])
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic        tag_lookup_write;
    logic        sharer_lookup_write;
    logic        way_release_read;
    logic        way_release_write;
    logic        way_valid;

    assign tag_lookup_write = lookup_write_tag & (lookup_write_way == 2'(w));
    assign sharer_lookup_write = lookup_write_sharers & (lookup_write_way == 2'(w));
    assign way_release_read = release_read & (release_read_way == 2'(w));
    assign way_release_write = release_write & (release_write_way == 2'(w));

    // tag port
    assign tag_ce[w] = sweeping | lookup_read | tag_lookup_write | way_release_read | way_release_write;
    assign tag_we[w] = sweeping | tag_lookup_write | way_release_write;

    always_comb begin
      if (sweeping)
        tag_addr[w] = sweep_address;
      else if (lookup_read)
        tag_addr[w] = lookup_read_set;
      else if (tag_lookup_write)
        tag_addr[w] = lookup_write_set;
      else if (way_release_read)
        tag_addr[w] = release_read_set;
      else
        tag_addr[w] = release_write_set;
    end

    assign tag_wdata[w] = tag_lookup_write && !sweeping ? lookup_write_word : '0;

    // sharer port
    assign sharer_ce[w] = lookup_read | sharer_lookup_write | way_release_read;
    assign sharer_we[w] = sharer_lookup_write;

    always_comb begin
      if (lookup_read)
        sharer_addr[w] = lookup_read_set;
      else if (sharer_lookup_write)
        sharer_addr[w] = lookup_write_set;
      else
        sharer_addr[w] = release_read_set;
    end

    // read capture beside the macros
    assign way_valid = tag_rdata[w][31:30] != STATE_INVALID;

    always_ff @(posedge capture_clock) begin
      if (reset) begin
        capture_valid[w] <= 1'b0;
        capture_hit[w] <= 1'b0;
        capture_sharers[w] <= '0;
      end else begin
        capture_valid[w] <= way_valid;
        capture_hit[w] <= way_valid & (tag_rdata[w][29:0] == compare_tag);
        capture_sharers[w] <= sharer_rdata[w];
      end
    end
  end

endmodule
