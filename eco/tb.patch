diff -u a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,8 @@
      - ``+test=workload +seed=1``
      - All four links and eight micro-batches, mixed streams, ``sc_ready`` high. Prints
        ``FIGURE release_flits_per_cycle`` over 2,500 cycles that start 400 cycles after the
-       links start, and the window as ``steady_start_ns`` and ``steady_end_ns``
+       links start, and the window as ``steady_start_ns`` and ``steady_end_ns``. The flit
+       counts are read throughout that window
    * - single
      - ``+test=single +seed=2``
      - One micro-batch on one link at windows 16 and 32: the latency of an isolated flit, then
@@ -69,13 +70,17 @@
      - ``rst_n`` alone, ``presetn`` alone and both in mid-traffic at 40 ns, with a flit in each
        of the cycles +2 to +5 after ``rst_n`` rises and an APB transfer right after each reset,
        a flit sent with an old credit after a core reset, then each reset in every cycle of an
-       enable write
+       enable write. Last, the flit counts under traffic on links 0 to 2 while disabled link 3
+       drops random flits, read in the first APB cycle after each of four ``rst_n`` pulses, four
+       ``presetn`` pulses and both together, four times after each of 48 ``LINK_EN`` writes at
+       random phases, and once the links have stopped
    * - random_start
      - ``+test=random_start +seed=8``
      - Random inputs before the first reset, then traffic, then random flits on disabled links
    * - control
      - ``+test=control +seed=9``
-     - Every register, unmapped addresses, writes to read-only registers, window limits, at
+     - Every register, unmapped addresses (0x040 to 0x04C are the flit counts), writes to
+       read-only registers, writes to every flit count after traffic, window limits, at
        windows 16, 24 and 32 a credit init and a link disable in mid-traffic, credit inits of
        five micro-batches on link 0 while its own stream takes most credit cycles, a credit init
        of 7 for micro-batch 7 on link 0 while four micro-batches on that link free a slot in
@@ -214,6 +219,13 @@
    * - Registers
      - Every read, ``apb_pslverr`` and wait state against the register model. Status registers
        are compared once the value has been stable for 150 ns
+   * - Flit counts
+     - Every read of ``LINK_FLITSN`` against the model's count of accepted flits, duplicates and
+       flits outside the window included. The value must be one that a snapshot could hold that
+       was taken at most nine ``pclk`` cycles before the read, or at most fifteen when a control
+       write ended while the next snapshot was on its way. A snapshot of cycle c holds the flits
+       of cycles up to c-3. In the 8 cycles after ``rst_n`` falls a snapshot may also hold the
+       count from before the fall, plus flits sampled since on links that were enabled, or 0
    * - Rates
      - At least 2.0 flits a cycle for the workload, each stream kind and the striped traffic of
        the review run, and at least 94% of min(1, W/20) for the single micro-batch. One micro-batch
@@ -255,6 +267,16 @@
   that waits and at most two freed credits on their way to the pin.
 - An APB reset during a control write leaves that write's effect in the core unknown until the
   register is written again.
+- A read takes its data at the ``pclk`` edge before the one at which ``apb_pready`` is
+  sampled high, so the age of a snapshot is counted to that edge. A status read after an APB
+  reset must leave its last wait state at most seven ``pclk`` cycles after ``presetn`` rises.
+- Snapshots are taken exactly six ``pclk`` cycles apart and each is on its way for three. A
+  control write ends at the edge at which ``apb_pready`` is sampled high or at the one before
+  it, and a snapshot on its way at either edge may be dropped. Writes that the core refuses or
+  that a core reset cuts count too.
+- The interface bounds the age after a single control write. Where the bench reads a count
+  soon after a control write, the write before it ended at least twenty ``pclk`` cycles
+  earlier.
 - A ``LINK_EN`` write counts as applied in the core from the first ``clk`` edge at which
   ``apb_pready`` is seen high in its access phase, because the acknowledge crosses two
   synchronizer stages before ``apb_pready`` rises. Flits from that edge on meet the new enables.
diff -u a/tb/aff_tb.sv b/tb/aff_tb.sv
--- a/tb/aff_tb.sv
+++ b/tb/aff_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] CORE_STATE = 12'h014;
   localparam logic [11:0] LINK_STATUS = 12'h020;
   localparam logic [11:0] LAST_TAG = 12'h030;
+  localparam logic [11:0] LINK_FLITS = 12'h040;
 
   // Stream kinds
   localparam int STRIPED = 0;
@@ -413,12 +414,20 @@
         address = LINK_EN;
       else if (k == 10)
         address = ERROR;
-      else
+      else if (k == 11)
         address = CORE_STATE;
+      else
+        address = LINK_FLITS + 12'(4 * (k - 12));
       read_check(address);
     end
   endtask
 
