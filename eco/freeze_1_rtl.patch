--- a/rtl/top/mlse_reg_port.sv
+++ b/rtl/top/mlse_reg_port.sv
@@ -15,6 +15,7 @@
   output logic        core_req,
   output logic [11:0] core_addr,
   output logic        core_write,
+  output logic        core_wbit,     // bit 0 of the write data
   input  logic        core_ack,      // from the core domain
   input  logic [31:0] core_rdata,    // held by the core while its acknowledge is up
   // A_INIT copy
@@ -89,12 +90,13 @@
     end
   end
 
-  // Address and write flag stay put after a reset, so that a request the core has already seen
-  // keeps a consistent address.
+  // Address, write flag and written bit stay put after a reset, so that a request the core has
+  // already seen keeps a consistent address.
   always_ff @(posedge reg_clk) begin
     if (start_core) begin
       core_addr <= reg_addr;
       core_write <= reg_write;
+      core_wbit <= reg_wdata[0];
     end
   end
 
--- a/rtl/top/mlse_south.sv
+++ b/rtl/top/mlse_south.sv
@@ -80,6 +80,7 @@
   logic        core_req;
   logic [11:0] core_addr;
   logic        core_write;
+  logic        core_wbit;
   logic        core_ack;
   logic [31:0] core_rdata;
   logic        copy_req;
@@ -99,6 +100,7 @@
     .core_req   (core_req),
     .core_addr  (core_addr),
     .core_write (core_write),
+    .core_wbit  (core_wbit),
     .core_ack   (core_ack),
     .core_rdata (core_rdata),
     .copy_req   (copy_req),
@@ -177,6 +179,24 @@
     .solved       (solved)
   );
 
+  // TARGET FREEZE
+  // FREEZE decides in the cycle that the solver hands over its target: while it is set, the
+  // constant generator keeps its target, and the solver's table writes repeat it.
+  logic        freeze;
+  logic        held;
+  logic [11:0] computed_r;
+  logic [11:0] computed_i;
+  logic [11:0] written_r;
+  logic [11:0] written_i;
+
+  always_ff @(posedge clk) begin
+    if (target_load) begin
+      computed_r <= solve_r;
+      computed_i <= solve_i;
+      held <= freeze;
+    end
+  end
+
   // CONSTANT GENERATOR
   // Loaded from the A_INIT copy after a reset and from the solver once a period; its outputs are
   // the write data of both tables.
@@ -187,7 +207,7 @@
 
   mlse_const_gen u_const_gen (
     .clk      (clk),
-    .load     (copy_take || target_load),
+    .load     (copy_take || (target_load && !freeze)),
     .load_a_r (copy_take ? copy_value[11:0] : solve_r),
     .load_a_i (copy_take ? copy_value[23:12] : solve_i),
     .a_r      (target_r),
@@ -212,16 +232,21 @@
     .request      (core_req_sync),
     .addr         (core_addr),
     .write        (core_write),
+    .wbit         (core_wbit),
     .ack          (core_ack),
     .rdata        (core_rdata),
     .init_done    (init_done),
     .solved       (solved),
-    .target_r     (target_r),
-    .target_i     (target_i),
+    .held         (held),
+    .computed_r   (computed_r),
+    .computed_i   (computed_i),
+    .written_r    (written_r),
+    .written_i    (written_i),
     .solved_count (solved_count),
     .r0           (r0),
     .r1r          (r1r),
     .r1i          (r1i),
+    .freeze       (freeze),
     .table_req    (table_port_req),
     .table_grant  (table_port_grant),
     .table_ready  (table_port_ready),
@@ -270,6 +295,14 @@
     .word_q       (bus_q)
   );
 
+  // Every table write carries the generator's target, so the last one written is kept for the port.
+  always_ff @(posedge clk) begin
+    if (table_we) begin
+      written_r <= target_r;
+      written_i <= target_i;
+    end
+  end
+
   mlse_sram_64x256 u_table_i (
     .clk      (clk),
     .rst      (rst),
--- a/rtl/top/mlse_south_access.sv
+++ b/rtl/top/mlse_south_access.sv
@@ -5,17 +5,22 @@
   input  logic         request,        // synchronized
   input  logic [11:0]  addr,           // held by the register domain while the request is up
   input  logic         write,
+  input  logic         wbit,           // bit 0 of the write data, held with the address
   output logic         ack,
   output logic [31:0]  rdata,          // held while ack is up
   // core registers
   input  logic         init_done,
   input  logic         solved,
-  input  logic [11:0]  target_r,
-  input  logic [11:0]  target_i,
+  input  logic         held,
+  input  logic [11:0]  computed_r,
+  input  logic [11:0]  computed_i,
+  input  logic [11:0]  written_r,
+  input  logic [11:0]  written_i,
   input  logic [15:0]  solved_count,
   input  logic [31:0]  r0,
   input  logic [31:0]  r1r,
   input  logic [31:0]  r1i,
+  output logic         freeze,
   // tables
   output logic         table_req,
   input  logic         table_grant,
@@ -53,13 +58,15 @@
 
   always_comb begin
     register_value = '0;
-    if (addr[9:3] == '0) begin
-      case (addr[2:0])
-        3'd2: register_value = solved ? {4'b0000, target_i, 4'b0000, target_r} : '0;
-        3'd3: register_value = {solved_count, 15'd0, init_done};
-        3'd4: register_value = r0;
-        3'd5: register_value = r1r;
-        3'd6: register_value = r1i;
+    if (addr[9:4] == '0) begin
+      case (addr[3:0])
+        4'd2: register_value = solved ? {4'b0000, computed_i, 4'b0000, computed_r} : '0;
+        4'd3: register_value = {solved_count, 14'd0, solved && held, init_done};
+        4'd4: register_value = r0;
+        4'd5: register_value = r1r;
+        4'd6: register_value = r1i;
+        4'd7: register_value = {31'd0, freeze};
+        4'd8: register_value = init_done ? {4'b0000, written_i, 4'b0000, written_r} : '0;
         default: register_value = '0;
       endcase
     end
@@ -159,6 +166,16 @@
   assign table_req = state == TABLE_REQ;
   assign stats_req = state == STATS_REQ;
 
+  // CONTROL
+  // FREEZE is written in the cycle that acknowledges the write.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      freeze <= 1'b0;
+    end else if (state == IDLE && request && guard == '0 && write && addr == 12'h007) begin
+      freeze <= wbit;
+    end
+  end
+
   // READ DATA
   // Not reset: after a core reset the register domain may still be sampling it.
   always_ff @(posedge clk) begin
