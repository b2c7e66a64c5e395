`timescale 1ns/1ps
module reset_tb;
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         miss0_valid = 0, miss1_valid = 0, miss2_valid = 0, miss3_valid = 0;
  logic         miss0_ready, miss1_ready, miss2_ready, miss3_ready;
  logic [63:0]  miss0_data = '0, miss1_data = '0, miss2_data = '0, miss3_data = '0;
  logic         relay_valid = 0, relay_ready;
  logic [63:0]  relay_data = '0;
  logic         resolution_valid = 0, resolution_ready;
  logic [127:0] resolution_data = '0;
  logic         ack_valid = 0, ack_ready;
  logic [6:0]   ack_id = '0;
  logic [15:0]  ack_clients = '0;
  logic         fault_valid, fault_active;
  logic [127:0] fault_data;
  logic         fault_credit = 0;
  logic         forward_valid, forward_ready = 0;
  logic [63:0]  forward_data;
  logic         replay_valid, replay_ready = 0;
  logic [63:0]  replay_data;
  logic         invalidate_valid, invalidate_ready = 0;
  logic [47:0]  invalidate_data;
  logic         psel = 0, penable = 0, pwrite = 0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready, pslverr;
  logic         scan_en = 0, test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pfu dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  int unknown_controls = 0;
  int unknown_data_idle = 0;
  int checks = 0;

  task automatic control(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_controls++;
      $error("RESET FAIL %s unknown at %0t ps", name, $time);
    end
  endtask

  // data may be unknown while its valid is low; unknown data under a high valid fails
  task automatic data(string name, logic valid, logic [127:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      unknown_controls++;
      $error("RESET FAIL %s unknown under a high valid at %0t ps", name, $time);
    end else if ($isunknown(value)) begin
      unknown_data_idle++;
    end
  endtask

  task automatic check_outputs();
    checks++;
    control("miss0_ready", miss0_ready);
    control("miss1_ready", miss1_ready);
    control("miss2_ready", miss2_ready);
    control("miss3_ready", miss3_ready);
    control("relay_ready", relay_ready);
    control("resolution_ready", resolution_ready);
    control("ack_ready", ack_ready);
    control("fault_valid", fault_valid);
    control("fault_active", fault_active);
    control("forward_valid", forward_valid);
    control("replay_valid", replay_valid);
    control("invalidate_valid", invalidate_valid);
    control("pready", pready);
    control("pslverr", pslverr);
    control("scan_out", scan_out);
    data("fault_data", fault_valid, fault_data);
    data("forward_data", forward_valid, 128'(forward_data));
    data("replay_data", replay_valid, 128'(replay_data));
    data("invalidate_data", invalidate_valid, 128'(invalidate_data));
    data("prdata", psel & penable & pready & !pwrite, 128'(prdata));
  endtask

  // both resets are held for four APB cycles; outputs are judged from the third
  // of them, once both synchronizers have passed the reset on, until 60 core
  // cycles after the release
  initial begin
    repeat (2) @(posedge pclk);
    repeat (2) begin
      @(posedge pclk);
      repeat (10) begin
        @(negedge clk);
        check_outputs();
      end
    end
    #0.25;
    rst_n = 1;
    presetn = 1;
    repeat (60) begin
      @(negedge clk);
      check_outputs();
    end
    $display("RESET CHECKS %0d, unknown control outputs %0d, unknown idle data samples %0d",
             checks, unknown_controls, unknown_data_idle);
    if (unknown_controls == 0)
      $display("RESET PASS");
    $finish;
  end
endmodule
