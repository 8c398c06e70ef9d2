// Four-state bench: no control output of the engine is unknown after reset.
// With FOUR_STATE_UNDRIVEN defined, inv_valid is left unconnected, so the check must fail.
`timescale 1ns/1ps
module four_state_tb;

  // CLOCKS AND RESETS
  localparam real CORE_PERIOD = 1.25;
  localparam real FAB_PERIOD = 1.0;
  localparam int RESET_CYCLES = 4;
  logic clk_core = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  // OUTPUTS
  logic [15:0]  scan_out;
  logic         lane_rsp_valid [4];
  logic [79:0]  lane_rsp_hdr [4];
  logic         cmd_req_ready;
  logic         cmd_cpl_valid;
  logic [63:0]  cmd_cpl_data;
  logic         copy_req_valid;
  logic [63:0]  copy_req_data;
  logic         copy_done_ready;
  wire          inv_valid;
  logic [63:0]  inv_data;
  logic [31:0]  inv_mask;
  logic [575:0] pt_h2m_out;
  logic [575:0] pt_m2h_out;

  pme dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out),
    .lane0_req_valid (1'b0),
    .lane0_req_hdr   (80'b0),
    .lane0_rsp_valid (lane_rsp_valid[0]),
    .lane0_rsp_hdr   (lane_rsp_hdr[0]),
    .lane1_req_valid (1'b0),
    .lane1_req_hdr   (80'b0),
    .lane1_rsp_valid (lane_rsp_valid[1]),
    .lane1_rsp_hdr   (lane_rsp_hdr[1]),
    .lane2_req_valid (1'b0),
    .lane2_req_hdr   (80'b0),
    .lane2_rsp_valid (lane_rsp_valid[2]),
    .lane2_rsp_hdr   (lane_rsp_hdr[2]),
    .lane3_req_valid (1'b0),
    .lane3_req_hdr   (80'b0),
    .lane3_rsp_valid (lane_rsp_valid[3]),
    .lane3_rsp_hdr   (lane_rsp_hdr[3]),
    .cmd_req_valid   (1'b0),
    .cmd_req_data    (96'b0),
    .cmd_req_ready   (cmd_req_ready),
    .cmd_cpl_valid   (cmd_cpl_valid),
    .cmd_cpl_data    (cmd_cpl_data),
    .cmd_cpl_ready   (1'b1),
    .copy_req_valid  (copy_req_valid),
    .copy_req_data   (copy_req_data),
    .copy_req_ready  (1'b1),
    .copy_done_valid (1'b0),
    .copy_done_data  (2'b0),
    .copy_done_ready (copy_done_ready),
`ifdef FOUR_STATE_UNDRIVEN
    .inv_valid       (),
`else
    .inv_valid       (inv_valid),
`endif
    .inv_data        (inv_data),
    .inv_mask        (inv_mask),
    .inv_credit      (32'b0),
    .ack_valid       (32'b0),
    .ack_seq         (256'b0),
    .pt_h2m_in       (576'b0),
    .pt_h2m_out      (pt_h2m_out),
    .pt_m2h_in       (576'b0),
    .pt_m2h_out      (pt_m2h_out)
  );

  // RESETS
  // Each reset rises at a falling edge of its clock, half a period before the next rising edge.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1;
  end

  // CHECK
  function automatic bit unknown(input logic [575:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  int cycle = 0;
  int cycles = 300;
  string failure = "";

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic control(input string name, input logic value);
    if (failure == "" && value !== 1'b0 && value !== 1'b1) begin
      failure = $sformatf("%s is %b", name, value);
    end
  endtask

  task automatic data(input string name, input logic valid, input logic [575:0] value, input int width);
    if (failure == "" && valid === 1'b1 && unknown(value, width)) begin
      failure = $sformatf("%s is %h while its valid is high", name, value[63:0]);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    @(posedge rst_core_n);
    $display("four_state: rst_core_n released at %0.3f ns, after %0d clk_core cycles", $realtime, cycle);
    forever begin
      for (int l = 0; l < 4; l++) begin
        control($sformatf("lane%0d_rsp_valid", l), lane_rsp_valid[l]);
        data($sformatf("lane%0d_rsp_hdr", l), lane_rsp_valid[l], 576'(lane_rsp_hdr[l]), 80);
      end
      control("cmd_req_ready", cmd_req_ready);
      control("cmd_cpl_valid", cmd_cpl_valid);
      data("cmd_cpl_data", cmd_cpl_valid, 576'(cmd_cpl_data), 64);
      control("copy_req_valid", copy_req_valid);
      data("copy_req_data", copy_req_valid, 576'(copy_req_data), 64);
      control("copy_done_ready", copy_done_ready);
      control("inv_valid", inv_valid);
      data("inv_data", inv_valid, 576'(inv_data), 64);
      data("inv_mask", inv_valid, 576'(inv_mask), 32);
      if (failure != "") begin
        $display("four_state: FAIL at clk_core cycle %0d: %s", cycle, failure);
        $finish;
      end
      if (cycle >= cycles) begin
        $display("four_state: pass, %0d clk_core cycles, no control output unknown after reset", cycle);
        $finish;
      end
      @(negedge clk_core);
    end
  end

endmodule
