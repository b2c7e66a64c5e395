module pfu_residency (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         sweep_done,
  input  logic [7:0]   sweep_address,

  input  logic         lookup_read,
  input  logic [1:0]   lookup_read_bank,
  input  logic [7:0]   lookup_read_word,
  input  logic [1:0]   lookup_bank,
  input  logic [6:0]   lookup_bit,

  input  logic         release_read,
  input  logic [1:0]   release_read_bank,
  input  logic [7:0]   release_read_word,

  input  logic         release_write,
  input  logic [1:0]   release_write_bank,
  input  logic [7:0]   release_write_word,
  input  logic [127:0] release_write_data,

  output logic         capture_resident,
  output logic [127:0] capture_word
);

  logic sweeping;

  assign sweeping = ~sweep_done & ~reset;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_lookup_read;
    logic bank_release_read;
    logic bank_release_write;

    assign bank_lookup_read = lookup_read & (lookup_read_bank == 2'(b));
    assign bank_release_read = release_read & (release_read_bank == 2'(b));
    assign bank_release_write = release_write & (release_write_bank == 2'(b));

    assign bank_ce[b] = sweeping | bank_lookup_read | bank_release_read | bank_release_write;
    assign bank_we[b] = sweeping | bank_release_write;

    always_comb begin
      if (sweeping)
        bank_addr[b] = sweep_address;
      else if (bank_lookup_read)
        bank_addr[b] = lookup_read_word;
      else if (bank_release_read)
        bank_addr[b] = release_read_word;
      else
        bank_addr[b] = release_write_word;
    end

    assign bank_wdata[b] = sweeping ? '0 : release_write_data;
  end

  // residency map
  pfu_sram_256x128 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_ce[0]),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  pfu_sram_256x128 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_ce[1]),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  pfu_sram_256x128 u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_ce[2]),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2])
  );

  pfu_sram_256x128 u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_ce[3]),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3])
  );

  // read capture
  logic       lookup_read_last;
  logic       release_read_last;
  logic [1:0] release_bank_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_last <= 1'b0;
      release_read_last <= 1'b0;
      release_bank_last <= '0;
      capture_resident <= 1'b0;
    end else begin
      lookup_read_last <= lookup_read;
      release_read_last <= release_read;
      if (release_read)
        release_bank_last <= release_read_bank;
      if (lookup_read_last)
        capture_resident <= bank_rdata[lookup_bank][lookup_bit];
    end
  end

  logic word_clock;

  pfu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (release_read_last | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (reset)
      capture_word <= '0;
    else
      capture_word <= bank_rdata[release_bank_last];
  end

endmodule
