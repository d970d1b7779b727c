// ============================================================================
// dde_core_reset_step_tb.sv
// Core reset stepped across core_clk edges at the table
// ============================================================================

`timescale 1ns / 1ps

`define TABLE_ARRAY dut.\u_table.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr

module dde_core_reset_step_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk runs at exactly three core_clk periods (19.998 ns at 6.666 ns), so
  // that every request crosses to core_clk at the same edge and the edge
  // found by a reference transfer holds for every step. Register inputs
  // change 5 ns after an hclk edge, as in the hclk reset step test.
  localparam realtime HCLK_PHASE  = 3.142;
  localparam realtime CORE_PHASE  = 1.414;
  localparam realtime INPUT_DELAY = 5.0;
  localparam realtime EDGE_MARGIN = 0.3;

  real  core_period = 6.666;
  real  hclk_period = 19.998;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    hclk_period = 3.0 * core_period;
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
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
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
  // Table pins
  // ==========================================================================

  wire        a_clk     = dut.\u_table.u_macro .A_CLK;
  wire        a_men     = dut.\u_table.u_macro .A_MEN;
  wire        a_wen     = dut.\u_table.u_macro .A_WEN;
  wire        a_ren     = dut.\u_table.u_macro .A_REN;
  wire [7:0]  a_addr    = dut.\u_table.u_macro .A_ADDR;
  wire [31:0] a_din     = dut.\u_table.u_macro .A_DIN;
  wire [31:0] a_bm      = dut.\u_table.u_macro .A_BM;
  wire        a_bist_en = dut.\u_table.u_macro .A_BIST_EN;
  wire        b_clk     = dut.\u_table.u_macro .B_CLK;
  wire        b_men     = dut.\u_table.u_macro .B_MEN;
  wire        b_wen     = dut.\u_table.u_macro .B_WEN;
  wire        b_bist_en = dut.\u_table.u_macro .B_BIST_EN;

  // Tile inputs are timed against this register's clock pin
  wire        tile_reference_clk = dut.\u_bcast_p2.wr_data[24]$_DFF_P_ .CLK;

  // ==========================================================================
  // Steps and outcome
  // ==========================================================================

  localparam logic [11:0] CTRL_ADDR   = 12'h000;
  localparam logic [11:0] INFO_ADDR   = 12'h00C;
  localparam logic [11:0] TABLE_ADDR  = 12'h400;
  localparam logic [31:0] INFO_VALUE  = 32'h0000_0028;
  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ      = 2'b10;
  localparam int          ENTRIES     = 256;
  localparam int          END_CYCLES  = 40;
  localparam int          SEEN_EDGES  = 6;
  localparam int          STREAM_READ = 16;
  localparam int          PAIR_BEATS  = 512;

  localparam int SITUATIONS = 2;
  localparam int WRITE      = 0;
  localparam int STREAM     = 1;
  localparam string SITUATION_NAME [SITUATIONS] = '{"table write", "streaming"};
  localparam int    EDGES = 2;
  localparam string EDGE_NAME [SITUATIONS][EDGES] = '{'{"write edge", "deciding edge"}, '{"read edge", "deciding edge"}};

  real before_ns   = 2.0;
  real after_ns    = 0.5;
  real step_ps     = 20.0;
  int  plant_write = 0;
  bit  verbose = 0;

  logic [31:0] expected [ENTRIES];

  string   stage = "bring-up";
  int      step_index = -1;
  int      step_situation;
  int      step_edge;
  realtime step_offset;
  bit      step_failed;

  int      violations = 0;
  string   first_violation = "";
  int      step_counts [SITUATIONS];
  int      failed_steps [SITUATIONS];
  int      write_errors = 0;
  int      read_errors = 0;

  function automatic void violation(string message);
    string where;
    violations++;
    if (step_index < 0) begin
      where = stage;
    end else begin
      where = $sformatf("step %0d (%s, core_rst_n falls %0.3f ns %s the %s)",
                        step_index, SITUATION_NAME[step_situation],
                        step_offset < 0 ? -step_offset : step_offset,
                        step_offset < 0 ? "before" : "after", EDGE_NAME[step_situation][step_edge]);
    end
    if (first_violation == "") first_violation = $sformatf("%s at %0.3f ns: %s", where, $realtime, message);
    if (violations <= 40) $display("VIOLATION %s at %0.3f ns: %s", where, $realtime, message);
    step_failed = 1'b1;
  endfunction

  // ==========================================================================
  // Table monitor
  // ==========================================================================

  // The kit's model skips an access whose enables are unknown, so unknown
  // controls at an enabled edge are reported here instead.
  bit          monitor_on = 1'b0;
  bit          round_open = 1'b0;
  int          round_reads = 0;
  realtime     round_read_times [$];
  realtime     round_write_times [$];
  logic [7:0]  round_write_addrs [$];
  logic [31:0] round_write_data [$];

  function automatic void check_port_a();
    if ($isunknown(a_bist_en) || a_bist_en !== 1'b0) begin
      violation($sformatf("table port A BIST enable is %b", a_bist_en));
    end else if ($isunknown(a_men)) begin
      violation("table A_MEN is unknown at an A_CLK edge");
    end else if (a_men === 1'b1) begin
      if ($isunknown({a_wen, a_ren})) begin
        violation($sformatf("table A_WEN %b A_REN %b at an enabled A_CLK edge", a_wen, a_ren));
      end else if (a_wen === 1'b1) begin
        if ($isunknown(a_addr)) violation($sformatf("table write with address %b", a_addr));
        if (a_bm !== 32'hFFFF_FFFF) violation($sformatf("table write with bit mask %h", a_bm));
        if (round_open) begin
          round_write_times.push_back($realtime);
          round_write_addrs.push_back(a_addr);
          round_write_data.push_back(a_din);
        end
      end else if (a_ren === 1'b1) begin
        if (round_open) begin
          round_reads++;
          round_read_times.push_back($realtime);
        end
      end
    end
  endfunction

  function automatic void check_port_b();
    if ($isunknown({b_bist_en, b_men}) || b_bist_en !== 1'b0) begin
      violation($sformatf("table port B BIST enable %b, B_MEN %b at a B_CLK edge", b_bist_en, b_men));
    end else if (b_men === 1'b1 && b_wen !== 1'b0) begin
      violation($sformatf("table port B write enable is %b", b_wen));
    end
  endfunction

  always @(posedge a_clk) if (monitor_on) check_port_a();
  always @(posedge b_clk) if (monitor_on) check_port_b();

  function automatic void open_round();
    round_open = 1'b1;
    round_reads = 0;
    round_read_times = {};
    round_write_times = {};
    round_write_addrs = {};
    round_write_data = {};
  endfunction

  // ==========================================================================
  // Array check
  // ==========================================================================

  // Every entry must hold its expected word, known in every bit. The entry
  // under write may hold its old or its new word, and then counts as such.
  // A wrong entry is reported once and then expected as it stands.
  function automatic void check_array(int entry, logic [31:0] old_word, logic [31:0] new_word, output int outcome);
    logic [31:0] word;
    outcome = -1;
    for (int index = 0; index < ENTRIES; index++) begin
      word = `TABLE_ARRAY[index];
      if ($isunknown(word)) begin
        violation($sformatf("TABLE[%0d] holds %h, unknown bits", index, word));
      end else if (index == entry) begin
        if (word === old_word) outcome = 0;
        else if (word === new_word) outcome = 1;
        else violation($sformatf("TABLE[%0d] holds %h, neither the old word %h nor the new %h", index, word, old_word, new_word));
      end else if (word !== expected[index]) begin
        violation($sformatf("TABLE[%0d] holds %h, expected %h", index, word, expected[index]));
        expected[index] = word;
      end
    end
  endfunction

  // ==========================================================================
  // Master
  // ==========================================================================

  realtime address_edge;

  function automatic realtime last_edge(realtime at);
    return HCLK_PHASE + hclk_period * $floor((at - HCLK_PHASE) / hclk_period);
  endfunction

  function automatic realtime last_core_edge(realtime at);
    return CORE_PHASE + core_period * $floor((at - CORE_PHASE) / core_period);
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
    address_edge = last_edge($realtime) + hclk_period;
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
    if (waits > END_CYCLES) violation($sformatf("transfer to 0x%03h did not end", address));
  endtask

  task automatic align();
    @(posedge hclk);
    #(INPUT_DELAY);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, string what);
    bit          error;
    logic [31:0] rdata;
    int          waits;
    align();
    transfer(1'b1, address, data, error, rdata, waits);
    if (error) violation($sformatf("%s ended with ERROR", what));
  endtask

  task automatic read_entry(int entry, string what);
    bit          error;
    logic [31:0] rdata;
    int          waits;
    align();
    transfer(1'b0, TABLE_ADDR + 12'(4 * entry), '0, error, rdata, waits);
    if (error) begin
      read_errors++;
      violation($sformatf("%s of TABLE[%0d] ended with ERROR", what, entry));
    end else if (rdata !== expected[entry]) begin
      violation($sformatf("%s of TABLE[%0d] returned %h, the entry holds %h", what, entry, rdata, expected[entry]));
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Release away from a core_clk edge
  task automatic release_core_reset();
    realtime phase;
    phase = $realtime - CORE_PHASE - core_period * $floor(($realtime - CORE_PHASE) / core_period);
    if (phase < EDGE_MARGIN) #(EDGE_MARGIN - phase + 0.05);
    else if (phase > core_period - EDGE_MARGIN) #(core_period - phase + EDGE_MARGIN + 0.05);
    core_rst_n = 1'b1;
  endtask

  function automatic realtime core_reset_minimum();
    return 8.0 * core_period > 4.0 * hclk_period ? 8.0 * core_period : 4.0 * hclk_period;
  endfunction

  // Outputs that the core reset holds at 0, checked from one core_clk
  // period after the fall, by when the asynchronous clear has spread
  bit      quiet_check = 1'b0;
  realtime quiet_from;
  bit      quiet_reported = 1'b0;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tuser or posedge core_clk) begin
    if (quiet_check && $realtime >= quiet_from && !quiet_reported) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        violation($sformatf("s_axis_tready %b, m_axis_tvalid %b %s", s_axis_tready, m_axis_tvalid,
                            core_rst_n === 1'b0 ? "in core reset" : "after the core reset, before ENABLE is set"));
        quiet_reported = 1'b1;
      end else if (core_rst_n === 1'b0 && (m_axis_tlast !== 1'b0 || m_axis_tuser !== 7'd0)) begin
        violation($sformatf("m_axis_tlast %b, m_axis_tuser %b in core reset", m_axis_tlast, m_axis_tuser));
        quiet_reported = 1'b1;
      end
    end
  end

  task automatic core_reset_at(realtime drop_at);
    fork
      begin
        #(drop_at - $realtime);
        core_rst_n = 1'b0;
      end
    join_none
    quiet_from = drop_at + core_period;
    quiet_reported = 1'b0;
    quiet_check = 1'b1;
  endtask

  // Held past the minimum with both clocks running, released, and seen by
  // the register port
  task automatic finish_core_reset(realtime drop_at);
    wait (core_rst_n === 1'b0);
    if ($realtime < drop_at + core_reset_minimum() + hclk_period) begin
      #(drop_at + core_reset_minimum() + hclk_period - $realtime);
    end
    release_core_reset();
    repeat (SEEN_EDGES) @(posedge hclk);
    #(INPUT_DELAY);
  endtask

  // Reset away from both clock edges, between situations
  task automatic quiet_reset();
    realtime drop_at;
    drop_at = last_core_edge($realtime) + 1.5 * core_period;
    core_reset_at(drop_at);
    finish_core_reset(drop_at);
    quiet_check = 1'b0;
  endtask

  // ==========================================================================
  // Tile source
  // ==========================================================================

  // The source is not reset with the engine: a beat offered when the core
  // reset falls stays offered until the engine takes it.
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         group;
  } beat_t;

  beat_t   source_beats [$];
  realtime tile_latency = -1.0;
  int      beats_taken = 0;

  initial begin
    realtime edge_time;
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge tile_reference_clk);
    tile_latency = $realtime - edge_time;
    forever begin
      @(posedge core_clk);
      #(tile_latency - 0.1);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        void'(source_beats.pop_front());
        beats_taken++;
      end
      #(1.1);
      if (source_beats.size() > 0) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tdata, s_axis_tlast, s_axis_tuser} = source_beats[0];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // The offered beat stays first, then one beat that ends the alignment
  // (tlast with group 1), then a whole pair from beat 0
  function automatic void load_source(int round);
    beat_t beat;
    if (source_beats.size() > 0) begin
      beat = source_beats[0];
    end else begin
      beat = '{data: {16{8'hE7}}, last: 1'b0, group: 1'b0};
    end
    source_beats = {beat};
    source_beats.push_back('{data: {16{8'hA5}}, last: 1'b1, group: 1'b1});
    for (int index = 0; index < PAIR_BEATS; index++) begin
      beat.data = {8{8'(round), 8'(index)}};
      beat.group = index >= PAIR_BEATS / 2;
      beat.last = index % (PAIR_BEATS / 2) == PAIR_BEATS / 2 - 1;
      source_beats.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Bring-up and fill
  // ==========================================================================

  function automatic logic [31:0] pattern(int entry);
    return {8'h5A ^ 8'(entry), 8'(entry), ~8'(entry), 8'(entry) ^ 8'h3C};
  endfunction

  task automatic bring_up();
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          outcome;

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
    monitor_on = 1'b1;
    repeat (SEEN_EDGES) @(posedge hclk);
    #(INPUT_DELAY);
    if (tile_latency <= 0.1 || tile_latency >= core_period - 1.2) begin
      $fatal(1, "CORE RESET STEP FAIL: clock latency at the tile inputs' reference register is %0.3f ns", tile_latency);
    end
    $display("Clock latency at the tile inputs' reference register: %0.3f ns", tile_latency);

    align();
    transfer(1'b0, INFO_ADDR, '0, error, rdata, waits);
    $display("INFO reads 0x%08h, ERROR %0b, %0d wait states", rdata, error, waits);
    if (error || rdata !== INFO_VALUE) violation($sformatf("INFO read ended ERROR %0b with 0x%08h", error, rdata));

    stage = "table fill";
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_register(TABLE_ADDR + 12'(4 * entry), pattern(entry), $sformatf("write of TABLE[%0d]", entry));
      expected[entry] = pattern(entry);
    end
    check_array(-1, '0, '0, outcome);
    read_entry(77, "fill read-back");
  endtask

  // ==========================================================================
  // Table write
  // ==========================================================================

  // Edge 0 is the core_clk edge at which the write reaches port A. Edge 1 is
  // the edge that decides it, found below as the latest edge before which a
  // fall leaves the entry unwritten; the hazard of interface section 5.1
  // lies there. Deltas run from the hclk edge that ends the address phase.

  realtime write_macro_delta;
  realtime write_edge_delta [EDGES];
  int      write_lead;
  int      kept_old [EDGES];
  int      took_new [EDGES];
  int      writes_at_edge [EDGES];
  int      write_steps [EDGES];

  function automatic string periods(int count);
    return $sformatf("%0d core_clk period%s", count, count == 1 ? "" : "s");
  endfunction

  function automatic int write_entry(int step);
    return (5 + 29 * step) % ENTRIES;
  endfunction

  task automatic reference_write();
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          entry;
    logic [31:0] word;
    int          outcome;
    realtime     pin_edge;

    stage = "reference write";
    quiet_reset();
    entry = 200;
    word = ~expected[entry];
    align();
    open_round();
    transfer(1'b1, TABLE_ADDR + 12'(4 * entry), word, error, rdata, waits);
    repeat (2) @(posedge hclk);
    round_open = 1'b0;
    if (error) violation("the reference write ended with ERROR");
    if (round_write_times.size() != 1) begin
      $fatal(1, "CORE RESET STEP FAIL: the reference write reached table port A at %0d edges, not one", round_write_times.size());
    end
    if (round_write_addrs[0] !== 8'(entry) || round_write_data[0] !== word) begin
      violation($sformatf("the reference write reached port A with address %0d and data %h", round_write_addrs[0], round_write_data[0]));
    end
    check_array(entry, expected[entry], word, outcome);
    if (outcome != 1) violation("the reference write did not reach the array");
    expected[entry] = word;

    pin_edge = last_core_edge(round_write_times[0]);
    write_macro_delta = round_write_times[0] - address_edge;
    write_edge_delta[0] = pin_edge - address_edge;
    $display("Reference write: %0d wait states, A_CLK edge %0.3f ns after the address phase, %0.3f ns after its core_clk edge",
             waits, write_macro_delta, round_write_times[0] - pin_edge);
  endtask

  // One write of a new word, with the core reset falling at drop_delta
  task automatic write_round(int step, realtime drop_delta, output int outcome);
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          entry;
    int          victim;
    logic [31:0] old_word;
    logic [31:0] new_word;
    realtime     drop_at;

    entry = write_entry(step);
    victim = (entry + ENTRIES / 2) % ENTRIES;
    old_word = expected[entry];
    new_word = ~old_word;

    align();
    open_round();
    address_edge = last_edge($realtime) + hclk_period;
    drop_at = address_edge + drop_delta;
    core_reset_at(drop_at);

    // Planted fault: another entry overwritten at the write edge
    if (plant_write != 0 && step_index >= 0) begin
      fork
        begin
          #(address_edge + write_macro_delta - $realtime);
          `TABLE_ARRAY[victim] = ~expected[victim];
        end
      join_none
    end

    transfer(1'b1, TABLE_ADDR + 12'(4 * entry), new_word, error, rdata, waits);
    finish_core_reset(drop_at);
    quiet_check = 1'b0;
    round_open = 1'b0;

    if (error) write_errors++;
    foreach (round_write_times[index]) begin
      if (round_write_addrs[index] !== 8'(entry) || round_write_data[index] !== new_word) begin
        violation($sformatf("port A write to entry %0d with %h, %0.3f ns after the address phase, the request was entry %0d with %h",
                            round_write_addrs[index], round_write_data[index], round_write_times[index] - address_edge,
                            entry, new_word));
      end else if (round_write_times[index] > address_edge + write_macro_delta + 0.1 ||
                   round_write_times[index] < address_edge + write_macro_delta - 0.1) begin
        violation($sformatf("port A write %0.3f ns after the address phase, the write edge is at %0.3f ns",
                            round_write_times[index] - address_edge, write_macro_delta));
      end
    end
    if (round_write_times.size() > 1) violation($sformatf("the write reached port A at %0d edges", round_write_times.size()));

    check_array(entry, old_word, new_word, outcome);
    if (!error && outcome != 1) violation($sformatf("the write of TABLE[%0d] ended OKAY but the entry kept %h", entry, old_word));
    if (outcome >= 0) expected[entry] = outcome == 1 ? new_word : old_word;
    if (verbose) begin
      $display("  write %0d, fall %0.3f ns after the address phase: TABLE[%0d] %s, %0d port A writes, ERROR %0b",
               step, drop_delta, entry, outcome == 1 ? "new" : outcome == 0 ? "old" : "neither", round_write_times.size(), error);
    end
  endtask

  // The deciding edge: the latest edge k periods before the write edge
  // such that a fall half a period before it leaves the entry unwritten
  task automatic find_write_lead();
    int outcome;
    int errors;
    stage = "deciding edge search";
    errors = write_errors;
    write_lead = -1;
    for (int lead = 0; lead <= 4 && write_lead < 0; lead++) begin
      write_round(1000 + lead, write_edge_delta[0] - (lead + 0.5) * core_period, outcome);
      if (outcome == 0) write_lead = lead;
    end
    write_errors = errors;
    if (write_lead < 0) $fatal(1, "CORE RESET STEP FAIL: a fall up to 4.5 core_clk periods before the write edge did not stop the write");
    write_edge_delta[1] = write_edge_delta[0] - write_lead * core_period;
    $display("Table write: the deciding edge is %s before the write edge", periods(write_lead));
  endtask

  task automatic write_step(int step, int edge_index, realtime offset);
    int outcome;
    step_index++;
    step_situation = WRITE;
    step_edge = edge_index;
    step_offset = offset;
    step_failed = 1'b0;
    step_counts[WRITE]++;
    write_steps[edge_index]++;
    write_round(step, write_edge_delta[edge_index] + offset, outcome);
    if (outcome == 0) kept_old[edge_index]++;
    if (outcome == 1) took_new[edge_index]++;
    if (round_write_times.size() > 0) writes_at_edge[edge_index]++;
    if (step_failed) failed_steps[WRITE]++;
  endtask

  // ==========================================================================
  // Streaming
  // ==========================================================================

  // Edge 0 is the edge of a port A beat read well into the pair, edge 1 the
  // edge that decides that read, found as for the write
  realtime stream_macro_delta;
  realtime stream_edge_delta [EDGES];
  int      stream_lead;
  int      reads_at_edge [EDGES];
  int      stream_steps [EDGES];
  int      stream_writes = 0;

  function automatic int read_back_entry(int step);
    return (11 + 53 * step) % ENTRIES;
  endfunction

  // One round: ENABLE set, tiles streamed, core reset dropped at drop_delta
  // after the CTRL write's address phase, then everything checked. The
  // reference round finds the read and drops the reset between edges.
  task automatic stream_round(int round, bit reference, realtime drop_delta, output bit read_seen);
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          outcome;
    realtime     drop_at;
    realtime     start;

    align();
    open_round();
    load_source(round);
    address_edge = last_edge($realtime) + hclk_period;
    start = address_edge;
    if (!reference) begin
      drop_at = start + drop_delta;
      core_reset_at(drop_at);
    end
    transfer(1'b1, CTRL_ADDR, 32'h1, error, rdata, waits);
    if (error) violation("the CTRL write that sets ENABLE ended with ERROR");

    if (reference) begin
      while (round_reads < STREAM_READ && $realtime < start + 200.0 * core_period) @(posedge core_clk);
      if (round_reads < STREAM_READ) begin
        $fatal(1, "CORE RESET STEP FAIL: only %0d port A reads in %0.1f ns of streaming", round_reads, 200.0 * core_period);
      end
      stream_macro_delta = round_read_times[STREAM_READ - 1] - start;
      stream_edge_delta[0] = last_core_edge(round_read_times[STREAM_READ - 1]) - start;
      $display("Reference stream: port A read %0d at %0.3f ns after the CTRL address phase, %0.3f ns after its core_clk edge",
               STREAM_READ, stream_macro_delta, stream_macro_delta - stream_edge_delta[0]);
      drop_at = last_core_edge($realtime) + 2.5 * core_period;
      core_reset_at(drop_at);
    end

    finish_core_reset(drop_at);
    round_open = 1'b0;

    read_seen = 1'b0;
    foreach (round_read_times[index]) begin
      if (round_read_times[index] > start + stream_macro_delta - 0.1 &&
          round_read_times[index] < start + stream_macro_delta + 0.1) read_seen = 1'b1;
    end
    stream_writes += round_write_times.size();
    foreach (round_write_times[index]) begin
      violation($sformatf("port A write to entry %0d with %h, %0.3f ns after the CTRL address phase",
                          round_write_addrs[index], round_write_data[index], round_write_times[index] - start));
    end
    if (verbose) begin
      $display("  stream %0d, fall %0.3f ns after the CTRL address phase: %0d port A reads, read at the edge %0b, %0d beats taken",
               round, drop_delta, round_reads, read_seen, beats_taken);
    end

    // The register port carries out transfers once it sees the reset's end
    quiet_check = 1'b0;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      violation($sformatf("s_axis_tready %b, m_axis_tvalid %b after the core reset", s_axis_tready, m_axis_tvalid));
    end
    read_entry(read_back_entry(round), "read after the core reset");
    check_array(-1, '0, '0, outcome);
  endtask

  task automatic find_stream_lead();
    bit read_seen;
    stage = "deciding edge search";
    stream_lead = -1;
    for (int lead = 0; lead <= 4 && stream_lead < 0; lead++) begin
      stream_round(1000 + lead, 1'b0, stream_edge_delta[0] - (lead + 0.5) * core_period, read_seen);
      if (!read_seen) stream_lead = lead;
    end
    if (stream_lead < 0) $fatal(1, "CORE RESET STEP FAIL: a fall up to 4.5 core_clk periods before the read edge did not stop the read");
    stream_edge_delta[1] = stream_edge_delta[0] - stream_lead * core_period;
    $display("Streaming: the deciding edge is %s before the read edge", periods(stream_lead));
  endtask

  task automatic stream_step(int step, int edge_index, realtime offset);
    bit read_seen;
    step_index++;
    step_situation = STREAM;
    step_edge = edge_index;
    step_offset = offset;
    step_failed = 1'b0;
    step_counts[STREAM]++;
    stream_steps[edge_index]++;
    stream_round(step, 1'b0, stream_edge_delta[edge_index] + offset, read_seen);
    if (read_seen) reads_at_edge[edge_index]++;
    if (step_failed) failed_steps[STREAM]++;
  endtask

  // Results in flight: the reset falls while a result beat is offered
  task automatic results_round();
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          outcome;
    realtime     drop_at;

    stage = "results in flight";
    align();
    open_round();
    load_source(2000);
    transfer(1'b1, CTRL_ADDR, 32'h1, error, rdata, waits);
    if (error) violation("the CTRL write that sets ENABLE ended with ERROR");
    while (m_axis_tvalid !== 1'b1 && $realtime < address_edge + 3.0 * PAIR_BEATS * core_period) @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1) begin
      $fatal(1, "CORE RESET STEP FAIL: no result beat within %0d core_clk periods of a pair", 3 * PAIR_BEATS);
    end
    repeat (8) @(posedge core_clk);
    drop_at = last_core_edge($realtime) + 1.5 * core_period;
    core_reset_at(drop_at);
    finish_core_reset(drop_at);
    round_open = 1'b0;
    quiet_check = 1'b0;
    foreach (round_write_times[index]) begin
      violation($sformatf("port A write to entry %0d with %h while streaming", round_write_addrs[index], round_write_data[index]));
    end
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      violation($sformatf("s_axis_tready %b, m_axis_tvalid %b after the core reset", s_axis_tready, m_axis_tvalid));
    end
    read_entry(read_back_entry(2000), "read after the core reset");
    check_array(-1, '0, '0, outcome);
    $display("Results in flight: core reset with a result beat offered, %0d beats taken in all", beats_taken);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int  count;
    int  edges;
    bit  read_seen;
    int  outcome;

    void'($value$plusargs("before_ns=%f", before_ns));
    void'($value$plusargs("after_ns=%f", after_ns));
    void'($value$plusargs("step_ps=%f", step_ps));
    void'($value$plusargs("plant_write=%d", plant_write));
    verbose = $test$plusargs("verbose");
    count = int'($floor((before_ns + after_ns) * 1000.0 / step_ps + 0.5)) + 1;
    $display("RUN core reset step: core_clk %0.3f ns, hclk %0.3f ns, %0d steps of %0.0f ps from %0.3f ns before to %0.3f ns after each edge%s",
             core_period, hclk_period, count, step_ps, before_ns, after_ns,
             plant_write != 0 ? ", planted write" : "");

    bring_up();

    // Table write
    reference_write();
    find_write_lead();
    step_index = -1;
    edges = write_lead == 0 ? 1 : EDGES;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int index = 0; index < count; index++) begin
        write_step(step_index + 1, edge_index, -before_ns + index * step_ps / 1000.0);
      end
    end

    // Streaming
    step_index = -1;
    stage = "reference stream";
    quiet_reset();
    read_entry(0, "read before the reference stream");
    stream_round(0, 1'b1, 0.0, read_seen);
    find_stream_lead();
    step_index = -1;
    edges = stream_lead == 0 ? 1 : EDGES;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int index = 0; index < count; index++) begin
        stream_step(step_index + 1, edge_index, -before_ns + index * step_ps / 1000.0);
      end
    end
    step_index = -1;
    results_round();

    $display("Situation %s: %0d steps, %0d failed; %s",
             SITUATION_NAME[WRITE], step_counts[WRITE], failed_steps[WRITE],
             $sformatf("entry kept its old word / took the new one: %0d / %0d across the write edge, %0d / %0d across the deciding edge %s earlier; write reached port A in %0d and %0d steps; %0d writes ended with ERROR",
                       kept_old[0], took_new[0], kept_old[1], took_new[1], periods(write_lead),
                       writes_at_edge[0], writes_at_edge[1], write_errors));
    $display("Situation %s: %0d steps, %0d failed; %s",
             SITUATION_NAME[STREAM], step_counts[STREAM], failed_steps[STREAM],
             $sformatf("port A read at the read edge in %0d of %0d steps across it and %0d of %0d across the deciding edge %s earlier; %0d port A writes; %0d reads after the reset ended with ERROR",
                       reads_at_edge[0], stream_steps[0], reads_at_edge[1], stream_steps[1], periods(stream_lead),
                       stream_writes, read_errors));
    if (violations == 0) begin
      $display("CORE RESET STEP PASS: %0d steps, every table entry and output as interface section 5.1 allows",
               step_counts[WRITE] + step_counts[STREAM]);
    end else begin
      $display("CORE RESET STEP FAIL: %0d violations, first at %s", violations, first_violation);
      $error("core reset step failed");
    end
    $finish;
  end

endmodule
