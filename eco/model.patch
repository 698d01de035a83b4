diff -u a/model/aff_ref_model.sv b/model/aff_ref_model.sv
--- a/model/aff_ref_model.sv
+++ b/model/aff_ref_model.sv
@@ -16,6 +16,17 @@
   localparam real STATUS_SETTLE_NS = 150.0;
   localparam real COPY_SETTLE_NS = 50.0;
 
+  // Status snapshots
+  localparam real STATUS_WAIT_NS = 7.0 * PCLK_NS;
+  localparam real SNAPSHOT_PERIOD_NS = 6.0 * PCLK_NS;
+  localparam real SNAPSHOT_TRANSIT_NS = 3.0 * PCLK_NS;
+  localparam real SNAPSHOT_AGE_NS = 9.0 * PCLK_NS;
+  localparam real DROPPED_AGE_NS = 15.0 * PCLK_NS;
+  localparam int COUNT_HISTORY = 256;
+  localparam int COUNT_GRACE = 8;
+  localparam int WRITE_HISTORY = 8;
+  localparam real ROUNDING_NS = 0.001;
+
   // Register offsets
   localparam logic [11:0] CONFIG = 12'h000;
   localparam logic [11:0] WINDOW_REG = 12'h004;
@@ -25,6 +36,7 @@
   localparam logic [11:0] CORE_STATE = 12'h014;
   localparam logic [11:0] LINK_STATUS = 12'h020;
   localparam logic [11:0] LAST_TAG = 12'h030;
+  localparam logic [11:0] LINK_FLITS = 12'h040;
 
   // Flit outcomes
   localparam int IGNORED = 0;
@@ -43,6 +55,9 @@
   int last_position;
   int status_checked;
   int status_skipped;
+  int counts_checked;
+  int counts_skipped;
+  int counts_late;
 
   // Core state
   bit core_low;
@@ -62,6 +77,7 @@
   logic [3:0] duplicate_error;
   logic window_write_error;
   logic [31:0] last_tag [LINKS];
+  logic [31:0] flit_count [LINKS];
 
   // Credits and flits per link and micro-batch
   bit init_done [LINKS][BATCHES];
@@ -108,6 +124,21 @@
   int predict_mismatches;
   int predicted_pairs;
 
+  // Flit counts that a status snapshot may show, one entry per clk cycle
+  int count_cycle;
+  int count_fall_cycle;
+  logic [3:0] enable_before;
+  logic [31:0] count_before [LINKS];
+  logic [31:0] late_flits [LINKS];
+  logic [31:0] count_recent [LINKS][4];
+  real history_ns [COUNT_HISTORY];
+  bit history_open [COUNT_HISTORY];
+  logic [31:0] history_low [LINKS][COUNT_HISTORY];
+  logic [31:0] history_high [LINKS][COUNT_HISTORY];
+  bit history_zero [LINKS][COUNT_HISTORY];
+  real write_end_ns [WRITE_HISTORY];
+  int write_ends;
+
   // APB side
   logic [5:0] copy_window;
   logic [3:0] copy_link_enable;
@@ -116,7 +147,7 @@
   real core_changed_ns;
   real link_changed_ns [LINKS];
   bit apb_low;
-  real apb_rise_ns;
+  real presetn_rise_ns;
   bit setup_seen;
   real setup_ns;
   logic [11:0] pending_offset;
@@ -162,6 +193,7 @@
     window_write_error = 0;
     for (int l = 0; l < LINKS; l++) begin
       last_tag[l] = '0;
+      flit_count[l] = '0;
       for (int m = 0; m < BATCHES; m++) begin
         init_done[l][m] = 0;
         init_count[l][m] = 0;
@@ -212,6 +244,25 @@
     errors = 0;
     status_checked = 0;
     status_skipped = 0;
