diff -ruN a/design.json b2/design.json
--- a/design.json	2026-12-26 03:15:13.740788931 +0000
+++ b2/design.json	2026-12-26 04:49:07.470235082 +0000
@@ -14,6 +14,7 @@
     "rtl/agg_chan_state.sv",
     "rtl/agg_lane.sv",
     "rtl/agg_blocks.sv",
+    "rtl/agg_min_free.sv",
     "rtl/agg_pool.sv",
     "rtl/agg_drain.sv",
     "rtl/salida_agg.sv"
diff -ruN a/rtl/agg_min_free.sv b2/rtl/agg_min_free.sv
--- a/rtl/agg_min_free.sv	1970-01-01 00:00:00.000000000 +0000
+++ b2/rtl/agg_min_free.sv	2026-12-26 04:49:07.468616908 +0000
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
diff -ruN a/rtl/agg_regs.sv b2/rtl/agg_regs.sv
--- a/rtl/agg_regs.sv	2026-12-26 03:15:13.739760172 +0000
+++ b2/rtl/agg_regs.sv	2026-12-26 04:49:07.469455801 +0000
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
diff -ruN a/rtl/agg_sram.sv b2/rtl/agg_sram.sv
--- a/rtl/agg_sram.sv	2026-12-26 03:15:13.739812750 +0000
+++ b2/rtl/agg_sram.sv	2026-12-26 04:49:07.469217414 +0000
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
diff -ruN a/rtl/salida_agg.sv b2/rtl/salida_agg.sv
--- a/rtl/salida_agg.sv	2026-12-26 03:15:13.740043954 +0000
+++ b2/rtl/salida_agg.sv	2026-12-26 04:49:07.469263430 +0000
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
diff -ruN a/tb/salida_agg_tb.sv b2/tb/salida_agg_tb.sv
--- a/tb/salida_agg_tb.sv	2026-12-26 03:15:13.740329810 +0000
+++ b2/tb/salida_agg_tb.sv	2026-12-26 04:49:07.469882812 +0000
@@ -14,7 +14,7 @@
   localparam int BURST_CYCLES = 38 * ROTATION_CYCLES;       // one block of 38 escapes per channel at full rate
   localparam int STALL_CYCLES = 150;                        // 2 us of clk_core
   localparam int MAX_ERRORS = 20;
-  localparam bit [31:0] ID_VALUE = 32'h0038_0200;
+  localparam bit [31:0] ID_VALUE = 32'h0038_0201;
   localparam bit [31:0] FREE_ALL = 32'h0040_0040;
   localparam bit [7:0] ALL_GROUPS = 8'((1 << GROUPS) - 1);
   // Arrays of queues are sized for the 6-bit channel field. With an index that can run past the end, Verilator
@@ -29,6 +29,7 @@
   localparam bit [11:0] DROP_WORDS = 12'h010;
   localparam bit [11:0] BLOCKS_SENT = 12'h014;
   localparam bit [11:0] FREE_BLOCKS = 12'h018;
+  localparam bit [11:0] MIN_FREE = 12'h01C;
   localparam bit [11:0] WEIGHT0 = 12'h020;
   localparam bit [11:0] TIME_LO = 12'h030;
   localparam bit [11:0] TIME_HI = 12'h034;
