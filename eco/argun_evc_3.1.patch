diff -ruN a/rtl/argun_evc.sv b/rtl/argun_evc.sv
--- a/rtl/argun_evc.sv
+++ b/rtl/argun_evc.sv
@@ -2,7 +2,7 @@
 module argun_evc
   import evc_pkg::*;
 #(
-  parameter int CLUSTER_ENTRIES = 16
+  parameter int CLUSTER_ENTRIES = 20
 ) (
   // CLOCKS AND RESET
   input  logic        clk_core,
diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -2,7 +2,7 @@
 module evc_cluster
   import evc_pkg::*;
 #(
-  parameter int CLUSTER_ENTRIES = 16
+  parameter int CLUSTER_ENTRIES = 20
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -41,7 +41,7 @@
   localparam int STATUS_BUSY = 0;
 
   // the design's default table size
-  localparam int CLUSTER_ENTRIES = 16;
+  localparam int CLUSTER_ENTRIES = 20;
   localparam int EVENT_FIFO_DEPTH = 8;
 
   // CLOCKS