+    counts_checked = 0;
+    counts_skipped = 0;
+    counts_late = 0;
+    count_cycle = 0;
+    count_fall_cycle = -1000;
+    enable_before = '0;
+    for (int k = 0; k < COUNT_HISTORY; k++) begin
+      history_ns[k] = -1000.0;
+      history_open[k] = 1;
+    end
+    write_ends = 0;
+    for (int k = 0; k < WRITE_HISTORY; k++)
+      write_end_ns[k] = -1000.0;
+    for (int l = 0; l < LINKS; l++) begin
+      count_before[l] = '0;
+      late_flits[l] = '0;
+      for (int k = 0; k < 4; k++)
+        count_recent[l][k] = '0;
+    end
     predict_mismatches = 0;
     predicted_pairs = 0;
     exact = 0;
@@ -227,7 +278,7 @@
     error_changed_ns = 0.0;
     core_changed_ns = 0.0;
     apb_low = 1;
-    apb_rise_ns = -1000.0;
+    presetn_rise_ns = -1000.0;
     setup_seen = 0;
     setup_ns = 0.0;
     pending_offset = '0;
@@ -248,6 +299,12 @@
 
   // Core reset edges
   function automatic void core_reset_fall(input real now);
+    count_fall_cycle = count_cycle;
+    enable_before = link_enable | enable_unsure;
+    for (int l = 0; l < LINKS; l++) begin
+      count_before[l] = flit_count[l];
+      late_flits[l] = '0;
+    end
     core_low = 1;
     in_reset = 1;
     core_fall_ns = now;
@@ -326,6 +383,7 @@
       return DROPPED;
     end
     last_tag[l] = tag;
+    flit_count[l] = flit_count[l] + 1;
     link_changed_ns[l] = now;
     write_cycle[l][cycle % HISTORY] = cycle;
     write_bank[l][cycle % HISTORY] = bank_of(m, s);
@@ -663,7 +721,114 @@
   endfunction
 
   function automatic bit is_mapped(input logic [11:0] offset);