@@ -233,6 +234,9 @@
     if (rst_n !== 1'b1) begin
       rst_low_edges++;
       rst_high_edges = 0;
+      if (rst_low_edges == 2) begin
+        pool_reset(cycle);
+      end
     end else begin
       rst_high_edges++;
       if (rst_low_edges >= 2) begin
@@ -608,6 +612,7 @@
 
   function automatic void take_word(word_t word, bit [1:0] status);
     expect_word(word, status);
+    pool_word(word, status);
     if (status != CERTAIN || word.group >= GROUPS) begin
       return;
     end
@@ -637,6 +642,7 @@
   int       order [$];           // channel of every block, for the drain-order check
   int       samples_received = 0;
   int       last_beat_cycles [$];
+  int       backpressure_cycle = -1000;     // last cycle with TVALID high and TREADY low
 
   // TREADY is held low in these windows of cycles, whatever tready_percent says.
   int stall_from [$];
@@ -690,6 +696,9 @@
       end
     end
     previous_stalled = sampled_tvalid && !sampled_tready;
+    if (previous_stalled) begin
+      backpressure_cycle = cycle;
+    end
     previous_tdata = sampled_tdata;
     previous_tlast = sampled_tlast;
     if (predict_closes && sampled_tready && !sampled_tvalid) begin
@@ -708,10 +717,12 @@
       $display("DUMP BEAT %0d %0d %016h", cycle, sampled_tlast, sampled_tdata);
     end
     if (beats.size() == 1) begin
+      pool_header(int'(sampled_tdata[48]));
       headers_accepted++;
       header_arrived(int'(sampled_tdata[48]));
     end
     if (sampled_tlast) begin
+      pool_return(pool_header_lane);
       blocks_completed++;
       last_beat_cycles.push_back(cycle);
       if (beats.size() != BLOCK_BEATS) begin
@@ -783,6 +794,302 @@
     end
   endfunction
 
+  // POOL MODEL
+  // The bench counts each lane's free blocks from the words it launches and the beats it takes, and does not look
+  // at FREE_BLOCKS for it. counts[t] is a lane's count after the clk_core edge that starts bench cycle t.
+  // * A block is taken at the edge that ends stage L2 of its opening sample: the word's launch, 4 cycles to the
+  //   clk_smp edge, 1 to the copy, the sample's slot and L0 to L2, so edge launch + 8 + slot.
+  // * Word 15's read goes out at an edge, its data come after the falling edge, pass the register beside the macro
+  //   and the output FIFO, and are accepted at the fourth edge at the earliest. With the stream flowing the count
+  //   therefore rises at the edge that starts the cycle before the one in which the bench sees the last beat
+  //   accepted.
+  // * The output FIFO holds only the beats in flight, so that timing is back a few cycles after TREADY returns.
+  //   Where TREADY was low with TVALID high shortly before the last beat, the read may have gone out at any time
+  //   after the header left, and the return is known only within that window.
+  localparam int NEVER = 32'h7FFF_FFFF;
+  localparam int TAKE_DELAY = 8;
+  localparam int BACKPRESSURE_SPAN = 8;
+
+  int     pool_base = 0;                    // edge from which both lanes hold all their blocks
+  int     pool_doubt = 0;                   // first cycle that the model may have wrong
+  int     pool_takes [2][$];
+  int     pool_first_back [2][$];           // earliest and latest edge of each return
+  int     pool_last_back [2][$];
+  bit     pool_open [CHANNELS] = '{default: 0};
+  coder_t pool_coder [CHANNELS];
+  int     pool_header_cycle = 0;
+  int     pool_header_lane = 0;
+  int     last_k_change = -1000;
+  int     last_open_launch = -1000;
+  int     min_free_load = 0;                // data phase end of the last MIN_FREE write, or the reset entry
+
+  function automatic void pool_doubt_from(int from);
+    if (from < pool_doubt) begin
+      pool_doubt = from;
+    end
+  endfunction
+
+  function automatic void pool_sample(int chan, int sample, int launch, int slot);
+    coder_t coder;
+    int lane;
+    lane = chan % 2;
+    if (!pool_open[chan]) begin
+      pool_open[chan] = 1'b1;
+      pool_coder[chan] = coder_open(ctrl_kmode, ctrl_kinit);
+      pool_takes[lane].push_back(launch + TAKE_DELAY + slot);
+      last_open_launch = launch;
+      // K settings written after the launch may or may not be copied at the open.
+      if (last_k_change > launch) begin
+        pool_doubt_from(launch);
+      end
+      // With every block in use the lane may drop the sample instead.
+      if (pool_takes[lane].size() - pool_last_back[lane].size() > LANE_BLOCKS) begin
+        pool_doubt_from(launch);
+      end
+    end
+    coder = pool_coder[chan];
+    if (coder_add(coder, sample)) begin
+      pool_open[chan] = 1'b0;
+    end
+    pool_coder[chan] = coder;
+  endfunction
+
+  function automatic void pool_word(word_t word, bit [1:0] status);
+    if (word.group >= GROUPS || word.valid == 0) begin
+      return;
+    end
+    if (status != CERTAIN) begin
+      pool_doubt_from(word.cycle);
+      return;
+    end
+    for (int i = 0; i < 8; i++) begin
+      if (word.valid[i]) begin
+        pool_sample(8 * word.group + i, int'($signed(word.samples[16 * i +: 16])), word.cycle, i / 2);
+      end
+    end
+  endfunction
+
+  function automatic void pool_k_changed();
+    if (last_open_launch >= cycle - 12) begin
+      pool_doubt_from(last_open_launch);
+    end
+    last_k_change = cycle;
+  endfunction
+
+  // A flush closes every open block.
+  function automatic void pool_flush();
+    for (int chan = 0; chan < CHANNELS; chan++) begin
+      pool_open[chan] = 1'b0;
+    end
+  endfunction
+
+  function automatic void pool_header(int lane);
+    pool_header_cycle = cycle;
+    pool_header_lane = lane;
+  endfunction
+
+  function automatic void pool_return(int lane);
+    int last;
+    last = cycle - 1;
+    pool_last_back[lane].push_back(last);
+    pool_first_back[lane].push_back(cycle - backpressure_cycle <= BACKPRESSURE_SPAN ? pool_header_cycle + 1 : last);
+  endfunction
+
+  function automatic void pool_clear(int base);
+    for (int lane = 0; lane < 2; lane++) begin
+      pool_takes[lane].delete();
+      pool_first_back[lane].delete();
+      pool_last_back[lane].delete();
+    end
+    pool_flush();
+    pool_base = base;
+    pool_doubt = NEVER;
+  endfunction
+
+  // The core enters reset at this edge, and every block is free from it on. A block on the stream may have come
+  // back before.
+  function automatic void pool_reset(int entry);
+    if (beats.size() > 0) begin
+      pool_last_back[pool_header_lane].push_back(entry);
+      pool_first_back[pool_header_lane].push_back(pool_header_cycle + 1);
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int i = pool_takes[lane].size() - 1; i >= 0; i--) begin
+        if (pool_takes[lane][i] >= entry) begin
+          pool_takes[lane].delete(i);
+        end
+      end
+    end
+    pool_check_reads();
+    pool_clear(entry);
+    min_free_load = entry;
+  endfunction
+
+  // Called once every block is back, after MIN_FREE was loaded.
+  function automatic void pool_restart();
+    pool_check_reads();
+    pool_clear(cycle);
+  endfunction
+
+  // POOL READS
+  // FREE_BLOCKS shows counts[A + 1] and MIN_FREE the lowest of counts[L] to counts[A], where A is the edge that ends
+  // the read's address phase. A MIN_FREE write whose data phase ends at edge W loads counts[W] at edge W + 1 and
+  // counts[W + 1] at edge W + 2, so L is W + 1, or W for the read right behind the write. Reads are compared once
+  // every return before them is known, at the end of a test or at a reset.
+  typedef struct {
+    bit [11:0] addr;
+    int        address_end;
+    int        load;
+    bit [31:0] data;
+    bit        exact;
+    string     label;
+  } pool_read_t;
+
+  pool_read_t pool_reads [$];
+  bit         pool_exact = 0;               // reads noted now must be known exactly
+  string      pool_label = "";
+  int         pool_checked = 0;
+  int         pool_bounded = 0;
+  int         pool_doubtful = 0;
+  int         min_free_falls = 0;           // loads at whose edges a count fell
+  int         min_free_rises = 0;           // loads whose second edge met a return
+  int         pool_low [2][$];              // counts with every return as late as it can be
+  int         pool_high [2][$];             // and as early
+
+  function automatic void pool_note_read(bit [11:0] addr, int address_end, bit [31:0] data);
+    pool_read_t read;
+    read.addr = addr;
+    read.address_end = address_end;
+    read.load = min_free_load < address_end ? min_free_load + 1 : min_free_load;
+    read.data = data;
+    read.exact = pool_exact;
+    read.label = pool_label;
+    pool_reads.push_back(read);
+  endfunction
+
+  function automatic void pool_counts(int last);
+    int size;
+    int index;
+    int low;
+    int high;
+    size = last - pool_base + 1;
+    for (int lane = 0; lane < 2; lane++) begin
+      pool_low[lane].delete();
+      pool_high[lane].delete();
+      for (int i = 0; i < size; i++) begin
+        pool_low[lane].push_back(0);
+        pool_high[lane].push_back(0);
+      end
+      for (int i = 0; i < pool_takes[lane].size(); i++) begin
+        index = pool_takes[lane][i] - pool_base;
+        if (index >= 0 && index < size) begin
+          pool_low[lane][index] = pool_low[lane][index] - 1;
+          pool_high[lane][index] = pool_high[lane][index] - 1;
+        end
+      end
+      for (int i = 0; i < pool_last_back[lane].size(); i++) begin
+        index = pool_last_back[lane][i] - pool_base;
+        if (index >= 0 && index < size) begin
+          pool_low[lane][index] = pool_low[lane][index] + 1;
+        end
+        index = pool_first_back[lane][i] - pool_base;
+        index = index < 0 ? 0 : index;
+        if (index < size) begin
+          pool_high[lane][index] = pool_high[lane][index] + 1;
+        end
+      end
+      low = LANE_BLOCKS;
+      high = LANE_BLOCKS;
+      for (int i = 0; i < size; i++) begin
+        low = low + pool_low[lane][i];
+        high = high + pool_high[lane][i];
+        pool_low[lane][i] = low;
+        pool_high[lane][i] = high;
+      end
+    end
+  endfunction
+
+  function automatic void pool_check_reads();
+    int last;
+    last = pool_base;
+    foreach (pool_reads[i]) begin
+      if (pool_reads[i].address_end + 2 > last) begin
+        last = pool_reads[i].address_end + 2;
+      end
+    end
+    pool_counts(last);
+    foreach (pool_reads[i]) begin
+      pool_check_read(pool_reads[i]);
+    end
+    pool_reads.delete();
+  endfunction
+
+  function automatic void pool_check_read(pool_read_t read);
+    int low [2];
+    int high [2];
+    int first;
+    int last;
+    int field;
+    bit fell;
+    bit rose;
+    string name;
+    name = read.addr == MIN_FREE ? "MIN_FREE" : "FREE_BLOCKS";
+    if (read.address_end + 1 >= pool_doubt || read.address_end < pool_base) begin
+      pool_doubtful++;
+      if (read.exact) begin
+        fail($sformatf("%s read at cycle %0d: the pool model is in doubt from cycle %0d", name, read.address_end,
+                       pool_doubt));
+      end
+      return;
+    end
+    if ((read.data & 32'hFF80_FF80) != 0) begin
+      fail($sformatf("%s %08h has reserved bits set", name, read.data));
+    end
+    first = read.load < pool_base ? 0 : read.load - pool_base;
+    last = read.address_end - pool_base;
+    fell = 1'b0;
+    rose = 1'b0;
+    for (int lane = 0; lane < 2; lane++) begin
+      if (read.addr == FREE_BLOCKS) begin
+        low[lane] = pool_low[lane][last + 1];
+        high[lane] = pool_high[lane][last + 1];
+      end else begin
+        low[lane] = LANE_BLOCKS;
+        high[lane] = LANE_BLOCKS;
+        for (int i = first; i <= last; i++) begin
+          low[lane] = pool_low[lane][i] < low[lane] ? pool_low[lane][i] : low[lane];
+          high[lane] = pool_high[lane][i] < high[lane] ? pool_high[lane][i] : high[lane];
+        end
+        // The read right behind a load at whose edges the count changes
+        if (read.load == read.address_end) begin
+          fell = fell || pool_low[lane][first + 1] < pool_low[lane][first]
+                 || pool_low[lane][first + 2] < pool_low[lane][first + 1];
+          rose = rose || pool_low[lane][first + 1] > pool_low[lane][first];
+        end
+      end
+      field = int'(read.data[16 * lane +: 7]);
+      if (field < low[lane] || field > high[lane]) begin
+        fail($sformatf("%s read at cycle %0d: lane %0d shows %0d, the pool model %0d%s", name, read.address_end, lane,
+                       field, low[lane], high[lane] == low[lane] ? "" : $sformatf(" to %0d", high[lane])));
+      end
+    end
+    min_free_falls = min_free_falls + int'(fell);
+    min_free_rises = min_free_rises + int'(rose);
+    if (low[0] == high[0] && low[1] == high[1]) begin
+      pool_checked++;
+    end else begin
+      pool_bounded++;
+      if (read.exact) begin
+        fail($sformatf("%s read at cycle %0d: the pool model gives %0d to %0d and %0d to %0d, not one count", name,
+                       read.address_end, low[0], high[0], low[1], high[1]));
+      end
+    end
+    if (read.label != "") begin
+      $display("bench: %s: MIN_FREE %0d and %0d, the pool model %0d and %0d since cycle %0d", read.label,
+               read.data[6:0], read.data[22:16], low[0], low[1], read.load);
+    end
+  endfunction
+
   // BLOCK CHECK
   typedef struct packed {
     int       cycle;
@@ -970,6 +1277,7 @@
     int          response;
     int          edges;
     bit          error_seen;
+    int          address_end;        // cycle whose edge ended the address phase
   } transfer_t;
 
   transfer_t requests [$];
@@ -1081,6 +1389,10 @@
         end
         read_data[data_phase.id] = sampled_hrdata;
         read_response[data_phase.id] = sampled_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
+        if (!data_phase.write && !sampled_hresp && data_phase.response == RESPONSE_OKAY && core_running_domain()
+            && (data_phase.addr == MIN_FREE || data_phase.addr == FREE_BLOCKS)) begin
+          pool_note_read(data_phase.addr, data_phase.address_end, sampled_hrdata);
+        end
         if (data_phase.write && !sampled_hresp && data_phase.response != RESPONSE_EITHER) begin
           register_written(data_phase.addr, data_phase.wdata);
         end
@@ -1096,6 +1408,7 @@
         data_phase.edges = 0;
         data_phase.error_seen = 1'b0;
         data_phase.response = response_due(address_phase);
+        data_phase.address_end = cycle;
         data_valid = 1'b1;
       end else if (address_valid) begin
         completed_id = address_phase.id;
@@ -1146,6 +1459,7 @@
     transfer.response = RESPONSE_EITHER;
     transfer.edges = 0;
     transfer.error_seen = 1'b0;
+    transfer.address_end = 0;
     requests.push_back(transfer);
     next_id++;
     return transfer.id;
@@ -1201,6 +1515,7 @@
           change.kmode = reg_ctrl[4];
           change.kinit = reg_ctrl[11:8];
           k_history.push_back(change);
+          pool_k_changed();
         end
         ctrl_kmode = reg_ctrl[4];
         ctrl_kinit = reg_ctrl[11:8];
@@ -1209,6 +1524,7 @@
         if (data[0] && !reg_ctrl[0] && !flush_running) begin
           flush_running = 1'b1;
           shadow_restart();
+          pool_flush();
           for (int chan = 0; chan < CHANNELS; chan++) begin
             flush_credit[chan]++;
           end
@@ -1224,6 +1540,9 @@
       BLOCKS_SENT: begin
         blocks_completed = 0;
       end
+      MIN_FREE: begin
+        min_free_load = cycle;
+      end
       WEIGHT0, WEIGHT0 + 12'h4, WEIGHT0 + 12'h8, WEIGHT0 + 12'hC: begin
         reg_weight[(addr - WEIGHT0) / 4] = data & weight_mask((addr - WEIGHT0) / 4);
         for (int i = 0; i < 16; i++) begin
@@ -1490,11 +1809,51 @@
     expect32(DROP_SAMPLES, 32'(dropped_seen - dropped_cleared));
     check_drop_words();
     expect32(BLOCKS_SENT, 32'(blocks_completed));
+    min_free_at_end();
     if (blocks_checked == 0) begin
       fail("no block was checked");
     end
   endtask
 
+  // MIN_FREE
+  // Every read is compared with the pool model later. These reads must find the model certain of the count.
+  task automatic read_min_free(output bit [31:0] data, input string label = "");
+    pool_exact = 1'b1;
+    pool_label = label;
+    read32(MIN_FREE, data);
+    pool_exact = 1'b0;
+    pool_label = "";
+  endtask
+
+  // Loads MIN_FREE and reads it right behind the write.
+  task automatic load_min_free(output bit [31:0] data);
+    int id;
+    pool_exact = 1'b1;
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'd2, random32(), '0, '0, 0));
+    id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0);
+    ahb_wait(id);
+    data = read_data[id];
+    pool_exact = 1'b0;
+  endtask
+
+  // Every block is back, so MIN_FREE holds the test's low and a load gives 64 in each lane. The model starts again
+  // from there.
+  int min_free_falls_needed = 0;
+  int min_free_rises_needed = 0;
+
+  task automatic min_free_at_end();
+    int id;
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0));
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'd2, random32(), '0, '0, 0));
+    id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0);
+    ahb_wait(id);
+    pool_restart();
+    if (min_free_falls < min_free_falls_needed || min_free_rises < min_free_rises_needed) begin
+      fail($sformatf("MIN_FREE loads met %0d falling and %0d rising counts, %0d and %0d needed", min_free_falls,
+                     min_free_rises, min_free_falls_needed, min_free_rises_needed));
+    end
+  endtask
+
   // DROP_WORDS must hold every group 7 word taken while running, and may hold those sent while ENABLE changed.
   task automatic check_drop_words();
     bit [31:0] data;
@@ -1558,17 +1917,63 @@
     escape_setup();
     wait_cycles(2 * BURST_CYCLES + 100);
     measure(3);
+    min_free_race();
     finish_test();
   endtask
 
+  // LOADS AGAINST TAKES AND RETURNS
+  // In the rotation after a lockstep close every channel reopens, so each lane takes a block in every cycle for 28
+  // cycles. MIN_FREE is loaded five times across that window, each load with a read right behind it, back to back
+  // and from a different offset in each burst, so that falling counts meet both edges of most loads. Reads after
+  // the last load follow the low down to the end of the takes. While the burst drains, loads with a read right
+  // behind and one more read sweep across the returns, one block every 17 cycles, so that some returns fall on the
+  // second edge of a load. There the field must take the higher count.
+  localparam int RACE_BURSTS = 3;
+
+  task automatic min_free_race();
+    int first_close;
+    int id;
+    for (int burst = 0; burst < RACE_BURSTS; burst++) begin
+      wait_burst(first_close);
+      while (cycle < first_close + ROTATION_CYCLES + 3 * burst) begin
+        next_cycle();
+      end
+      pool_exact = 1'b1;
+      for (int i = 0; i < 5; i++) begin
+        void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'd2, random32(), '0, '0, 0));
+        void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0));
+      end
+      for (int i = 0; i < 4; i++) begin
+        id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0);
+      end
+      ahb_wait(id);
+      for (int i = 0; i < 17; i++) begin
+        void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'd2, random32(), '0, '0, 0));
+        void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0));
+        id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, '0, '0, 0);
+      end
+      ahb_wait(id);
+      pool_exact = 1'b0;
+    end
+    min_free_falls_needed = 10;
+    min_free_rises_needed = 2;
+  endtask
+
   task automatic test_stall();
     int first_close;
