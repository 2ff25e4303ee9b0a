// Four-state reset check of cep_top: no control output unknown once the resets have acted
`timescale 1ns / 1ps

module xcheck_top_tb;

`ifdef GRADE_133
  localparam real CLK_PERIOD = 7.5;
`else
  localparam real CLK_PERIOD = 8.695;
`endif
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_PCLKS = 40;
  localparam int RUN_CLKS = 4000;
  localparam int APB_TIMEOUT = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Inputs at known values throughout
  logic [7:0]  line_in_data [4];
  logic [3:0]  line_in_valid = '0;
  logic [3:0]  line_in_frame = '0;
  logic [3:0]  line_out_req = '0;
  logic [3:0]  line_out_frame = '0;
  logic [63:0] pkt_in_tdata = '0;
  logic [7:0]  pkt_in_tkeep = '0;
  logic        pkt_in_tlast = 1'b0;
  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_out_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;

  initial foreach (line_in_data[p]) line_in_data[p] = 8'd0;

  wire [7:0]  line_out_data [4];
  wire [3:0]  line_out_spe;
  wire [3:0]  line_out_j1;
  wire        pkt_in_tready;
  wire [63:0] pkt_out_tdata;
  wire [7:0]  pkt_out_tkeep;
  wire        pkt_out_tlast;
  wire        pkt_out_tvalid;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [19:0] scan_out;

  cep_top dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .line0_in_data   (line_in_data[0]),
    .line0_in_valid  (line_in_valid[0]),
    .line0_in_frame  (line_in_frame[0]),
    .line0_out_req   (line_out_req[0]),
    .line0_out_frame (line_out_frame[0]),
    .line0_out_data  (line_out_data[0]),
    .line0_out_spe   (line_out_spe[0]),
    .line0_out_j1    (line_out_j1[0]),
    .line1_in_data   (line_in_data[1]),
    .line1_in_valid  (line_in_valid[1]),
    .line1_in_frame  (line_in_frame[1]),
    .line1_out_req   (line_out_req[1]),
    .line1_out_frame (line_out_frame[1]),
    .line1_out_data  (line_out_data[1]),
    .line1_out_spe   (line_out_spe[1]),
    .line1_out_j1    (line_out_j1[1]),
    .line2_in_data   (line_in_data[2]),
    .line2_in_valid  (line_in_valid[2]),
    .line2_in_frame  (line_in_frame[2]),
    .line2_out_req   (line_out_req[2]),
    .line2_out_frame (line_out_frame[2]),
    .line2_out_data  (line_out_data[2]),
    .line2_out_spe   (line_out_spe[2]),
    .line2_out_j1    (line_out_j1[2]),
    .line3_in_data   (line_in_data[3]),
    .line3_in_valid  (line_in_valid[3]),
    .line3_in_frame  (line_in_frame[3]),
    .line3_out_req   (line_out_req[3]),
    .line3_out_frame (line_out_frame[3]),
    .line3_out_data  (line_out_data[3]),
    .line3_out_spe   (line_out_spe[3]),
    .line3_out_j1    (line_out_j1[3]),
    .pkt_in_tdata    (pkt_in_tdata),
    .pkt_in_tkeep    (pkt_in_tkeep),
    .pkt_in_tlast    (pkt_in_tlast),
    .pkt_in_tvalid   (pkt_in_tvalid),
    .pkt_in_tready   (pkt_in_tready),
    .pkt_out_tdata   (pkt_out_tdata),
    .pkt_out_tkeep   (pkt_out_tkeep),
    .pkt_out_tlast   (pkt_out_tlast),
    .pkt_out_tvalid  (pkt_out_tvalid),
    .pkt_out_tready  (pkt_out_tready),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Phases
  typedef enum {BEFORE, BOTH_RESET, CORE_RESET, RUNNING} phase_t;
  phase_t phase = BEFORE;

  int checks = 0;
  int failures = 0;
  int accesses = 0;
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

  // Core side, sampled between rising edges
  always @(negedge clk) begin
    if (phase != BEFORE) begin
      for (int p = 0; p < 4; p++) begin
        if (phase == RUNNING) begin
          known($sformatf("line%0d_out_data", p), line_out_data[p]);
          known($sformatf("line%0d_out_spe", p), line_out_spe[p]);
          known($sformatf("line%0d_out_j1", p), line_out_j1[p]);
        end else begin
          zero($sformatf("line%0d_out_data", p), line_out_data[p]);
          zero($sformatf("line%0d_out_spe", p), line_out_spe[p]);
          zero($sformatf("line%0d_out_j1", p), line_out_j1[p]);
        end
      end
      if (phase == RUNNING) begin
        known("pkt_in_tready", pkt_in_tready);
        known("pkt_out_tvalid", pkt_out_tvalid);
      end else begin
        zero("pkt_in_tready", pkt_in_tready);
        zero("pkt_out_tvalid", pkt_out_tvalid);
      end
      known("pkt_out_tlast", pkt_out_tlast);
      if (pkt_out_tvalid === 1'b1) begin
        known("pkt_out_tdata", pkt_out_tdata);
        known("pkt_out_tkeep", pkt_out_tkeep);
      end
`ifndef NETLIST
      // A netlist's scan outputs carry the last flop of each chain, which may hold data without a
      // reset, so they are judged only in the RTL, where they are tied low.
      known("scan_out", scan_out);
`endif
    end
  end

  // APB side
  always @(negedge pclk) begin
    if (phase == BOTH_RESET) begin
      zero("apb_pready", apb_pready);
      zero("apb_pslverr", apb_pslverr);
      zero("apb_prdata", apb_prdata);
    end else if (phase != BEFORE) begin
      known("apb_pready", apb_pready);
      known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1)
        known("apb_prdata", apb_prdata);
    end
  end

  // One APB access; a wrong answer counts as a failure, and no answer ends the run.
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input logic error, input logic check_data, input logic [31:0] expected);
    int waited;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hF : 4'h0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        $fatal(1, "XCHECK FAIL: no apb_pready within %0d cycles of an access to %h", APB_TIMEOUT, address);
    end while (apb_pready !== 1'b1);
    accesses++;
    checks++;
    if (phase == CORE_RESET && waited != 1)
      fail("apb_pready", $sformatf("access to %h in core reset took %0d cycles, the specification asks for one",
                                   address, waited));
    if (apb_pslverr !== error)
      fail("apb_pslverr", $sformatf("access to %h ended with apb_pslverr %b, expected %b", address, apb_pslverr,
                                    error));
    if (!write && check_data && apb_prdata !== expected)
      fail("apb_prdata", $sformatf("read of %h gave %h, expected %h", address, apb_prdata, expected));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] LABEL_OFFSET = 12'h004;
  localparam logic [11:0] TEMPLATE = 12'h200;
  localparam logic [11:0] UNUSED = 12'h100;
  localparam logic [11:0] PATH0 = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4345_5001;

  realtime run_start;

  initial begin
    // Both resets with the clocks running
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    phase = BOTH_RESET;
    repeat (RESET_PCLKS) @(posedge pclk);

    // APB side first, with an access while the core is still in reset
    #3;
    presetn = 1'b1;
    phase = CORE_RESET;
    repeat (4) @(posedge pclk);
    apb(1'b0, ID, '0, 1'b1, 1'b1, 32'd0);
    repeat (4) @(posedge pclk);

    // Core released between edges
    #5;
    rst_n = 1'b1;
    phase = RUNNING;
    run_start = $realtime;
    repeat (10) @(posedge pclk);

    // Accesses
    apb(1'b0, ID, '0, 1'b0, 1'b1, ID_VALUE);
    apb(1'b1, LABEL_OFFSET, 32'd5, 1'b0, 1'b0, '0);
    apb(1'b0, LABEL_OFFSET, '0, 1'b0, 1'b1, 32'd5);
    apb(1'b1, TEMPLATE, 32'hA5C3_0F96, 1'b0, 1'b0, '0);
    apb(1'b0, TEMPLATE, '0, 1'b0, 1'b1, 32'hA5C3_0F96);
    apb(1'b1, PATH0 + 12'h04, 32'h1_2345, 1'b0, 1'b0, '0);
    apb(1'b1, PATH0 + 12'h08, 32'd8, 1'b0, 1'b0, '0);
    apb(1'b1, PATH0 + 12'h00, 32'd1, 1'b0, 1'b0, '0);
    apb(1'b0, PATH0 + 12'h14, '0, 1'b0, 1'b1, 32'd0);
    apb(1'b0, UNUSED, '0, 1'b1, 1'b0, '0);

    // Idle, then the path off again
    repeat (RUN_CLKS / 2) @(posedge clk);
    apb(1'b1, PATH0 + 12'h00, 32'd0, 1'b0, 1'b0, '0);
    apb(1'b0, PATH0 + 12'h00, '0, 1'b0, 1'b1, 32'd0);
    repeat (RUN_CLKS / 2) @(posedge clk);

    foreach (failed[name])
      $display("%s failed %0d checks", name, failed[name]);
    if (failures)
      $display("XCHECK FAIL: cep_top, %0d of %0d checks failed", failures, checks);
    else
      $display("XCHECK PASS: cep_top, %0d checks over %0d core cycles after reset, %0d APB accesses",
               checks, int'(($realtime - run_start) / CLK_PERIOD), accesses);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "XCHECK FAIL: the run did not end");
  end

endmodule