-    return offset <= CORE_STATE || (offset >= LINK_STATUS && offset < LAST_TAG + 16);
+    return offset <= CORE_STATE || (offset >= LINK_STATUS && offset < LINK_FLITS + 16);
+  endfunction
+
+  // Record after the flits of each clk cycle what a snapshot taken in that cycle may hold.
+  // The core counts a flit of cycle t at t+2, so a snapshot of cycle c holds the flits of
+  // cycles up to c-3. The reset takes up to COUNT_GRACE cycles to reach the counters after
+  // rst_n falls, so a snapshot of those cycles may still hold the count of before the fall,
+  // plus flits sampled since on links that were enabled, or 0.
+  function automatic void record_counts(input int cycle, input real now, input logic [3:0] valid, input bit armed);
+    int index;
+    bit grace;
+    count_cycle = cycle;
+    index = cycle % COUNT_HISTORY;
+    history_ns[index] = now;
+    history_open[index] = !armed;
+    grace = core_low && cycle > count_fall_cycle && cycle <= count_fall_cycle + COUNT_GRACE;
+    for (int l = 0; l < LINKS; l++) begin
+      count_recent[l][cycle % 4] = flit_count[l];
+      if (grace && valid[l] === 1'b1 && enable_before[l])
+        late_flits[l] = late_flits[l] + 1;
+      history_low[l][index] = count_recent[l][(cycle + 1) % 4];
+      history_high[l][index] = count_recent[l][(cycle + 1) % 4];
+      history_zero[l][index] = 0;
+      if (grace) begin
+        if (cycle - 3 > count_fall_cycle)
+          history_low[l][index] = count_before[l];
+        history_high[l][index] = count_before[l] + late_flits[l];
+        history_zero[l][index] = 1;
+      end
+    end
+  endfunction
+
+  // Note the end of a control write, applied, refused or cut by a core reset
+  function automatic void control_write_end(input real now);
+    write_end_ns[write_ends % WRITE_HISTORY] = now;
+    write_ends++;
+  endfunction
+
+  // A control write that ends while the next snapshot is on its way drops it. The bench does
+  // not know the snapshot phase, so it takes the next snapshot as taken exactly
+  // SNAPSHOT_PERIOD_NS after the given one. The APB block may end the write at the edge that
+  // samples pready high or at the edge before it, so both count.
+  function automatic bit next_dropped(input real taken);
+    real next;
+    next = taken + SNAPSHOT_PERIOD_NS;
+    for (int k = 0; k < WRITE_HISTORY; k++)
+      if (write_end_ns[k] >= next - ROUNDING_NS &&
+          write_end_ns[k] - PCLK_NS <= next + SNAPSHOT_TRANSIT_NS + ROUNDING_NS)
+        return 1;
+    return 0;
+  endfunction
+
+  // Check a LINK_FLITSN read against every snapshot that it can show. A synchronous APB block
+  // takes the data of a read at the latest at the edge before the master samples it, so the
+  // age of a snapshot is counted from that edge. Counts move by one a cycle at most, so every
+  // value between the two bounds of an entry was held.
+  function automatic void compare_count(input int l, input logic [31:0] got, input real now);
+    real read_ns;
+    real age;
+    bit found;
+    bit found_late;
+    bit open;
+    int entries;
+    real oldest;
+    logic [31:0] lowest;
+    logic [31:0] highest;
+    read_ns = now - PCLK_NS;
+    found = 0;
+    found_late = 0;
+    open = 0;
+    entries = 0;
+    oldest = read_ns;
+    lowest = '1;
+    highest = '0;
+    for (int k = 0; k < COUNT_HISTORY; k++) begin
+      age = read_ns - history_ns[k];
+      if (age < 0.0 || age > DROPPED_AGE_NS + ROUNDING_NS)
+        continue;
+      if (age > SNAPSHOT_AGE_NS + ROUNDING_NS && !next_dropped(history_ns[k]))
+        continue;
+      entries++;
+      if (history_ns[k] < oldest)
+        oldest = history_ns[k];
+      if (history_open[k])
+        open = 1;
+      if ((got >= history_low[l][k] && got <= history_high[l][k]) || (history_zero[l][k] && got == 0)) begin
+        if (age > SNAPSHOT_AGE_NS + ROUNDING_NS)
+          found_late = 1;
+        else
+          found = 1;
+      end
+      if (history_low[l][k] < lowest)
+        lowest = history_low[l][k];
+      if (history_high[l][k] > highest)
+        highest = history_high[l][k];
+    end
+    if (open || apb_low) begin
+      counts_skipped++;
+      return;
+    end
+    counts_checked++;
+    if (!found && found_late)
+      counts_late++;
+    if (entries == 0)
+      fail($sformatf("read LINK_FLITS%0d: no snapshot recorded", l));
+    else if (!found && !found_late)
+      fail($sformatf("read LINK_FLITS%0d: %0d, the snapshots of the last %0.1f ns held %0d to %0d", l, got,
+                     read_ns - oldest, lowest, highest));
   endfunction
 
   function automatic void apb_reset_fall(input real now);
@@ -682,9 +847,12 @@
     touch_all(now);
   endfunction
 
+  function automatic void presetn_rise(input real now);
+    presetn_rise_ns = now;
+  endfunction
+
   function automatic void apb_reset_rise(input real now);
     apb_low = 0;
-    apb_rise_ns = now;
     copy_changed_ns = now;
     touch_all(now);
   endfunction
@@ -767,7 +935,8 @@
 
     // Reads
     if (!write) begin
-      if (waits != 0 && now - apb_rise_ns > 60.0)
+      // A read leaves its last wait state one pclk period before it ends
+      if (waits != 0 && now - PCLK_NS - presetn_rise_ns > STATUS_WAIT_NS + ROUNDING_NS)
         fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
       if (offset == CREDIT_INIT)
         return;
@@ -799,6 +968,8 @@
           l = int'(offset[3:2]);
           compare_status($sformatf("LAST_TAG%0d", l), rdata, last_tag[l], '1, link_changed_ns[l], now);
         end
+        offset >= LINK_FLITS && offset < LINK_FLITS + 16:
+          compare_count(int'(offset[3:2]), rdata, now);
         default: begin
           if (rdata !== 32'd0)
             fail($sformatf("read of unmapped 0x%03h: 0x%08h", address, rdata));
@@ -807,6 +978,10 @@
       return;
     end
 
+    // Note every control write's end, whatever its outcome
+    if (is_control(offset))
+      control_write_end(now);
+
     // Writes to read-only and unmapped addresses
     if (!is_control(offset)) begin
       if (slverr !== 1'b1)
