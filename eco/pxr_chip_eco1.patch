diff --git a/flow/netlist_edits.tcl b/flow/netlist_edits.tcl
index 0d6f73f..373a989 100644
--- a/flow/netlist_edits.tcl
+++ b/flow/netlist_edits.tcl
@@ -3,29 +3,33 @@
 source [file join [file dirname [info script]] netlist_queries.tcl]
 
 set block [ord::get_db_block]
-set test_mode [pad_core_net test_mode]
 set scan_enable [pad_core_net scan_en]
 
-# Open the synthesized clock gates in test mode
-# Synthesis tied their test enable low, which would stop the shift clock behind them.
+# Open the synthesized clock gates in scan shift
+# Synthesis tied their test enable low, which would stop the shift clock behind them. In capture scan_en is low,
+# so each gate follows its functional enable.
 set opened 0
 foreach inst [$block getInsts] {
   if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
     continue
   }
+  # Leave the line buffer's bank gates tied low, so that they stay closed in shift
+  if {[string match *.u_clock_gate.u_gate [$inst getName]]} {
+    continue
+  }
   set enable [$inst findITerm SCE]
   set tie [[[$enable getNet] getFirstOutput] getInst]
   if {[[$tie getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
     continue
   }
   $enable disconnect
-  $enable connect $test_mode
+  $enable connect $scan_enable
   if {[llength [[[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] getNet] getITerms]] == 1} {
     odb::dbInst_destroy $tie
   }
   incr opened
 }
-puts "scan: $opened synthesized clock gates take test_mode as their test enable"
+puts "scan: $opened synthesized clock gates take scan_en as their test enable"
 
 # Swap every flop for its scan twin and connect the scan enables
 # This has to come before the power grid, which makes scan_replace fail on this kit.
diff --git a/rtl/lbuf.sv b/rtl/lbuf.sv
index 2a1ec73..e9ddde4 100644
--- a/rtl/lbuf.sv
+++ b/rtl/lbuf.sv
@@ -5,7 +5,7 @@ module lbuf
 (
   input  logic                             clk,
   input  logic                             rst_n,
-  input  logic                             test_mode,
+  input  logic                             scan_en,
 
   // fill port
   input  logic                             fill_valid,
@@ -98,7 +98,7 @@ module lbuf
     lbuf_bank u_bank (
       .clk               (clk),
       .rst_n             (rst_n),
-      .test_mode         (test_mode),
+      .scan_en           (scan_en),
       .grant_read        (grant_read[b]),
       .grant_write       (grant_write[b]),
       .grant_address     (grant_address[b]),
diff --git a/rtl/lbuf_bank.sv b/rtl/lbuf_bank.sv
index 1462373..ec95578 100644
--- a/rtl/lbuf_bank.sv
+++ b/rtl/lbuf_bank.sv
@@ -5,7 +5,7 @@ module lbuf_bank
 (
   input  logic                    clk,
   input  logic                    rst_n,
-  input  logic                    test_mode,
+  input  logic                    scan_en,
 
   // grant from the arbiter
   input  logic                    grant_read,
@@ -76,10 +76,12 @@ module lbuf_bank
   assign bist_data_port = {(WORD_BITS / 2){bist_odd_port, bist_even_port}};
 
   // gate the macro clock to its accesses
+  // The gate stays closed for the whole of scan shift, since the port registers then hold shifted bits that the
+  // macro must never see as an access. It has no test enable for the same reason.
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (enable_port || bist_enable_port),
-    .test_enable (test_mode),
+    .enable      ((enable_port || bist_enable_port) && !scan_en),
+    .test_enable (1'b0),
     .gclk        (memory_clk)
   );
 
diff --git a/rtl/pxr_core.sv b/rtl/pxr_core.sv
index cfd332f..769f7b7 100644
--- a/rtl/pxr_core.sv
+++ b/rtl/pxr_core.sv
@@ -181,7 +181,7 @@ module pxr_core
   lbuf u_lbuf (
     .clk           (clk),
     .rst_n         (rst_clk_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .fill_valid    (fill_valid),
     .fill_parity   (fill_parity),
     .fill_address  (fill_address),
