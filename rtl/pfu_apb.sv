module pfu_apb (
  input  logic        pclk,
  input  logic        preset,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_reset,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        error,
  input  logic [31:0] rdata
);

  logic ack_seen;
  logic core_in_reset;

  pfu_sync u_ack_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (ack),
    .q     (ack_seen)
  );

  pfu_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // four-phase handshake
  logic start;
  logic finish;
  logic abort;
  logic done;
  logic done_error;
  logic immediate;

  // a new request waits until the core has dropped the acknowledge of the last one
  assign start = psel & ~req & ~ack_seen & ~core_in_reset & ~done;
  assign finish = req & ack_seen & ~core_in_reset;
  assign abort = req & core_in_reset;

  always_ff @(posedge pclk) begin
    if (preset) begin
      req <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        req <= 1'b1;
      else if (finish || abort)
        req <= 1'b0;
      done <= finish | abort | (done & ~(psel & penable));
    end
  end

  // request held for the core. a request cut by the apb reset may still reach the core, and the
  // reset value is a read of REVISION, which changes nothing.
  logic request_clock;

  pfu_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start | preset),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (preset) begin
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      write <= pwrite;
      addr <= paddr;
      wdata <= pwdata;
    end
  end

  // answer, taken once the acknowledge is seen
  logic answer_clock;

  pfu_clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (finish | abort | preset),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (preset) begin
      prdata <= '0;
      done_error <= 1'b0;
    end else if (abort) begin
      prdata <= '0;
      done_error <= 1'b1;
    end else begin
      prdata <= rdata;
      done_error <= error;
    end
  end

  // while the core is in reset every access ends at once with an error
  assign immediate = core_in_reset & ~req & ~done;
  assign pready = done | immediate;
  assign pslverr = done ? done_error : immediate;

endmodule