+    int stall_start;
+    bit [31:0] data;
     escape_setup();
     wait_cycles(BURST_CYCLES + 200);
     wait_burst(first_close);
     wait_cycles(900 - (cycle - first_close));
     tready_percent = 0;
-    wait_cycles(STALL_CYCLES);
+    stall_start = cycle;
+    wait_cycles(STALL_CYCLES / 2);
+    read_min_free(data, "TREADY low for 2 us");
+    while (cycle < stall_start + STALL_CYCLES) begin
+      next_cycle();
+    end
     tready_percent = 100;
     $display("bench: TREADY low from cycle %0d to %0d, %0d cycles after the burst's first close", cycle - STALL_CYCLES,
              cycle, cycle - first_close);
@@ -1591,6 +1996,9 @@
     int release_cycle;
     int first_beats;
     int short_windows;
+    int stall_end;
+    bit [31:0] loaded;
+    bit [31:0] low;
     traffic = TRAFFIC_IDLE;
     wait_drained();
     write_weights(1'b0);
@@ -1601,13 +2009,25 @@
     traffic = TRAFFIC_SCRIPT;
     wait_drained();
 
-    // Three or more closes with TREADY low
+    // Three or more closes with TREADY low. MIN_FREE is loaded first, and each reopen must lower the odd lane's low.
     tready_percent = 0;
     closes = close_cycles.size();
-    wait_cycles(4 * LONE_PERIOD - 60);
+    stall_end = cycle + 4 * LONE_PERIOD - 60;
+    load_min_free(loaded);
+    while (cycle < stall_end - LONE_PERIOD / 2 - 20) begin
+      wait_cycles(LONE_PERIOD / 2);
+      read_min_free(low);
+    end
+    read_min_free(low, "channel 37 alone with TREADY low");
+    while (cycle < stall_end) begin
+      next_cycle();
+    end
     if (close_cycles.size() - closes < 3) begin
       fail($sformatf("%0d closes of channel %0d while TREADY was low", close_cycles.size() - closes, LONE_CHANNEL));
     end
+    if (int'(loaded[22:16]) - int'(low[22:16]) < 3) begin
+      fail($sformatf("the odd lane's MIN_FREE fell from %0d to %0d over three closes", loaded[22:16], low[22:16]));
+    end
     tready_percent = 100;
     wait_cycles(4 * BLOCK_BEATS + 40);
     if (queued_blocks(cycle - 28) != 0) begin
@@ -2341,13 +2761,13 @@
     end
     id = -1;
     if (access_edge == 1 && fab_edge) begin
-      id = ahb_push(1'b1, WEIGHT0, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0);
+      id = first_access();
     end
     next_cycle();
     rst_n = 1'b1;
     $display("bench: rst_n released after %0d cycles in phase %0d, access in clk_fab cycle %0d", length, phase, access_edge);
     if (access_edge == 1 && id < 0) begin
-      id = ahb_push(1'b1, WEIGHT0, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0);
+      id = first_access();
     end
     fab_count = 0;
     while (id < 0) begin
@@ -2356,7 +2776,7 @@
         fab_count++;
       end
       if (fab_count == access_edge - 1) begin
-        id = ahb_push(1'b1, WEIGHT0, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0);
+        id = first_access();
       end
     end
     ahb_wait(id);
@@ -2365,9 +2785,27 @@
                      read_response[id] == RESPONSE_ERROR ? "ERROR" : "OKAY"));
     end
     expect32(WEIGHT0, access_edge <= 2 ? 32'h0 : 32'hFFFF_FFFF);
+    expect32(MIN_FREE, FREE_ALL);
     write32(WEIGHT0, 32'h0);
   endtask
 
+  // The access after a release of rst_n: a write of WEIGHT0 with a MIN_FREE read right behind it. MIN_FREE must read
+  // 64 in each lane whatever its low was before the reset.
+  function automatic int first_access();
+    int id;
+    id = ahb_push(1'b1, WEIGHT0, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0);
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0));
+    return id;
+  endfunction
+
+  // MIN_FREE before a reset, which must be below 64 in each lane for the check after it to show anything.
+  task automatic low_before_reset(output bit [31:0] data);
+    read32(MIN_FREE, data);
+    if (data[6:0] >= 7'(LANE_BLOCKS) || data[22:16] >= 7'(LANE_BLOCKS)) begin
+      fail($sformatf("MIN_FREE %08h before a reset, but blocks are in use", data));
+    end
+  endtask
+
   task automatic ts_reset_pulse();
     ts_reset_request = 1'b1;
     wait (!ts_reset_request);
@@ -2388,6 +2826,8 @@
 
   task automatic test_resets();
     int access_edge;
+    bit [31:0] earlier;
+    bit [31:0] later;
     start_traffic(8'h03);
     set_channels(STYLE_ESCAPE, 0);
     write_ctrl(1'b1, 1'b1, 4'd0);
@@ -2397,16 +2837,31 @@
       case (round % 5)
         0, 1: begin
           // rst_n alone, at its minimum and longer, released in each clk_smp phase
+          low_before_reset(earlier);
           wait_phase(round % 4);
           reset_pulse(round % 2 == 0 ? 8 : 8 + 4 * random_range(1, 6), access_edge, 1'b1, round == 6);
-          write_ctrl(1'b1, 1'b1, 4'd0);
+          // Before a ts_rst_n round the words wait for RUNNING, so that the pool model knows every sample taken.
+          if (round % 5 == 1) begin
+            traffic = TRAFFIC_IDLE;
+            write_ctrl(1'b1, 1'b1, 4'd0);
+            start_traffic(8'h03);
+          end else begin
+            write_ctrl(1'b1, 1'b1, 4'd0);
+          end
         end
         2: begin
-          // ts_rst_n alone at its minimum of two clk_ts periods
+          // ts_rst_n alone at its minimum of two clk_ts periods. MIN_FREE keeps its low, read in the first clk_fab
+          // cycle after the release.
+          low_before_reset(earlier);
           ts_reset_pulse();
+          read_min_free(later, "after ts_rst_n");
+          if (later[6:0] > earlier[6:0] || later[22:16] > earlier[22:16]) begin
+            fail($sformatf("MIN_FREE %08h after ts_rst_n, %08h before it", later, earlier));
+          end
         end
         default: begin
           // Both together
+          low_before_reset(earlier);
           wait_phase(round % 4);
           ts_reset_request = 1'b1;
           reset_pulse(20, access_edge, 1'b0, 1'b0);
@@ -2420,12 +2875,15 @@
 
   // rst_n falls at a different point of a clk_core cycle in each round, while a block is on the stream.
   task automatic test_axi_reset();
+    bit [31:0] data;
+    int id;
     start_traffic(8'h03);
     set_channels(STYLE_ESCAPE, 0);
     write_ctrl(1'b1, 1'b1, 4'd0);
     tready_percent = 80;
     for (int round = 0; round < 8; round++) begin
       wait_cycles(random_range(100, 300));
+      low_before_reset(data);
       while (!(beats.size() > 1 && beats.size() < 15)) begin
         next_cycle();
       end
@@ -2434,7 +2892,17 @@
       rst_n = 1'b0;
       wait_cycles(random_range(8, 20));
       rst_n = 1'b1;
+
+      // MIN_FREE reads from the first clk_fab cycle on. Those in the first two cycles get ERROR, and the others
+      // must read 64 in each lane.
+      for (int i = 0; i < 4; i++) begin
+        id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0);
+      end
       wait_cycles(8);
+      ahb_wait(id);
+      if (read_response[id] != RESPONSE_OKAY) begin
+        fail("no MIN_FREE read served after rst_n");
+      end
       write_ctrl(1'b1, 1'b1, 4'd0);
     end
     tready_percent = 100;
@@ -2462,7 +2930,7 @@
     end
     void'(ahb_push(1'b1, TIME_HI, NONSEQ, 1'b0, 3'd2, '0, 32'h0, '1, 0));
     void'(ahb_push(1'b1, ID, NONSEQ, 1'b0, 3'd2, '0, ID_VALUE, '1, 0));
-    id = ahb_push(1'b1, 12'h01C, NONSEQ, 1'b0, 3'd2, '0, 32'h0, '1, 0);
+    id = ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0);
     ahb_wait(id);
 
     // Writes and reads back to back, reserved bits, read-only registers
@@ -2475,10 +2943,12 @@
     void'(ahb_push(1'b1, CTRL, NONSEQ, 1'b0, 3'd2, '0, 32'h0000_0E00, '1, 0));
     void'(ahb_push(1'b1, STATUS, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0));
     void'(ahb_push(1'b1, FREE_BLOCKS, NONSEQ, 1'b1, 3'd2, 32'h0, '0, '0, 0));
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'd2, 32'h0, '0, '0, 0));
     void'(ahb_push(1'b1, ID, NONSEQ, 1'b1, 3'd2, 32'h0, '0, '0, 0));
     void'(ahb_push(1'b1, TIME_HI, NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, '0, '0, 0));
     void'(ahb_push(1'b1, STATUS, NONSEQ, 1'b0, 3'd2, '0, 32'h0, '1, 0));
     void'(ahb_push(1'b1, FREE_BLOCKS, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0));
+    void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b0, 3'd2, '0, FREE_ALL, '1, 0));
     void'(ahb_push(1'b1, ID, NONSEQ, 1'b0, 3'd2, '0, ID_VALUE, '1, 0));
     void'(ahb_push(1'b1, TIME_HI, NONSEQ, 1'b0, 3'd2, '0, 32'h0, '1, 0));
     id = ahb_push(1'b1, FLUSH, NONSEQ, 1'b0, 3'd2, '0, 32'h0, '1, 0);