+  // Read the flit counts back to back, first link first
+  task automatic read_counts(input int first, input int rounds);
+    for (int k = 0; k < rounds * links; k++)
+      read_check(LINK_FLITS + 12'(4 * ((first + k) % LINKS)));
+  endtask
+
   task automatic read_error(output logic [31:0] value);
     #200;
     read_reg(ERROR, value);
@@ -682,7 +691,11 @@
     full = u_checker.pairs_full;
     single = u_checker.pairs_single;
     $display("FIGURE steady_start_ns %0.1f", $realtime);
-    measure(2500, rate);
+    // Read the flit counts while the rate is measured, finishing inside the window
+    fork
+      measure(2500, rate);
+      read_counts(0, 16);
+    join
     $display("FIGURE steady_end_ns %0.1f", $realtime);
     $display("  steady window cycles %0d to %0d: %0d pairs with two lanes, %0d with one", start, now_cycle(),
              u_checker.pairs_full - full, u_checker.pairs_single - single);
@@ -1012,9 +1025,119 @@
       write_reg(LINK_EN, 32'h0);
     end
     restart_links();
+    test_count_resets();
     window = 32;
   endtask
 
+  // Traffic on links 0 to 2, while the upstream of disabled link 3 sends random flits
+  task automatic count_traffic(input int size);
+    window = size;
+    write_reg(WINDOW_REG, 32'(size));
+    for (int l = 0; l < links; l++)
+      link_setup(l, window, 0, 100);
+    for (int m = 0; m < batches; m++)
+      plan_batch(m, m < 2 ? 4'b0011 : 4'(1 << (m % 3)), ENDLESS);
+    write_reg(LINK_EN, 32'h7);
+    give_credits();
+    link_noise(3, 1);
+    run_links(1);
+  endtask
+
+  // Check that the expected number of count reads was compared, not skipped
+  function automatic void expect_counts_checked(input int first_count, input int reads, input string what);
+    if (u_checker.u_model.counts_checked - first_count != reads)
+      fail($sformatf("%s: %0d of %0d count reads compared", what, u_checker.u_model.counts_checked - first_count,
+                     reads));
+  endfunction
+
+  // Flit counts read under traffic and in the first APB cycle after each reset ends
+  task automatic test_count_resets();
+    int checked;
+    int late;
+
+    $display("resets: flit counts through rst_n alone, link 3 disabled and dropping");
+    core_reset_idle();
+    repeats = 4;
+    for (int k = 0; k < repeats; k++) begin
+      count_traffic(32);
+      cycles(200 + random_below(100));
+      checked = u_checker.u_model.counts_checked;
+      read_counts(k, 2);
+      fork
+        begin
+          @(negedge rst_n);
+          restart_links();
+          noise_links(1);
+          @(posedge rst_n);
+          restart_links();
+        end
+        pulse_core_reset();
+      join
+      read_counts(k, 2);
+      expect_counts_checked(checked, 4 * links, "core reset");
+    end
+    read_status();
+
+    $display("resets: flit counts through presetn alone");
+    count_traffic(32);
+    for (int k = 0; k < repeats; k++) begin
+      cycles(200 + random_below(100));
+      checked = u_checker.u_model.counts_checked;
+      read_counts(k, 1);
+      pulse_apb_reset();
+      read_counts(k, 2);
+      write_reg(LINK_EN, 32'h7);
+      expect_counts_checked(checked, 3 * links, "APB reset");
+    end
+
+    // Read one count four times after each write, from a random phase of the snapshots, so
+    // that some reads find the next snapshot dropped. The interface bounds the age after a
+    // single control write only, so the writes stay twenty pclk cycles apart.
+    $display("resets: flit counts read right after control writes");
+    checked = u_checker.u_model.counts_checked;
+    late = u_checker.u_model.counts_late;
+    repeats = 48;
+    for (int k = 0; k < repeats; k++) begin
+      #200;
+      cycles(random_below(68));
+      write_reg(LINK_EN, 32'h7);
+      cycles(random_below(34));
+      for (int r = 0; r < 4; r++)
+        read_check(LINK_FLITS + 12'(4 * (k % 3)));
+    end
+    expect_counts_checked(checked, 4 * repeats, "control write");
+    $display("  %0d of %0d count reads showed a snapshot older than nine pclk cycles",
+             u_checker.u_model.counts_late - late, 4 * repeats);
+
+    $display("resets: flit counts through both resets");
+    fork
+      begin
+        @(negedge rst_n);
+        restart_links();
+        noise_links(1);
+        @(posedge rst_n);
+        restart_links();
+      end
+      pulse_both_resets();
+    join
+    read_counts(2, 1);
+    read_status();
+
+    // Count again from zero, then stop and read the final counts
+    count_traffic(16);
+    cycles(400);
+    read_counts(3, 2);
+    link_noise(3, 0);
+    finish_batches();
+    drain(4000);
+    read_status();
+    $display("  counts %0d %0d %0d %0d, drops on link 3 %0d", u_checker.u_model.flit_count[0],
+             u_checker.u_model.flit_count[1], u_checker.u_model.flit_count[2], u_checker.u_model.flit_count[3],
+             u_checker.flits_dropped);
+    write_reg(LINK_EN, 32'h0);
+    restart_links();
+  endtask
+
   // Random inputs before the first reset
   task automatic test_random_start();
     $display("random start: random inputs for 400 cycles without reset");
@@ -1061,8 +1184,8 @@
   // Register map, windows, credit init and link disable in mid-traffic
   task automatic test_control();
     logic [31:0] value;
-    logic [11:0] unmapped [5];
-    logic [11:0] read_only [4];
+    logic [11:0] unmapped [6];
+    logic [11:0] read_only [6];
     int sizes [3];
     int init_seen;
 
@@ -1074,10 +1197,11 @@
       fail($sformatf("WINDOW read at 0x006: 0x%08h", value));
     unmapped[0] = 12'h018;
     unmapped[1] = 12'h01c;
-    unmapped[2] = 12'h040;
-    unmapped[3] = 12'h100;
-    unmapped[4] = 12'hffc;
-    repeats = 5;
+    unmapped[2] = 12'h050;
+    unmapped[3] = 12'h07c;
+    unmapped[4] = 12'h100;
+    unmapped[5] = 12'hffc;
+    repeats = 6;
     for (int k = 0; k < repeats; k++) begin
       read_check(unmapped[k]);
       write_reg(unmapped[k], 32'hffff_ffff);
@@ -1086,7 +1210,9 @@
     read_only[1] = CORE_STATE;
     read_only[2] = LINK_STATUS + 12'h4;
     read_only[3] = LAST_TAG + 12'hc;
-    repeats = 4;
+    read_only[4] = LINK_FLITS;
+    read_only[5] = LINK_FLITS + 12'hc;
+    repeats = 6;
     for (int k = 0; k < repeats; k++)
       write_reg(read_only[k], 32'h0000_0fff);
     read_status();
@@ -1172,6 +1298,16 @@
       read_status();
     end
 
+    // The counts hold the traffic of window 32, so a write that reached them would show
+    $display("control: writes to the flit counts");
+    for (int l = 0; l < links; l++) begin
+      write_reg(LINK_FLITS + 12'(4 * l), 32'h0);
+      expect_pslverr(1, $sformatf("write of 0 to LINK_FLITS%0d", l));
+      write_reg(LINK_FLITS + 12'(4 * l), 32'hffff_ffff);
+      expect_pslverr(1, $sformatf("write of all ones to LINK_FLITS%0d", l));
+    end
+    read_status();
+
     // Freed credits of micro-batch 0 take most cycles on link 0, so the init credits of five
     // micro-batches wait side by side and go out round robin in the cycles left
     $display("control: credit inits on link 0 while its own stream returns freed credits");
@@ -1695,7 +1831,7 @@
     links = LINKS;
     batches = BATCHES;
     banks = 4;
-    status_count = 12;
+    status_count = 16;
     last_pslverr = 0;
     u_link0.set_seed(seed);
     u_link1.set_seed(seed);
@@ -1752,6 +1888,8 @@
     $display("%0d status reads compared, %0d skipped while settling, %0d pairs matched the release order",
              u_checker.u_model.status_checked, u_checker.u_model.status_skipped, u_checker.u_model.predicted_pairs);
     $display("%0d init credits followed the round robin", u_checker.init_ordered);
+    $display("%0d flit count reads compared, %0d skipped before the first reset, %0d older than nine pclk cycles",
+             u_checker.u_model.counts_checked, u_checker.u_model.counts_skipped, u_checker.u_model.counts_late);
     if (errors() == 0)
       $display("BENCH PASS");
     else
diff -u a/tb/aff_tb_checker.sv b/tb/aff_tb_checker.sv
--- a/tb/aff_tb_checker.sv
+++ b/tb/aff_tb_checker.sv
@@ -346,6 +346,7 @@
       take_flits(cycle);
       u_model.predict(cycle);
     end
+    u_model.record_counts(cycle, $realtime, lnk_valid, core_armed);
   end
 
   // APB reset edges
@@ -360,6 +361,9 @@
   always @(negedge presetn)
     note_apb_fall();
 
+  always @(posedge presetn)
+    u_model.presetn_rise($realtime);
+
   always @(posedge pclk) begin
     if (presetn !== 1'b1) begin
       note_apb_fall();
