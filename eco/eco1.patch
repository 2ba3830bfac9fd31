diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 03:15:13.740788931 +0000
+++ b/design.json	2026-12-26 03:15:24.363661852 +0000
@@ -14,6 +14,7 @@
     "rtl/agg_chan_state.sv",
     "rtl/agg_lane.sv",
     "rtl/agg_blocks.sv",
+    "rtl/agg_min_free.sv",
     "rtl/agg_pool.sv",
     "rtl/agg_drain.sv",
     "rtl/salida_agg.sv"
diff -ruN a/rtl/agg_min_free.sv b/rtl/agg_min_free.sv
--- a/rtl/agg_min_free.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/agg_min_free.sv	2026-12-26 03:15:22.197708052 +0000
@@ -0,0 +1,38 @@
+// Lowest free-block count of each lane since the last load (release 1.1).
+// Each field takes the lane's count at a clk_core edge where the count is
+// lower, or at every edge where load is 1, so that a load wins over a lower
+// count in the same cycle. The reset value is the count after reset.
+module agg_min_free (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       load,
+  input  logic [6:0] even_free_count,
+  input  logic [6:0] odd_free_count,
+  output logic [6:0] even_min_free,
+  output logic [6:0] odd_min_free
+);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      even_min_free <= 7'd64;
+      odd_min_free <= 7'd64;
+    end else begin
+      if (load || even_free_count < even_min_free) begin
+        even_min_free <= even_free_count;
+      end
+      if (load || odd_free_count < odd_min_free) begin
+        odd_min_free <= odd_free_count;
+      end
+    end
+  end
+
+  // ASSERTIONS
+  // A field rises only by a load, and never holds more than the pool.
+  even_rises_by_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !$past(load) |-> even_min_free <= $past(even_min_free));
+  odd_rises_by_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !$past(load) |-> odd_min_free <= $past(odd_min_free));
+  within_pool: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    even_min_free <= 7'd64 && odd_min_free <= 7'd64);
+
+endmodule
diff -ruN a/rtl/agg_regs.sv b/rtl/agg_regs.sv
--- a/rtl/agg_regs.sv	2026-12-26 03:15:13.739760172 +0000
+++ b/rtl/agg_regs.sv	2026-12-26 03:15:22.177844005 +0000
@@ -23,6 +23,7 @@
   output logic                  clear_drop_samples,
   output logic                  clear_drop_words,
   output logic                  clear_blocks_sent,
+  output logic                  load_min_free,
   input  logic                  flush_busy,
   input  logic                  running,
   input  logic [31:0]           drop_samples,
@@ -30,6 +31,8 @@
   input  logic [31:0]           blocks_sent,
   input  logic [6:0]            even_free_count,
   input  logic [6:0]            odd_free_count,
+  input  logic [6:0]            even_min_free,
+  input  logic [6:0]            odd_min_free,
   input  logic [63:0]           timestamp
 );
 
@@ -41,12 +44,13 @@
   localparam logic [9:0] DROP_WORDS = 10'h004;
   localparam logic [9:0] BLOCKS_SENT = 10'h005;
   localparam logic [9:0] FREE_BLOCKS = 10'h006;
+  localparam logic [9:0] MIN_FREE = 10'h007;
   localparam logic [9:0] WEIGHT0 = 10'h008;
   localparam logic [9:0] TIME_LO = 10'h00C;
   localparam logic [9:0] TIME_HI = 10'h00D;
   localparam logic [9:0] ID = 10'h03F;
 
-  localparam logic [31:0] ID_VALUE = {8'h00, 8'(CHANNELS), 16'h0200};
+  localparam logic [31:0] ID_VALUE = {8'h00, 8'(CHANNELS), 16'h0201};
 
   logic        transfer;
   logic        served;
@@ -123,12 +127,14 @@
       clear_drop_samples <= 1'b0;
       clear_drop_words <= 1'b0;
       clear_blocks_sent <= 1'b0;
+      load_min_free <= 1'b0;
     end else begin
       flush_start <= write_pending & (address == FLUSH) & ahb_hwdata[0]
                      & ~ctrl_enable & ~flush_busy;
       clear_drop_samples <= write_pending & (address == DROP_SAMPLES);
       clear_drop_words <= write_pending & (address == DROP_WORDS);
       clear_blocks_sent <= write_pending & (address == BLOCKS_SENT);
+      load_min_free <= write_pending & (address == MIN_FREE);
     end
   end
 
@@ -145,6 +151,7 @@
       DROP_WORDS:   read_value = drop_words;
       BLOCKS_SENT:  read_value = blocks_sent;
       FREE_BLOCKS:  read_value = {9'h0, odd_free_count, 9'h0, even_free_count};
+      MIN_FREE:     read_value = {9'h0, odd_min_free, 9'h0, even_min_free};
       TIME_LO:      read_value = timestamp[31:0];
       TIME_HI:      read_value = time_hi;
       ID:           read_value = ID_VALUE;
diff -ruN a/rtl/agg_sram.sv b/rtl/agg_sram.sv
--- a/rtl/agg_sram.sv	2026-12-26 03:15:13.739812750 +0000
+++ b/rtl/agg_sram.sv	2026-12-26 03:15:22.178506387 +0000
@@ -23,4 +23,10 @@
     .dout1  (rd_data)
   );
 
+  // ASSERTIONS (release 1.1)
+  // A lane write and a drain read on one macro never address the same row
+  // (interface, Where requests meet). The macro's model only warns there.
+  same_row: assert property (@(posedge clk)
+    !(wr_en === 1'b1 && rd_en === 1'b1 && wr_addr === rd_addr));
+
 endmodule
diff -ruN a/rtl/salida_agg.sv b/rtl/salida_agg.sv
--- a/rtl/salida_agg.sv	2026-12-26 03:15:13.740043954 +0000
+++ b/rtl/salida_agg.sv	2026-12-26 03:15:22.178265054 +0000
@@ -94,6 +94,9 @@
   logic [31:0]           blocks_sent;
   logic [6:0]            even_free_count;
   logic [6:0]            odd_free_count;
+  logic                  load_min_free;
+  logic [6:0]            even_min_free;
+  logic [6:0]            odd_min_free;
 
   agg_regs #(
     .CHANNELS (CHANNELS)
@@ -119,6 +122,7 @@
     .clear_drop_samples (clear_drop_samples),
     .clear_drop_words   (clear_drop_words),
     .clear_blocks_sent  (clear_blocks_sent),
+    .load_min_free      (load_min_free),
     .flush_busy         (flush_busy),
     .running            (running),
     .drop_samples       (drop_samples),
@@ -126,6 +130,8 @@
     .blocks_sent        (blocks_sent),
     .even_free_count    (even_free_count),
     .odd_free_count     (odd_free_count),
+    .even_min_free      (even_min_free),
+    .odd_min_free       (odd_min_free),
     .timestamp          (timestamp)
   );
 
@@ -334,6 +340,17 @@
     .odd_free_count   (odd_free_count)
   );
 
+  // POOL LOW-WATER MARK (release 1.1)
+  agg_min_free u_min_free (
+    .clk             (gclk_core),
+    .rst_n           (rst_core_n),
+    .load            (load_min_free),
+    .even_free_count (even_free_count),
+    .odd_free_count  (odd_free_count),
+    .even_min_free   (even_min_free),
+    .odd_min_free    (odd_min_free)
+  );
+
   // POOL
   logic        rd_valid;
   logic [6:0]  rd_block;
