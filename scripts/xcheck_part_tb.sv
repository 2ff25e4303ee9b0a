// Four-state reset check of cep_part alone: no control output unknown once the reset has acted
`timescale 1ns / 1ps

module xcheck_part_tb;
  import cep_pkg::*;

`ifdef GRADE_133
  localparam real CLK_PERIOD = 7.5;
`else
  localparam real CLK_PERIOD = 8.695;
`endif
  localparam int RESET_CLKS = 50;
  localparam int RUN_CLKS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Inputs at known values throughout, settings at their register reset values
  logic [CEP_PATHS-1:0]             cfg_enable = '0;
  logic                             cfg_vc4 = 1'b0;
  logic [CEP_PATHS-1:0]             cfg_long = '0;
  logic [CEP_PATHS*JB_POS_W-1:0]    cfg_centre = {CEP_PATHS{JB_POS_W'(2048)}};
  logic [CEP_PATHS*JB_WINDOW_W-1:0] cfg_window = {CEP_PATHS{JB_WINDOW_W'(64)}};
  logic [1:0]                       cfg_ss = 2'd2;

  wire [3:0]           scan_out;
  wire [7:0]           line_out_data;
  wire                 line_out_spe;
  wire                 line_out_j1;
  wire                 ing_ready;
  wire                 egr_valid;
  wire [63:0]          egr_data;
  wire [7:0]           egr_keep;
  wire                 egr_sop;
  wire                 egr_eop;
  wire [PATH_W-1:0]    egr_path;
  wire [CEP_PATHS-1:0] evt [11];

  cep_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .line_in_data      (8'd0),
    .line_in_valid     (1'b0),
    .line_in_frame     (1'b0),
    .line_out_req      (1'b0),
    .line_out_frame    (1'b0),
    .line_out_data     (line_out_data),
    .line_out_spe      (line_out_spe),
    .line_out_j1       (line_out_j1),
    .ing_valid         (1'b0),
    .ing_ready         (ing_ready),
    .ing_data          (64'd0),
    .ing_keep          (8'd0),
    .ing_sop           (1'b0),
    .ing_eop           (1'b0),
    .ing_path          ('0),
    .egr_valid         (egr_valid),
    .egr_ready         (1'b1),
    .egr_data          (egr_data),
    .egr_keep          (egr_keep),
    .egr_sop           (egr_sop),
    .egr_eop           (egr_eop),
    .egr_path          (egr_path),
    .cfg_enable        (cfg_enable),
    .cfg_vc4           (cfg_vc4),
    .cfg_long          (cfg_long),
    .cfg_centre        (cfg_centre),
    .cfg_window        (cfg_window),
    .cfg_ss            (cfg_ss),
    .evt_tx_packet     (evt[0]),
    .evt_rx_packet     (evt[1]),
    .evt_rx_lost       (evt[2]),
    .evt_rx_duplicate  (evt[3]),
    .evt_rx_late       (evt[4]),
    .evt_rx_resync     (evt[5]),
    .evt_tx_dropped    (evt[6]),
    .evt_underrun      (evt[7]),
    .evt_overrun       (evt[8]),
    .evt_justification (evt[9]),
    .evt_pointer_alarm (evt[10])
  );

  localparam string EVENTS [11] = '{"evt_tx_packet", "evt_rx_packet", "evt_rx_lost", "evt_rx_duplicate",
                                    "evt_rx_late", "evt_rx_resync", "evt_tx_dropped", "evt_underrun",
                                    "evt_overrun", "evt_justification", "evt_pointer_alarm"};

  // Phases
  typedef enum {BEFORE, RESET, RUNNING} phase_t;
  phase_t phase = BEFORE;

  int checks = 0;
  int failures = 0;
  int failed [string];

  // The first failure of each output is printed, the others only counted.
  function automatic void fail(string name, string text);
    failures++;
    if (!failed.exists(name)) begin
      failed[name] = 0;
      $error("%s at %0.1f ns", text, $realtime);
    end
    failed[name]++;
  endfunction

  function automatic void known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value))
      fail(name, $sformatf("%s is %0h in phase %s", name, value, phase.name()));
  endfunction

  function automatic void zero(string name, logic [63:0] value);
    checks++;
    if (value !== '0)
      fail(name, $sformatf("%s is %0h in phase %s, the specification asks for 0", name, value, phase.name()));
  endfunction

  // Sampled between rising edges
  always @(negedge clk) begin
    if (phase == RESET) begin
      zero("line_out_data", line_out_data);
      zero("line_out_spe", line_out_spe);
      zero("line_out_j1", line_out_j1);
      zero("ing_ready", ing_ready);
      zero("egr_valid", egr_valid);
    end else if (phase == RUNNING) begin
      known("line_out_data", line_out_data);
      known("line_out_spe", line_out_spe);
      known("line_out_j1", line_out_j1);
      known("ing_ready", ing_ready);
      known("egr_valid", egr_valid);
    end
    if (phase != BEFORE) begin
      known("egr_sop", egr_sop);
      known("egr_eop", egr_eop);
      for (int i = 0; i < 11; i++)
        known(EVENTS[i], evt[i]);
      if (egr_valid === 1'b1) begin
        known("egr_data", egr_data);
        known("egr_keep", egr_keep);
        known("egr_path", egr_path);
      end
      known("scan_out", scan_out);
    end
  end

  realtime run_start;

  initial begin
    // Reset with the clock running
    #3;
    rst_n = 1'b0;
    #1;
    phase = RESET;
    repeat (RESET_CLKS) @(posedge clk);

    // Released between edges
    #2;
    rst_n = 1'b1;
    phase = RUNNING;
    run_start = $realtime;

    // Settings change while idle: every path on, VC-4, long payloads, then off again
    repeat (RUN_CLKS / 4) @(posedge clk);
    cfg_enable <= '1;
    repeat (RUN_CLKS / 4) @(posedge clk);
    cfg_vc4 <= 1'b1;
    cfg_long <= '1;
    repeat (RUN_CLKS / 4) @(posedge clk);
    cfg_enable <= '0;
    cfg_vc4 <= 1'b0;
    repeat (RUN_CLKS / 4) @(posedge clk);

    foreach (failed[name])
      $display("%s failed %0d checks", name, failed[name]);
    if (failures)
      $display("XCHECK FAIL: cep_part, %0d of %0d checks failed", failures, checks);
    else
      $display("XCHECK PASS: cep_part, %0d checks over %0d core cycles after reset", checks,
               int'(($realtime - run_start) / CLK_PERIOD));
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "XCHECK FAIL: the run did not end");
  end

endmodule
