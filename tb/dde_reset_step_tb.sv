// ============================================================================
// dde_reset_step_tb.sv
// Core reset stepped across an hclk edge, routed top
// ============================================================================

`timescale 1ns / 1ps

module dde_reset_step_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The two clocks start at offsets with no common ratio, and 20 ns is not a
  // multiple of 6.666 ns, so the core_clk phase at the stepped edge drifts
  // from step to step. The port's input delays are given against hclk at
  // its registers, which is about 1.3 ns behind the pin on the routed top,
  // so inputs change 5 ns after the edge and not earlier.
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE  = 3.142;
  localparam realtime CORE_PHASE  = 1.414;
  localparam realtime INPUT_DELAY = 5.0;
  localparam realtime EDGE_MARGIN = 0.3;

  real  core_period = 6.666;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic [0:0]   s_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [6:0]   m_axis_tuser;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  // The port is the only slave
  assign ahb_hready = ahb_hreadyout;

  dde_top dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Steps
  // ==========================================================================

  localparam logic [11:0] INFO_ADDR   = 12'h00C;
  localparam logic [11:0] TABLE_ADDR  = 12'h400;
  localparam logic [31:0] INFO_VALUE  = 32'h0000_0028;
  localparam int          SUBBAND     = 37;
  localparam logic [31:0] ENTRY       = 32'h0000_1A5C;
  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ      = 2'b10;
  localparam int          END_CYCLES  = 40;
  localparam int          SEEN_EDGES  = 6;

  // Situation 0 drops the reset around the second edge after the address
  // phase, in a wait state of the table read. Situation 1 drops it around
  // the edge that ends the address phase.
  localparam int SITUATIONS = 2;
  localparam int STEP_EDGE [SITUATIONS] = '{2, 0};
  localparam string SITUATION_NAME [SITUATIONS] = '{"wait state", "address phase"};

  real before_ns = 2.0;
  real after_ns  = 0.5;
  real step_ps   = 20.0;

  // Current step, as the monitor reports it
  string   stage = "bring-up";
  int      step_index = -1;
  int      step_situation;
  realtime step_offset;
  realtime address_edge;
  bit      monitor_on = 1'b0;
  string   step_lines [$];

  // Outcome
  int      violations = 0;
  int      failed_steps [SITUATIONS];
  int      step_counts [SITUATIONS];
  realtime failed_first [SITUATIONS];
  realtime failed_last [SITUATIONS];
  string   first_violation = "";
  bit      step_failed;

  function automatic void violation(int cycle, string message);
    string where;
    violations++;
    if (step_index < 0) begin
      where = $sformatf("%s, cycle %0d", stage, cycle);
    end else begin
      where = $sformatf("step %0d (%s, core_rst_n falls %0.3f ns %s the edge), cycle %0d",
                        step_index, SITUATION_NAME[step_situation],
                        step_offset < 0 ? -step_offset : step_offset,
                        step_offset < 0 ? "before" : "after", cycle);
    end
    if (first_violation == "") first_violation = $sformatf("%s: %s", where, message);
    $display("VIOLATION %s: %s", where, message);
    step_failed = 1'b1;
  endfunction

  // ==========================================================================
  // Response monitor
  // ==========================================================================

  // Each hclk cycle is read in its middle, as the master reads it at the
  // next rising edge. Cycle 0 follows the edge that ends the address phase.
  logic ready_before = 1'b1;
  logic resp_before  = 1'b0;

  initial begin : monitor
    forever begin
      int cycle;
      @(negedge hclk);
      if (!monitor_on) continue;
      cycle = int'($floor(($realtime - address_edge) / HCLK_PERIOD));
      step_lines.push_back($sformatf("  cycle %3d  core_rst_n %b  HREADYOUT %b  HRESP %b",
                                     cycle, core_rst_n, ahb_hreadyout, ahb_hresp));
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        violation(cycle, "HREADYOUT or HRESP is unknown");
      end else begin
        if (resp_before === 1'b1 && ready_before === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
          violation(cycle, $sformatf("ERROR cycle with HREADYOUT 0 followed by HREADYOUT %b HRESP %b, not by HREADYOUT 1 HRESP 1",
                                     ahb_hreadyout, ahb_hresp));
        end
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(resp_before === 1'b1 && ready_before === 1'b0)) begin
          violation(cycle, $sformatf("ERROR ended after HREADYOUT %b HRESP %b, a one-cycle ERROR", ready_before, resp_before));
        end
      end
      ready_before = ahb_hreadyout;
      resp_before = ahb_hresp;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  function automatic realtime last_edge(realtime at);
    return HCLK_PHASE + HCLK_PERIOD * $floor((at - HCLK_PHASE) / HCLK_PERIOD);
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
  endtask

  // One word transfer, started INPUT_DELAY after a rising edge. The data
  // phase ends in the first cycle with HREADYOUT 1.
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                          output bit error, output logic [31:0] rdata, output int waits);
    address_edge = last_edge($realtime) + HCLK_PERIOD;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(INPUT_DELAY);
    drive_idle();
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > END_CYCLES) break;
    end
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
  endtask

  task automatic align();
    @(posedge hclk);
    #(INPUT_DELAY);
  endtask

  // Release away from a core_clk edge
  task automatic release_core_reset();
    realtime phase;
    phase = $realtime - CORE_PHASE - core_period * $floor(($realtime - CORE_PHASE) / core_period);
    if (phase < EDGE_MARGIN) #(EDGE_MARGIN - phase + 0.05);
    else if (phase > core_period - EDGE_MARGIN) #(core_period - phase + EDGE_MARGIN + 0.05);
    core_rst_n = 1'b1;
  endtask

  function automatic realtime core_reset_minimum();
    return 8.0 * core_period > 4.0 * HCLK_PERIOD ? 8.0 * core_period : 4.0 * HCLK_PERIOD;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic bring_up();
    bit          error;
    logic [31:0] rdata;
    int          waits;

    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    drive_idle();
    ahb_hwdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (6) @(posedge hclk);
    #(INPUT_DELAY);
    ahb_hresetn = 1'b1;
    #(7.0);
    release_core_reset();
    repeat (SEEN_EDGES) @(posedge hclk);
    #(INPUT_DELAY);
    address_edge = $realtime;
    monitor_on = 1'b1;

    transfer(1'b0, INFO_ADDR, '0, error, rdata, waits);
    $display("INFO reads 0x%08h, ERROR %0b, %0d wait states", rdata, error, waits);
    if (error || rdata !== INFO_VALUE) violation(waits, $sformatf("INFO read ended ERROR %0b with 0x%08h", error, rdata));
    align();
    transfer(1'b1, TABLE_ADDR + 12'(4 * SUBBAND), ENTRY, error, rdata, waits);
    if (error) violation(waits, "the table write of the bring-up ended with ERROR");
  endtask

  // Reference read without a reset: it must end OKAY with the entry and
  // wait long enough that its acknowledge cannot cross before the stepped
  // edge of the wait-state situation.
  task automatic reference_read(string what);
    bit          error;
    logic [31:0] rdata;
    int          waits;

    align();
    transfer(1'b0, TABLE_ADDR + 12'(4 * SUBBAND), '0, error, rdata, waits);
    $display("%s table read: ERROR %0b, data 0x%08h, %0d wait states", what, error, rdata, waits);
    if (error || rdata !== ENTRY) violation(waits, $sformatf("%s table read ended ERROR %0b with 0x%08h", what, error, rdata));
    if (waits < STEP_EDGE[0] + 3) violation(waits, $sformatf("%s table read waits only %0d cycles", what, waits));
  endtask

  task automatic run_step(int situation, realtime offset);
    bit          error;
    logic [31:0] rdata;
    int          waits;
    realtime     drop_at;

    align();
    step_index++;
    step_situation = situation;
    step_offset = offset;
    step_failed = 1'b0;
    step_counts[situation]++;
    address_edge = last_edge($realtime) + HCLK_PERIOD;
    step_lines = {};
    drop_at = address_edge + HCLK_PERIOD * STEP_EDGE[situation] + offset;
    fork
      begin
        #(drop_at - $realtime);
        core_rst_n = 1'b0;
      end
    join_none
    transfer(1'b0, TABLE_ADDR + 12'(4 * SUBBAND), '0, error, rdata, waits);
    if (waits > END_CYCLES) violation(waits, "the transfer did not end");
    else if (!error) violation(waits, "the transfer ended OKAY, but its acknowledge cannot have crossed before the core reset");

    // Reset held past the minimum, released, and seen
    wait (core_rst_n === 1'b0);
    if ($realtime < drop_at + core_reset_minimum() + HCLK_PERIOD) #(drop_at + core_reset_minimum() + HCLK_PERIOD - $realtime);
    release_core_reset();
    repeat (SEEN_EDGES) @(posedge hclk);

    if (step_failed) begin
      failed_steps[situation]++;
      if (failed_steps[situation] == 1) failed_first[situation] = offset;
      failed_last[situation] = offset;
      if (failed_steps[situation] <= 2) begin
        foreach (step_lines[i]) $display("%s", step_lines[i]);
      end
    end
  endtask

  initial begin
    int count;

    void'($value$plusargs("before_ns=%f", before_ns));
    void'($value$plusargs("after_ns=%f", after_ns));
    void'($value$plusargs("step_ps=%f", step_ps));
    count = int'($floor((before_ns + after_ns) * 1000.0 / step_ps + 0.5)) + 1;
    $display("RUN reset step: core_clk %0.3f ns, hclk %0.1f ns, %0d steps of %0.0f ps from %0.3f ns before to %0.3f ns after the edge",
             core_period, HCLK_PERIOD, count, step_ps, before_ns, after_ns);

    bring_up();
    reference_read("Reference");
    for (int situation = 0; situation < SITUATIONS; situation++) begin
      for (int index = 0; index < count; index++) begin
        run_step(situation, -before_ns + index * step_ps / 1000.0);
      end
    end
    step_index = -1;
    stage = "closing read";
    reference_read("Closing");

    for (int situation = 0; situation < SITUATIONS; situation++) begin
      if (failed_steps[situation] == 0) begin
        $display("Situation %s: %0d steps, none broke the response rules", SITUATION_NAME[situation], step_counts[situation]);
      end else begin
        $display("Situation %s: %0d of %0d steps broke the response rules, with core_rst_n from %0.3f to %0.3f ns off the edge",
                 SITUATION_NAME[situation], failed_steps[situation], step_counts[situation],
                 failed_first[situation], failed_last[situation]);
      end
    end
    if (violations == 0) begin
      $display("RESET STEP PASS: %0d steps, every response as section 4.1 gives it", SITUATIONS * count);
    end else begin
      $display("RESET STEP FAIL: %0d violations, first at %s", violations, first_violation);
      $error("reset step failed");
    end
    $finish;
  end

endmodule
