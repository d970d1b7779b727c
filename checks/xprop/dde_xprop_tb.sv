// ============================================================================
// dde_xprop_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module dde_xprop_tb;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [0:0]   s_axis_tuser;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic [6:0]   m_axis_tuser;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;
  int           errors = 0;

  always #3.759 core_clk = ~core_clk;
  always #10 hclk = ~hclk;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Control outputs must be known once both resets have acted
  task automatic check_known(input string when);
    logic [14:0] control;
    control = {s_axis_tready, m_axis_tvalid, ahb_hreadyout, ahb_hresp, scan_out, m_axis_tlast, m_axis_tvalid};
    if ($isunknown(control)) begin
      $display("XPROP FAIL %s: tready=%b tvalid=%b hreadyout=%b hresp=%b scan_out=%b tlast=%b",
               when, s_axis_tready, m_axis_tvalid, ahb_hreadyout, ahb_hresp, scan_out, m_axis_tlast);
      errors++;
    end
  endtask

  initial begin
    // Inputs are driven, registers start unknown
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;

    // Minimum reset lengths from the interface, both resets together
    repeat (8) @(posedge hclk);
    check_known("in reset");
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (2) @(posedge core_clk);

    repeat (200) begin
      @(negedge core_clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL with %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
