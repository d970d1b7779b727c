// ============================================================================
// dde_scan_tb.sv
// Scan shift flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module dde_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD = 40.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Limit must cover the longest chain, and flops is the count that the
  // chains must hold between them
  int limit;
  int flops;
  int pattern_length = 96;

  // Both clocks run in phase in shift, and both resets are released. The
  // functional inputs are left open, because a scan flop ignores them.
  always #(PERIOD / 2) clock = ~clock;

`ifdef SCAN_TOP
  dde_top dut (
    .core_clk    (clock),
    .hclk        (clock),
    .core_rst_n  (1'b1),
    .ahb_hresetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dde_partition dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern bit of a chain in a cycle
  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned mixed;
    mixed = cycle * 32'd2654435761 + chain * 32'd40503 + 32'd12345;
    return mixed[13];
  endfunction

  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  initial begin
    int failures;
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("limit=%d", limit) || !$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: +limit and +flops are needed");
      $fatal(1);
    end
    failures = 0;

    // Flush with zeros until every flop of every chain is known
    repeat (limit) begin
      @(negedge clock);
      scan_in = '0;
    end
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("SCAN FAIL chain %0d: output %b after %0d zeros", chain, scan_out[chain], limit);
        failures++;
      end
    end

    // A one marks the head of the pattern, so that its arrival gives the length
    for (int cycle = 0; cycle < limit + pattern_length; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        scan_in[chain] = cycle == 0 ? 1'b1 : pattern_bit(chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
      @(negedge clock);
    end

    // Length and contents of each chain
    total = 0;
    shortest = limit;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = 0;
      while (length < received[chain].size() && received[chain][length] === 1'b0) begin
        length++;
      end
      if (length == 0 || length >= limit) begin
        $display("SCAN FAIL chain %0d: marker not seen within %0d cycles", chain, limit);
        failures++;
        continue;
      end
      mismatches = 0;
      for (int cycle = length; cycle < received[chain].size(); cycle++) begin
        if (received[chain][cycle] !== sent[chain][cycle - length]) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ after %0d flops", chain, mismatches,
                 received[chain].size() - length, length);
        failures++;
      end
      $display("Chain %0d: %0d flops, %0d bits compared", chain, length, received[chain].size() - length);
      total += length;
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;
    end

    if (failures == 0 && total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops hold all %0d scan flops, each shifted %0d bits intact",
               CHAINS, shortest, longest, total, pattern_length + limit - longest);
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