@@ -2521,10 +2991,11 @@
     end
     expect32(TIME_HI, 32'h0);
 
-    // Traffic for BLOCKS_SENT, which any write clears
+    // Traffic for BLOCKS_SENT, which any write clears, and MIN_FREE. ENABLE is set before the words start, so that
+    // the pool model knows every sample that the core takes.
     set_channels(STYLE_ESCAPE, 0);
-    start_traffic(8'h01);
     write_ctrl(1'b1, 1'b1, 4'd0);
+    start_traffic(8'h01);
     wait_cycles(700);
     traffic = TRAFFIC_IDLE;
     wait_cycles(200);
@@ -2536,6 +3007,20 @@
     expect32(BLOCKS_SENT, 32'h0);
     expect32(DROP_WORDS, 32'h0);
 
+    // The blocks queued at the closes are back, so MIN_FREE is below the present counts. A transfer of another size
+    // must not load it, and a 32-bit write must.
+    read_min_free(data);
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        void'(ahb_push(1'b1, MIN_FREE, NONSEQ, 1'b1, 3'(size), 32'h0000_0000, '0, '0, 0));
+      end
+    end
+    read_min_free(value);
+    load_min_free(value);
+    if (value == data) begin
+      fail($sformatf("MIN_FREE %08h equals the present counts, so the size check shows nothing", data));
+    end
+
     // AHB traffic across rst_n
     check_reads_across_reset();
     write_ctrl(1'b1, 1'b1, 4'd0);
@@ -2792,6 +3277,13 @@
       fail($sformatf("%0d and %0d blocks in use, more than the model's peak", LANE_BLOCKS - least_free[0],
                      LANE_BLOCKS - least_free[1]));
     end
+
+    // MIN_FREE has held the low of every clk_core edge since reset.
+    read_min_free(data, "worst pattern");
+    if (LANE_BLOCKS - int'(data[6:0]) > pool_case.peak_even
+        || LANE_BLOCKS - int'(data[22:16]) > pool_case.peak_odd) begin
+      fail($sformatf("MIN_FREE %08h: more blocks in use than the model's peak", data));
+    end
     finish_test();
   endtask
 
@@ -2909,6 +3401,9 @@
   function automatic void end_run();
     $display("bench: %0d pairs of blocks in a row from one lane checked against the other lane's queue",
              same_lane_pairs);
+    $display("bench: %0d MIN_FREE and FREE_BLOCKS reads equal to the pool model, %0d within its bounds, %0d in doubt",
+             pool_checked, pool_bounded, pool_doubtful);
+    $display("bench: %0d MIN_FREE loads met a falling count and %0d a rising one", min_free_falls, min_free_rises);
     $display("bench: test %s, seed %0d, %0d cycles, %0d words, %0d samples taken, %0d blocks checked, %0d flushed, %0d samples received",
              test_name, seed, cycle, words_sent, samples_sent, blocks_checked, flush_blocks, samples_received);
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tb/sram_model.sv b2/tb/sram_model.sv
--- a/tb/sram_model.sv	1970-01-01 00:00:00.000000000 +0000
+++ b2/tb/sram_model.sv	2026-12-26 04:49:07.469837146 +0000
@@ -0,0 +1,70 @@
+// Simulation model of the pool SRAM that stops on a write and a read of one row.
+module sky130_sram_2kbyte_1rw1r_32x512_8 (
+  input  logic        clk0,
+  input  logic        csb0,
+  input  logic        web0,
+  input  logic [3:0]  wmask0,
+  input  logic [8:0]  addr0,
+  input  logic [31:0] din0,
+  output logic [31:0] dout0,
+  input  logic        clk1,
+  input  logic        csb1,
+  input  logic [8:0]  addr1,
+  output logic [31:0] dout1
+);
+
+  // The kit's model samples every input at the rising edge, writes at the
+  // falling edge and gives read data 3 ns after the falling edge. It only
+  // prints a warning when both ports address one row at one edge; the
+  // interface specification rules that out, so here it is an error. The
+  // check is armed at the first edge at which neither port is selected,
+  // which the design reaches once reset has acted, so that the state before
+  // reset (all ones in gate simulation) is not judged.
+  logic [31:0] memory [512];
+  logic        write_q;
+  logic [3:0]  mask_q;
+  logic [8:0]  write_row_q;
+  logic [31:0] data_q;
+  logic        read_q;
+  logic [8:0]  read_row_q;
+  logic        armed = 1'b0;
+
+  // PORT 0
+  always @(posedge clk0) begin
+    write_q = !csb0 && !web0;
+    mask_q = wmask0;
+    write_row_q = addr0;
+    data_q = din0;
+    #1 dout0 = 'x;
+  end
+
+  always @(negedge clk0) begin
+    if (write_q) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (mask_q[lane]) begin
+          memory[write_row_q][8*lane +: 8] = data_q[8*lane +: 8];
+        end
+      end
+    end
+  end
+
+  // PORT 1
+  always @(posedge clk1) begin
+    read_q = !csb1;
+    read_row_q = addr1;
+    if (armed && !csb0 && !web0 && !csb1 && addr0 == addr1) begin
+      $error("%m: a write and a read of row %0d at one edge", addr1);
+    end
+    if (csb0 === 1'b1 && csb1 === 1'b1) begin
+      armed = 1'b1;
+    end
+    #1 dout1 = 'x;
+  end
+
+  always @(negedge clk1) begin
+    if (read_q) begin
+      dout1 <= #3 memory[read_row_q];
+    end
+  end
+
+endmodule
