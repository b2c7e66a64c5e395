module pfu_fault_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fault_active_in,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic [7:0]   free_count,

  output logic         fault_valid,
  output logic [127:0] fault_data,
  input  logic         fault_credit,
  output logic [7:0]   credit_count
);

  localparam int DEPTH = 128;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic       stored_empty;
  logic       read_busy;
  logic       credit_ready;

  logic       bypass;
  logic       write;
  logic       read;
  logic       send;
  logic       out_load;
  logic [7:0] stored_next;

  logic [63:0] read_low;
  logic [63:0] read_high;

  // a record passes the macros only when nothing is stored or being read, which keeps the order
  assign bypass = push_valid & stored_empty & ~read_busy & credit_ready;
  assign write = push_valid & ~bypass;
  assign read = ~push_valid & ~stored_empty & credit_ready;
  assign send = bypass | read;
  assign out_load = bypass | read_busy;

  always_comb begin
    stored_next = stored;
    if (write)
      stored_next = stored + 8'd1;
    else if (read)
      stored_next = stored - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_empty <= 1'b1;
      free_count <= 8'(DEPTH);
      read_busy <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 7'd1;
      if (read)
        read_pointer <= read_pointer + 7'd1;
      stored <= stored_next;
      stored_empty <= stored_next == 8'd0;
      free_count <= 8'(DEPTH) - stored_next;
      read_busy <= read;
      fault_valid <= out_load;
    end
  end

  // record store
  logic [6:0] address;

  assign address = write ? write_pointer : read_pointer;

  pfu_sram_128x64 u_half0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (write | read),
    .ce           (write | read),
    .we           (write),
    .addr         (address),
    .wdata        (push_data[63:0]),
    .rdata        (read_low)
  );

  pfu_sram_128x64 u_half1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (write | read),
    .ce           (write | read),
    .we           (write),
    .addr         (address),
    .wdata        (push_data[127:64]),
    .rdata        (read_high)
  );

  // east output register
  logic out_clock;

  pfu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset)
      fault_data <= '0;
    else if (read_busy)
      fault_data <= {read_high, read_low};
    else
      fault_data <= push_data;
  end

  // credits, taken when a record is committed to the output
  logic [7:0] credit_next;

  always_comb begin
    credit_next = credit_count;
    if (fault_credit && !send && credit_count != 8'hff)
      credit_next = credit_count + 8'd1;
    else if (send && !fault_credit)
      credit_next = credit_count - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || !fault_active_in) begin
      credit_count <= '0;
      credit_ready <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_ready <= credit_next != 8'd0;
    end
  end

endmodule
