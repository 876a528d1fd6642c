--- a/rtl/cluster/apb_slave.sv
+++ b/rtl/cluster/apb_slave.sv
@@ -13,6 +13,7 @@
   output logic        apb_pslverr,
   input  logic        fab_in_reset,
   input  logic        command_pending,
+  input  logic        command_dropped,
   output logic        command_write,
   output logic        command_standby,
   input  logic [1:0]  power_code,
@@ -29,7 +30,7 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_LOAD_ERRORS = 12'h00c;
   localparam logic [11:0] ADDRESS_LOAD_WORDS = 12'h010;
-  localparam logic [31:0] ID = {16'h5254, 8'h01, 8'(CONTEXTS)};
+  localparam logic [31:0] ID = {16'h5254, 8'h02, 8'(CONTEXTS)};
 
   logic        setup;
   logic        read_setup;
@@ -85,7 +86,7 @@
   assign command_standby = apb_pwdata[1];
 
   // response
-  assign status = {22'd0, ack_error, sync_error, cfg_reload, sequencer_state, fab_in_reset, command_pending, 1'b0, power_code};
+  assign status = {21'd0, command_dropped, ack_error, sync_error, cfg_reload, sequencer_state, fab_in_reset, command_pending, 1'b0, power_code};
 
   assign apb_pready = rst_n;
   assign apb_pslverr = rst_n & ((access & request_error) | command_refused);
--- a/rtl/cluster/cluster.sv
+++ b/rtl/cluster/cluster.sv
@@ -83,6 +83,7 @@
   logic                  command_write;
   logic                  write_standby;
   logic                  command_pending;
+  logic                  command_dropped;
   logic [38:0]           status_fields;
   logic [38:0]           status_copy;
 
@@ -225,6 +226,7 @@
     .apb_pslverr    (apb_pslverr),
     .fab_in_reset   (fab_in_reset),
     .command_pending(command_pending),
+    .command_dropped(command_dropped),
     .command_write  (command_write),
     .command_standby(write_standby),
     .power_code     (status_copy[1:0]),
@@ -243,6 +245,7 @@
     .write        (command_write),
     .write_standby(write_standby),
     .pending      (command_pending),
+    .dropped      (command_dropped),
     .fab_clk      (fab_clk),
     .fab_rst_n    (fab_reset_n),
     .request      (command_request),
--- a/rtl/cluster/command_crossing.sv
+++ b/rtl/cluster/command_crossing.sv
@@ -5,6 +5,7 @@
   input  logic       write,
   input  logic       write_standby,
   output logic       pending,
+  output logic       dropped,
   input  logic       fab_clk,
   input  logic       fab_rst_n,
   output logic       request,
@@ -19,6 +20,7 @@
   logic       acknowledge_synced;
   logic       request_synced;
   logic       armed;
+  logic       unanswered;
 
   // apb side
   always_ff @(posedge apb_clk) begin
@@ -30,6 +32,24 @@
       request_held <= 1'b1;
   end
 
+  // A request that falls with no acknowledge was dropped by a fab_clk reset. The flag follows the
+  // request's own fall, so that it agrees with the request however close the reset came to an edge.
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n)
+      unanswered <= 1'b0;
+    else
+      unanswered <= request_held & !acknowledge_synced;
+  end
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_rst_n)
+      dropped <= 1'b0;
+    else if (unanswered && !request_held)
+      dropped <= 1'b1;
+    else if (write)
+      dropped <= 1'b0;
+  end
+
   // steady while the request is up
   always_ff @(posedge apb_clk) begin
     if (write)
@@ -48,15 +68,18 @@
 
   assign pending = request_held | acknowledge_synced;
 
-  // fab side
-  sync_2ff u_request_sync (
+  // fab side: the synchronizer leaves reset as if the request were high, so that `armed` rises only
+  // once a low request has really been sampled
+  sync_2ff #(
+    .RESET_VALUE(1'b1)
+  ) u_request_sync (
     .clk  (fab_clk),
     .rst_n(fab_rst_n),
     .d    (request_line),
     .q    (request_synced)
   );
 
-  // a request left high across a fab_clk reset is not taken
+  // a request left high across a fab_clk reset is not taken: armed rises only on a sampled low
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n)
       armed <= 1'b0;
