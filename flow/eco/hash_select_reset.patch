diff --git a/rtl/wdd.sv b/rtl/wdd.sv
index 7c18d32..fab6812 100644
--- a/rtl/wdd.sv
+++ b/rtl/wdd.sv
@@ -223,6 +223,7 @@ module wdd
   logic                                       hash_req;
   logic                                       hash_ack;
   logic                                       hash_busy;
+  logic                                       hash_clear_due;
   logic [NUM_CHANNELS-1:0][7:0]               limit_value;
   logic [NUM_CHANNELS-1:0]                    limit_req;
   logic [NUM_CHANNELS-1:0]                    limit_ack;
@@ -590,6 +591,7 @@ module wdd
     .hash_req       (hash_req),
     .hash_ack       (hash_ack),
     .hash_busy      (hash_busy),
+    .hash_clear_due (hash_clear_due),
     .window_empty   (window_empty),
     .buffer_empty   (buffer_empty),
     .buffer_running (buffer_running),
@@ -629,6 +631,7 @@ module wdd
     .hash_req         (hash_req),
     .hash_ack         (hash_ack),
     .hash_busy        (hash_busy),
+    .hash_clear_due   (hash_clear_due),
     .limit_value      (limit_value),
     .limit_req        (limit_req),
     .limit_ack        (limit_ack),
diff --git a/rtl/wdd_csr.sv b/rtl/wdd_csr.sv
index 32fd8db..0d2ea29 100644
--- a/rtl/wdd_csr.sv
+++ b/rtl/wdd_csr.sv
@@ -9,7 +9,8 @@
 // a hash-select write and falls when hash_ack is seen. The core raises
 // hash_ack once the change is complete, lowers it after hash_req falls, and
 // must start a change or a reload even if hash_req has already fallen, which
-// reg_rst_n can cause.
+// reg_rst_n can cause. hash_clear_due is high from reg_rst_n until the
+// selects have been cleared, and the selects are then not to be loaded.
 //
 // Channel interface (chan_clk, asynchronous): limit_req and error_clear_req
 // are four-phase requests answered on limit_ack and error_clear_ack.
@@ -49,6 +50,7 @@ module wdd_csr
   output logic                                 hash_req,
   input  logic                                 hash_ack,
   input  logic                                 hash_busy,
+  output logic                                 hash_clear_due,
 
   output logic [NUM_CHANNELS-1:0][7:0]         limit_value,
   output logic [NUM_CHANNELS-1:0]              limit_req,
@@ -222,8 +224,8 @@ module wdd_csr
 
   // Hash selects. A reset that arrives while a change is pending clears the
   // selects only once it has finished, because the core may still be loading
-  // them. Reads show 0 in the meantime.
-  logic        hash_clear_due;
+  // them. Reads show 0 in the meantime, and the core, seeing hash_clear_due,
+  // keeps the masks in use instead of loading the selects.
   // verilator lint_off UNUSEDSIGNAL
   logic [31:0] hash_merged0;
   logic [31:0] hash_merged1;
diff --git a/rtl/wdd_hash_control.sv b/rtl/wdd_hash_control.sv
index 20fa697..a002d9b 100644
--- a/rtl/wdd_hash_control.sv
+++ b/rtl/wdd_hash_control.sv
@@ -2,7 +2,10 @@
 // and load the egress copies, each by a four-phase request and acknowledge.
 // A select write or a core reset stops AW, waits for an empty datapath, loads
 // every egress and then the core copy. A channel reset holds AW and grants
-// and reloads every egress from the masks in use.
+// and reloads every egress from the masks in use. While the register side
+// has a reset to finish (hash_clear_due), the sequence loads the masks in
+// use again instead of the selects: after a register reset alone they stay
+// as they were, and at power-up the core reset has cleared them to 0.
 module wdd_hash_control
   import wdd_pkg::*;
 (
@@ -15,6 +18,7 @@ module wdd_hash_control
   input  logic                    hash_req,
   output logic                    hash_ack,
   output logic                    hash_busy,
+  input  logic                    hash_clear_due,
 
   input  logic [NUM_PORTS-1:0]    window_empty,
   input  logic [NUM_CHANNELS-1:0] buffer_empty,
@@ -180,8 +184,8 @@ module wdd_hash_control
       load_select0 <= select0;
       load_select1 <= select1;
     end else if (state == SEQ_DRAIN && state_next == SEQ_LOAD) begin
-      load_select0 <= hash_select0;
-      load_select1 <= hash_select1;
+      load_select0 <= hash_clear_due ? select0 : hash_select0;
+      load_select1 <= hash_clear_due ? select1 : hash_select1;
     end
   end
 
