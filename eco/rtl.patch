# ============================================================================
# eco/rtl.patch
# RTL of release 1.1, subband excision
# ============================================================================
--- a/rtl/dde_ahb_slave.sv
+++ b/rtl/dde_ahb_slave.sv
@@ -68,7 +68,11 @@
   logic refused;
 
   assign select   = ahb_hsel & ahb_htrans[1] & ahb_hready;
-  assign unmapped = ahb_haddr[11] | (~ahb_haddr[10] & (ahb_haddr[9:4] != '0));
+  // Registers occupy 0x000 to 0x010
+  logic excise_offset;
+
+  assign excise_offset = ahb_haddr[4] & (ahb_haddr[3:2] != 2'd0);
+  assign unmapped      = ahb_haddr[11] | (~ahb_haddr[10] & ({ahb_haddr[9:5], excise_offset} != '0));
   assign refused  = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | unmapped | ~core_ready;
 
   always_comb begin
--- a/rtl/dde_broadcast_copy.sv
+++ b/rtl/dde_broadcast_copy.sv
@@ -17,6 +17,7 @@
   input  logic [7:0]        trunk_subband,
   input  logic              trunk_index,
   input  logic [127:0]      trunk_data,
+  input  logic              trunk_excise,
   input  logic [K_BITS-1:0] trunk_step,
 
   output logic              wr_valid,
@@ -49,7 +50,7 @@
     wr_addr   <= trunk_subband;
     wr_beat   <= trunk_index;
     wr_offset <= window_offset;
-    wr_data   <= trunk_data;
+    wr_data   <= trunk_data & ~{128{trunk_excise}};
   end
 
   always_ff @(posedge core_clk or negedge rst_n) begin
--- a/rtl/dde_pkg.sv
+++ b/rtl/dde_pkg.sv
@@ -20,4 +20,7 @@
   localparam int K_BITS         = 14;
   localparam int PHASE_BITS     = 16;
 
+  // Release
+  localparam int REVISION       = 1;
+
 endpackage
--- a/rtl/dde_reg_bridge.sv
+++ b/rtl/dde_reg_bridge.sv
@@ -25,6 +25,7 @@
   input  logic        last_fault,
   input  logic        group_fault,
   output logic        enable,
+  output logic        excise_enable,
 
   // Delay table access
   output logic        table_request,
@@ -45,6 +46,7 @@
   localparam logic [1:0] REG_CTRL   = 2'd0;
   localparam logic [1:0] REG_STATUS = 2'd1;
   localparam logic [1:0] REG_ERRORS = 2'd2;
+  localparam logic [1:0] REG_INFO   = 2'd3;
 
   bridge_state_t state;
 
@@ -73,6 +75,15 @@
   assign register_index = held_addr[1:0];
   assign register_write = start & ~table_access & held_write;
 
+  // EXCISE at 0x010 and INFO
+  logic excise_access;
+  logic excise_write;
+  logic info_access;
+
+  assign excise_access = ~table_access & held_addr[2];
+  assign excise_write  = register_write & held_addr[2] & ~busy;
+  assign info_access   = ~table_access & (register_index == REG_INFO);
+
   assign table_write = held_write;
   assign table_index = held_addr[7:0];
   assign table_wdata = held_wdata;
@@ -102,6 +113,18 @@
       response_load       = 1'b1;
       response_rdata_next = table_rdata;
     end
+
+    // EXCISE and the revision are laid over the decode above, so that the
+    // routed netlist changes only at these register inputs.
+    if (excise_access) begin
+      response_rdata_next[0] = excise_enable;
+    end
+    if (excise_access && busy) begin
+      response_error_next = 1'b1;
+    end
+    if (info_access) begin
+      response_rdata_next[7:4] = response_rdata_next[7:4] | 4'(REVISION);
+    end
   end
 
   always_ff @(posedge core_clk or negedge rst_n) begin
@@ -163,7 +186,7 @@
       enable <= 1'b0;
       errors <= '0;
     end else begin
-      if (register_write && register_index == REG_CTRL) begin
+      if (register_write && register_index == REG_CTRL && !held_addr[2]) begin
         enable <= held_wdata[0];
       end
       if (register_write && register_index == REG_ERRORS) begin
@@ -174,4 +197,13 @@
     end
   end
 
+  // Excision enable
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      excise_enable <= 1'b0;
+    end else if (excise_write) begin
+      excise_enable <= held_wdata[0];
+    end
+  end
+
 endmodule
--- a/rtl/dde_top.sv
+++ b/rtl/dde_top.sv
@@ -216,6 +216,14 @@
   logic [4:0]            wr_offset [PARTITIONS];
   logic [127:0]          wr_data   [PARTITIONS];
 
+  // Excise bit of the beat at E1
+  // Bit 31 of the table entry is captured with the beat, and each copy
+  // writes an excised subband's beat as zeros.
+  logic excise_enable;
+  logic trunk_excise;
+
+  assign trunk_excise = table_rdata[31] & excise_enable;
+
   dde_broadcast_copy #(.PART(0)) u_bcast_p0 (
     .core_clk      (core_clk),
     .rst_n         (core_reset_n),
@@ -225,6 +233,7 @@
     .trunk_subband (trunk_subband),
     .trunk_index   (trunk_index),
     .trunk_data    (trunk_data),
+    .trunk_excise  (trunk_excise),
     .trunk_step    (beat_step),
     .wr_valid      (wr_valid[0]),
     .wr_half       (wr_half[0]),
@@ -243,6 +252,7 @@
     .trunk_subband (trunk_subband),
     .trunk_index   (trunk_index),
     .trunk_data    (trunk_data),
+    .trunk_excise  (trunk_excise),
     .trunk_step    (beat_step),
     .wr_valid      (wr_valid[1]),
     .wr_half       (wr_half[1]),
@@ -261,6 +271,7 @@
     .trunk_subband (trunk_subband),
     .trunk_index   (trunk_index),
     .trunk_data    (trunk_data),
+    .trunk_excise  (trunk_excise),
     .trunk_step    (beat_step),
     .wr_valid      (wr_valid[2]),
     .wr_half       (wr_half[2]),
@@ -279,6 +290,7 @@
     .trunk_subband (trunk_subband),
     .trunk_index   (trunk_index),
     .trunk_data    (trunk_data),
+    .trunk_excise  (trunk_excise),
     .trunk_step    (beat_step),
     .wr_valid      (wr_valid[3]),
     .wr_half       (wr_half[3]),
@@ -701,6 +713,7 @@
     .last_fault     (last_fault),
     .group_fault    (group_fault),
     .enable         (enable),
+    .excise_enable  (excise_enable),
     .table_request  (table_request),
     .table_write    (table_write),
     .table_index    (table_index),
