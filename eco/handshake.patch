diff --git a/rtl/ltem.sv b/rtl/ltem.sv
index 04ed0b1..0c65c1f 100644
--- a/rtl/ltem.sv
+++ b/rtl/ltem.sv
@@ -133,6 +133,7 @@ module ltem #(
 
     // clk_mem control
     logic mem_ready;
+    logic mem_waiting;
     logic stream_active;
     logic stream_clear;
     logic master_idle;
@@ -322,6 +323,7 @@ module ltem #(
         .rst_n(dsp_rst_n),
         .run(run_dsp),
         .mem_ready(mem_ready),
+        .mem_waiting(mem_waiting),
         .dsp_up(dsp_up),
         .running(running),
         .cycle(cycle),
@@ -345,6 +347,7 @@ module ltem #(
         .run(run),
         .master_idle(master_idle),
         .mem_ready(mem_ready),
+        .mem_waiting(mem_waiting),
         .stream_active(stream_active),
         .stream_clear(stream_clear)
     );
diff --git a/rtl/ltem_coef_mem.sv b/rtl/ltem_coef_mem.sv
index 4c80389..b4b210d 100644
--- a/rtl/ltem_coef_mem.sv
+++ b/rtl/ltem_coef_mem.sv
@@ -141,10 +141,10 @@ module ltem_coef_mem #(
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            coef_rdata <= '0;
-        end else if (flight[2] && !coef_write) begin
+    // No reset: the hclk side takes the word on an acknowledge that it may still see after rst_dsp_n, so a read
+    // completed here keeps its word through that reset
+    always_ff @(posedge clk) begin
+        if (flight[2] && !coef_write) begin
             coef_rdata <= target_valid ? selected_word : 32'd0;
         end
     end
diff --git a/rtl/ltem_mem_control.sv b/rtl/ltem_mem_control.sv
index 6c82bdc..98cd1e1 100644
--- a/rtl/ltem_mem_control.sv
+++ b/rtl/ltem_mem_control.sv
@@ -2,6 +2,9 @@
 // After reset we wait for dsp_up to be low, then raise mem_ready once dsp_up and run are both high. When either
 // falls, mem_ready drops at once and the AXI master drains its transactions before the stream state clears and a
 // new start is allowed.
+// A dsp_up that stayed high since before our own reset or a stop on run is an old one: clk_dsp may be stopped and
+// have seen neither. mem_waiting marks that case and tells clk_dsp to drop dsp_up, and only a dsp_up seen low
+// since then can start a stream.
 module ltem_mem_control (
     input  logic clk,
     input  logic rst_n,
@@ -9,6 +12,7 @@ module ltem_mem_control (
     input  logic run,
     input  logic master_idle,
     output logic mem_ready,
+    output logic mem_waiting,
     output logic stream_active,
     output logic stream_clear
 );
@@ -22,10 +26,12 @@ module ltem_mem_control (
 
     state_t     state;
     logic       dsp_up_sync;
+    logic       dsp_up_new;
     logic       run_sync;
     logic [4:0] idle_count;
 
-    ltem_sync #(.WIDTH(1)) u_dsp_up_sync (
+    // Resets to 1, so dsp_up counts as low only once it has been sampled low
+    ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_dsp_up_sync (
         .clk(clk),
         .rst_n(rst_n),
         .d(dsp_up),
@@ -39,6 +45,19 @@ module ltem_mem_control (
         .q(run_sync)
     );
 
+    // Set by our reset and by a stop on run, cleared by dsp_up sampled low; it crosses to clk_dsp as a flop
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mem_waiting <= 1'b1;
+        end else if (!dsp_up_sync) begin
+            mem_waiting <= 1'b0;
+        end else if (mem_ready && !run_sync) begin
+            mem_waiting <= 1'b1;
+        end
+    end
+
+    assign dsp_up_new = dsp_up_sync && !mem_waiting;
+
     // The idle wait covers the round trip of mem_ready into clk_dsp and its cleared pointers back, so the
     // synchronized pointers read zero before a new stream starts
     always_ff @(posedge clk or negedge rst_n) begin
@@ -50,7 +69,7 @@ module ltem_mem_control (
             case (state)
                 WAIT_LOW: begin
                     idle_count <= '0;
-                    if (!dsp_up_sync) begin
+                    if (!dsp_up_new) begin
                         state <= IDLE;
                     end
                 end
@@ -58,14 +77,14 @@ module ltem_mem_control (
                     if (!idle_count[4]) begin
                         idle_count <= idle_count + 1'b1;
                     end
-                    if (idle_count[4] && dsp_up_sync && run_sync) begin
+                    if (idle_count[4] && dsp_up_new && run_sync) begin
                         state <= ACTIVE;
                         mem_ready <= 1'b1;
                     end
                 end
                 ACTIVE: begin
                     idle_count <= '0;
-                    if (!dsp_up_sync || !run_sync) begin
+                    if (!dsp_up_new || !run_sync) begin
                         state <= DRAIN;
                         mem_ready <= 1'b0;
                     end
diff --git a/rtl/ltem_sequencer.sv b/rtl/ltem_sequencer.sv
index e3a7295..8f5b6f9 100644
--- a/rtl/ltem_sequencer.sv
+++ b/rtl/ltem_sequencer.sv
@@ -9,6 +9,7 @@ module ltem_sequencer (
     input  logic        rst_n,
     input  logic        run,
     input  logic        mem_ready,
+    input  logic        mem_waiting,
     output logic        dsp_up,
     output logic        running,
     output logic [2:0]  cycle,
@@ -28,9 +29,11 @@ module ltem_sequencer (
     localparam int RETRY_CYCLES = 127;
 
     logic mem_ready_sync;
+    logic mem_waiting_sync;
     logic seg_req_sync;
+    logic run_seen;
 
-    // Both synchronizers reset to 1, so a level counts as low only once it has been sampled low
+    // The synchronizers reset to 1, so a level counts as low only once it has been sampled low
     ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mem_ready_sync (
         .clk(clk),
         .rst_n(rst_n),
@@ -38,6 +41,13 @@ module ltem_sequencer (
         .q(mem_ready_sync)
     );
 
+    ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mem_waiting_sync (
+        .clk(clk),
+        .rst_n(rst_n),
+        .d(mem_waiting),
+        .q(mem_waiting_sync)
+    );
+
     ltem_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_seg_req_sync (
         .clk(clk),
         .rst_n(rst_n),
@@ -50,13 +60,17 @@ module ltem_sequencer (
     // dsp_up stays low for HOLD_CYCLES after it falls, so the clk_mem side sees every stop. If
     // mem_ready does not follow within RETRY_CYCLES we drop dsp_up and raise it again: a clk_mem
     // reset that outlasts the hold would otherwise leave that side waiting for a low it never saw.
+    // While the clk_mem side waits for dsp_up low after its reset or a stop, run counts as low until we run again:
+    // dsp_up then falls at once and rises only after that side has seen it low.
     logic [6:0] wait_count;
     logic       up_next;
 
+    assign run_seen = run && !(mem_waiting_sync && !running);
+
     always_comb begin
         if (!dsp_up) begin
-            up_next = (wait_count == 7'(HOLD_CYCLES)) && run && !mem_ready_sync;
-        end else if (!run) begin
+            up_next = (wait_count == 7'(HOLD_CYCLES)) && run_seen && !mem_ready_sync;
+        end else if (!run_seen) begin
             up_next = 1'b0;
         end else if (!mem_ready_sync) begin
             up_next = !running && (wait_count != 7'(RETRY_CYCLES));
@@ -72,7 +86,7 @@ module ltem_sequencer (
             wait_count <= '0;
         end else begin
             dsp_up <= up_next;
-            running <= up_next && run && mem_ready_sync;
+            running <= up_next && run_seen && mem_ready_sync;
             if (dsp_up != up_next) begin
                 wait_count <= '0;
             end else if (!dsp_up && (wait_count != 7'(HOLD_CYCLES))) begin
diff --git a/tb/ltem_tb.sv b/tb/ltem_tb.sv
index 8b201f6..15dc799 100644
--- a/tb/ltem_tb.sv
+++ b/tb/ltem_tb.sv
@@ -1231,8 +1231,12 @@ module ltem_tb;
   // From a reset's release we count the rising edges of clk_dsp and clk_mem up to the first uplink output pulse and
   // up to the first AWVALID of the restarted stream, the edge that launched each event included.
   localparam real RESET_MIN_NS = 50.0;
+
+  // First output pulse bounds in clk_dsp cycles
   localparam int RESTART_MEMORY [2] = '{50, 52};
   localparam int RESTART_DSP [2] = '{43, 47};
+  localparam int RESTART_DSP_IDLE [2] = '{47, 49};
+  localparam int RESTART_LAG [2] = '{49, 51};
   localparam int RESTART_ANY [2] = '{0, 1000000};
 
   bit restart_watch = 0;
@@ -1265,8 +1269,9 @@ module ltem_tb;
     end
   end
 
+  // A request of the old stream can still go out after the release, so only one after the first pulse counts
   always @(negedge clk_mem)
-    if (restart_watch && restart_cycles[2] < 0 && m_axi_awvalid === 1'b1) begin
+    if (restart_watch && restart_cycles[0] >= 0 && restart_cycles[2] < 0 && m_axi_awvalid === 1'b1) begin
       restart_cycles[2] = restart_dsp_edges;
       restart_cycles[3] = restart_mem_edges;
     end
@@ -1297,14 +1302,48 @@ module ltem_tb;
              what, restart_cycles[0], restart_cycles[1], restart_cycles[2], restart_cycles[3]);
   endfunction
 
+  // A clk_mem cycle with no transaction open and no request or write beat waiting
+  task automatic wait_axi_idle();
+    realtime deadline;
+    deadline = $realtime + 20000.0;
+    do begin
+      @(negedge clk_mem);
+      if ($realtime > deadline) begin
+        fail("AXI4 never idle for a reset");
+        return;
+      end
+    end while (u_memory.outstanding_writes != 0 || u_memory.outstanding_reads != 0 || m_axi_awvalid !== 1'b0
+               || m_axi_arvalid !== 1'b0 || m_axi_wvalid !== 1'b0);
+  endtask
+
+  // A request or write beat that clk_mem sends from the first pulse to 16 cycles after its end makes a drain
+  bit drain_watch = 0;
+  bit drain_seen = 0;
+
+  always @(negedge clk_mem)
+    if (drain_watch && (m_axi_awvalid === 1'b1 || m_axi_arvalid === 1'b1 || m_axi_wvalid === 1'b1))
+      drain_seen = 1;
+
   // Pulses of the shortest legal width, two hclk periods. A second pulse, if any, is asserted gap clk_mem cycles
-  // after the first ends, or after the clk_mem side has drained.
-  task automatic reset_pulses(bit first_dsp, bit first_mem, bit second_dsp, bit second_mem, int gap, bit after_drain);
+  // after the first ends, or after the clk_mem side has drained. With axi_idle the first pulse waits for a clk_mem
+  // cycle with no AXI4 transaction open, and the stream runs on until then. dsp_lag holds rst_dsp_n that many
+  // clk_mem periods past rst_mem_n.
+  task automatic reset_pulses(bit first_dsp, bit first_mem, bit second_dsp, bit second_mem, int gap, bit after_drain,
+                              bit axi_idle, int dsp_lag);
+    if (axi_idle) begin
+      wait_axi_idle();
+      end_session();
+      $display("rst_dsp_n with AXI4 idle at %0.1f ns", $realtime);
+    end
+    drain_seen = 0;
+    drain_watch = 1;
     rst_dsp_n = !first_dsp;
     rst_mem_n = !first_mem;
     #(RESET_MIN_NS);
-    rst_dsp_n = 1;
     rst_mem_n = 1;
+    if (dsp_lag > 0)
+      #(mem_period * real'(dsp_lag));
+    rst_dsp_n = 1;
     if (second_dsp || second_mem) begin
       if (after_drain)
         wait_memory_idle(20000.0);
@@ -1317,6 +1356,12 @@ module ltem_tb;
       rst_mem_n = 1;
     end
     watch_restart();
+    fork
+      begin
+        repeat (16) @(negedge clk_mem);
+        drain_watch = 0;
+      end
+    join_none
   endtask
 
   // Stream stopped by the pulses: outputs idle, old write bursts flushed and no new burst until the restart.
@@ -1324,7 +1369,7 @@ module ltem_tb;
   // of reads per pulse and be clear at the end, and no other bit may be set. A pulse after the drain may fall
   // outside the reads.
   task automatic short_resets(bit first_dsp, bit first_mem, bit second_dsp, bit second_mem, int gap, bit after_drain,
-                              int bounds [2], string what);
+                              int bounds [2], string what, bit axi_idle = 0, int dsp_lag = 0);
     ahb_item_t items [$];
     logic [31:0] read_data [$];
     bit errors [$];
@@ -1334,19 +1379,25 @@ module ltem_tb;
     int least [2];
     bit last [2];
     ahb_write(REG_EVENTS, 32'hFF);
-    end_session();
+    if (!axi_idle)
+      end_session();
     u_memory.flush_allowed = 1;
     restart_pending = 1;
-    $display("%s at %0.1f ns with %0d writes and %0d reads outstanding", what, $realtime,
-             u_memory.outstanding_writes, u_memory.outstanding_reads);
-    reads = after_drain ? 40 : (second_dsp || second_mem ? 24 : 16);
+    if (!axi_idle)
+      $display("%s at %0.1f ns with %0d writes and %0d reads outstanding", what, $realtime,
+               u_memory.outstanding_writes, u_memory.outstanding_reads);
+    reads = after_drain || axi_idle ? 40 : (second_dsp || second_mem ? 24 : 16);
     for (int i = 0; i < reads; i++)
       items.push_back(item(REG_STATUS, 0, 32'd0));
     fork
-      ahb_sequence(items, read_data, errors);
+      begin
+        if (axi_idle)
+          wait (!rst_dsp_n);
+        ahb_sequence(items, read_data, errors);
+      end
       begin
         #(26.0 + real'($urandom_range(25000)) / 1000.0);
-        reset_pulses(first_dsp, first_mem, second_dsp, second_mem, gap, after_drain);
+        reset_pulses(first_dsp, first_mem, second_dsp, second_mem, gap, after_drain, axi_idle, dsp_lag);
       end
       begin
         wait (!rst_dsp_n || !rst_mem_n);
@@ -1359,7 +1410,8 @@ module ltem_tb;
         repeat (first_dsp ? 1 : 9) @(negedge clk_dsp);
         stopped_check = 1;
         wait (restart_watch);
-        wait_memory_idle(20000.0);
+        repeat (8) @(negedge clk_mem);
+        wait_axi_idle();
         u_memory.forget_request = 1;
         u_memory.flush_required = 1;
         stopped_check = 0;
@@ -1394,7 +1446,10 @@ module ltem_tb;
         fail($sformatf("STATUS[%0d] across %s: %0d runs of reads for %0d pulses, last read %h", 2 + domain, what,
                        runs[domain], most[domain], read_data[reads - 1]));
     first_cycle_accesses();
-    restart_and_compare(what, first_mem || second_mem, bounds);
+    if (axi_idle && drain_seen)
+      restart_and_compare({what, ", a request going out at the reset"}, first_mem || second_mem, RESTART_ANY);
+    else
+      restart_and_compare(what, first_mem || second_mem, bounds);
   endtask
 
   // The stream restarts by itself. We commit the segment set again, so the new stream is the workload case from
@@ -1432,6 +1487,23 @@ module ltem_tb;
     short_resets(1, 1, 0, 0, 0, 0, RESTART_MEMORY, "both resets together");
     restarts = 3;
 
+    // rst_dsp_n alone with nothing to drain. clk_mem may still send a request in the cycles before it sees the reset,
+    // so such a pulse is repeated.
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      short_resets(1, 0, 0, 0, 0, 0, RESTART_DSP_IDLE, "rst_dsp_n alone with AXI4 idle", 1);
+      restarts++;
+      if (!drain_seen)
+        break;
+    end
+    if (drain_seen)
+      fail("every rst_dsp_n with AXI4 idle found a request going out");
+
+    // Both asserted together, rst_dsp_n ending one clk_mem cycle after rst_mem_n
+    wait_mid_burst();
+    short_resets(1, 1, 0, 0, 0, 0, RESTART_LAG, "both resets, rst_dsp_n ending 1 clk_mem cycle after rst_mem_n", 0,
+                 1);
+    restarts++;
+
     // rst_dsp_n released early, midway and late in the clk_mem idle wait that follows a rst_mem_n
     for (int gap = 1; gap <= 13; gap += 6) begin
       wait_mid_burst();
@@ -1453,47 +1525,49 @@ module ltem_tb;
              restart_high[2], restart_low[3], restart_high[3]);
   endtask
 
-  // rst_mem_n pulsed while clk_dsp is stopped mid-stream. clk_mem still sees the old dsp_up at 1, so after its reset
-  // it must keep waiting for dsp_up at 0 and request nothing on AXI4 until clk_dsp runs again. The run is a listed
-  // miss: the clk_mem side leaves that wait one cycle after its reset and starts a stream on its own.
-  localparam real DSP_STOPPED_NS = 4000.0;
+  // clk_dsp stopped mid-stream, without a reset, while clk_mem is reset or the stream is stopped and started again.
+  // clk_mem still sees the old dsp_up at 1, so it must wait for dsp_up at 0 and request nothing on AXI4 until clk_dsp
+  // runs again. clk_dsp then sees mem_ready at 0 and stops, and the stream restarts from position 0.
+  localparam int DSP_STOP_PERIOD = 200;
+  localparam real DSP_STOPPED_NS = 10000.0;
 
-  task automatic test_mem_reset_dsp_stopped();
-    string request;
-    realtime released;
+  bit no_request_check = 0;
+  realtime no_request_since = 0;
+  string no_request_after = "";
+
+  always @(negedge clk_mem) begin
+    if (no_request_check && (m_axi_awvalid !== 1'b0 || m_axi_arvalid !== 1'b0)) begin
+      if (m_axi_awvalid !== 1'b0)
+        fail($sformatf("AWVALID (ID %0d, address %h) %0.1f ns after %s, with clk_dsp stopped", m_axi_awid,
+                       m_axi_awaddr, $realtime - no_request_since, no_request_after));
+      else
+        fail($sformatf("ARVALID (ID %0d, address %h) %0.1f ns after %s, with clk_dsp stopped", m_axi_arid,
+                       m_axi_araddr, $realtime - no_request_since, no_request_after));
+      finish_run();
+    end
+  end
+
+  function automatic void expect_no_request(string after);
+    no_request_since = $realtime;
+    no_request_after = after;
+    no_request_check = 1;
+  endfunction
+
+  task automatic stop_dsp_clock();
     reset_all();
     u_memory.interleave = 1;
     start_case("workload", 1);
-    wait_for_period(expect_first + expect_count / 8, "mid-traffic");
-
-    // clk_dsp stopped, then the shortest legal rst_mem_n
+    wait_for_period(DSP_STOP_PERIOD, "mid-traffic");
     end_session();
     u_memory.flush_allowed = 1;
     @(negedge clk_dsp);
     dsp_clock_running = 0;
-    wait_ns(200.0);
-    rst_mem_n = 0;
-    wait_ns(RESET_MIN_NS);
-    rst_mem_n = 1;
-    released = $realtime;
-
-    // No AXI4 request while clk_dsp stays stopped
-    request = "";
-    while ($realtime < released + DSP_STOPPED_NS && request == "") begin
-      @(negedge clk_mem);
-      if (m_axi_awvalid !== 1'b0)
-        request = $sformatf("AWVALID (ID %0d, address %h)", m_axi_awid, m_axi_awaddr);
-      else if (m_axi_arvalid !== 1'b0)
-        request = $sformatf("ARVALID (ID %0d, address %h)", m_axi_arid, m_axi_araddr);
-    end
-    if (request != "") begin
-      fail($sformatf("%s %0.1f ns after rst_mem_n ended, with clk_dsp stopped and dsp_up not yet seen at 0",
-                     request, $realtime - released));
-      finish_run();
-    end
+  endtask
 
-    // clk_dsp back. Its side runs on for the few cycles that it takes to see mem_ready at 0, and then the stream
-    // restarts by itself and is compared with the model from period 0.
+  // clk_dsp side runs on for the few cycles that it takes to see mem_ready at 0, then the stream restarts by itself
+  // and is compared with the model from period 0
+  task automatic restart_dsp_clock(string what);
+    no_request_check = 0;
     wait_memory_idle(20000.0);
     u_memory.forget_request = 1;
     u_memory.flush_required = 1;
@@ -1511,7 +1585,141 @@ module ltem_tb;
       end
     join_none
     watch_restart();
-    restart_and_compare("clk_dsp returned after a rst_mem_n", 1, RESTART_ANY);
+    restart_and_compare(what, 1, RESTART_ANY);
+  endtask
+
+  task automatic test_mem_reset_dsp_stopped();
+    stop_dsp_clock();
+    wait_ns(500.0);
+    rst_mem_n = 0;
+    expect_no_request("rst_mem_n asserted");
+    wait_ns(RESET_MIN_NS);
+    rst_mem_n = 1;
+    expect_no_request("rst_mem_n ended");
+    wait_ns(DSP_STOPPED_NS);
+    restart_dsp_clock("clk_dsp returned after a rst_mem_n");
+  endtask
+
+  // The stream stopped by CONTROL.run 0 or by hresetn, and started by CONTROL.run 1, all while clk_dsp is stopped.
+  // After hresetn the registers that it cleared are written again, all but SEG_COMMIT, which the restart writes.
+  task automatic dsp_stopped_restart(bit bus_reset);
+    logic [15:0] address;
+    realtime stopped;
+    real run_gap;
+    real clock_gap;
+    string stop;
+    run_gap = 1000.0 + real'($urandom_range(4000));
+    clock_gap = 1000.0 + real'($urandom_range(4000));
+    stop_dsp_clock();
+    wait_ns(300.0);
+
+    // Stop
+    if (bus_reset) begin
+      stop = "hresetn";
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      hresetn = 0;
+      repeat (2) @(posedge hclk);
+      #(DRIVE_DELAY);
+      hresetn = 1;
+    end else begin
+      stop = "the write of CONTROL.run 0";
+      ahb_write(REG_CONTROL, 32'd0);
+    end
+    stopped = $realtime;
+    $display("%s at %0.1f ns, CONTROL.run 1 %0.0f ns later, clk_dsp back %0.0f ns after that", stop, stopped,
+             run_gap, clock_gap);
+
+    // A request that clk_mem had decided on before it saw run fall may still go out
+    wait_ns(100.0);
+    expect_no_request(stop);
+
+    // Set-up again after hresetn
+    if (bus_reset)
+      for (int i = 0; i < setup_count; i++) begin
+        address = case_words[setup_at + 2 * i][15:0];
+        if (address < REG_COEF && address != REG_SEG_COMMIT && address != REG_CONTROL)
+          ahb_write(address, case_words[setup_at + 2 * i + 1]);
+      end
+
+    // Start
+    if ($realtime < stopped + run_gap)
+      wait_ns(stopped + run_gap - $realtime);
+    ahb_write(REG_CONTROL, 32'd1);
+    expect_no_request("the write of CONTROL.run 1");
+    wait_ns(clock_gap);
+    restart_dsp_clock({"clk_dsp returned after ", stop, " and CONTROL.run 1"});
+  endtask
+
+  task automatic test_dsp_stopped_soft_stop();
+    dsp_stopped_restart(0);
+  endtask
+
+  task automatic test_dsp_stopped_ahb_reset();
+    dsp_stopped_restart(1);
+  endtask
+
+  // Coefficient read cut by rst_dsp_n at every point of its wait states, with the stream stopped. Each cut read must
+  // end with ERROR or with the stored word, and the word must stay in the table.
+  localparam logic [15:0] CUT_ADDRESS = REG_COEF + 16'h0134;
+  localparam logic [31:0] CUT_WORD = 32'h0069_FFBF;
+  localparam real CUT_STEP_NS = 5.0;
+
+  task automatic test_coef_read_dsp_reset();
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    bit cut;
+    real offset;
+    int cuts;
+    int errors_seen;
+    int words_seen;
+    reset_all();
+    ahb_write(CUT_ADDRESS, CUT_WORD);
+    ahb_check(CUT_ADDRESS, CUT_WORD, '1);
+    $display("coefficient read of %h: %0d wait states", CUT_ADDRESS, ahb_last_waits);
+
+    cuts = 0;
+    errors_seen = 0;
+    words_seen = 0;
+    offset = 0.0;
+    do begin
+      cut = 0;
+      fork
+        ahb_transfer(CUT_ADDRESS, 0, 32'd0, SIZE_WORD, 0, data, error, completed);
+        begin
+          wait (ahb_data_phase);
+          #(offset);
+          if (ahb_data_phase && s_ahb_hreadyout === 1'b0) begin
+            rst_dsp_n = 0;
+            cut = 1;
+            #(RESET_MIN_NS + real'($urandom_range(50000)) / 1000.0);
+            rst_dsp_n = 1;
+          end
+        end
+      join
+      if (cut) begin
+        cuts++;
+        if (!completed)
+          fail($sformatf("coefficient read cut by rst_dsp_n %0.1f ns into its data phase not completed", offset));
+        else if (error)
+          errors_seen++;
+        else if (data === CUT_WORD)
+          words_seen++;
+        else
+          fail($sformatf("coefficient read cut by rst_dsp_n %0.1f ns into its data phase gave OKAY with %h", offset,
+                         data));
+        poll_status(2, 0, 2000.0, "clk_dsp out of reset");
+        ahb_read(CUT_ADDRESS, data);
+        if (data !== CUT_WORD)
+          fail($sformatf("coefficient word %h reads %h after a read cut %0.1f ns into its data phase", CUT_ADDRESS,
+                         data, offset));
+      end
+      offset += CUT_STEP_NS;
+    end while (cut && offset < 2000.0);
+    $display("%0d reads cut by rst_dsp_n: %0d ERROR, %0d OKAY with the stored word", cuts, errors_seen, words_seen);
+    if (cuts < 4)
+      fail($sformatf("only %0d reads cut by rst_dsp_n in their wait states", cuts));
   endtask
 
   task automatic test_reset_ahb();
@@ -2718,6 +2926,9 @@ module ltem_tb;
       "reset_mem": test_reset_mem();
       "reset_short": test_reset_short();
       "mem_reset_dsp_stopped": test_mem_reset_dsp_stopped();
+      "dsp_stopped_soft_stop": test_dsp_stopped_soft_stop();
+      "dsp_stopped_ahb_reset": test_dsp_stopped_ahb_reset();
+      "coef_read_dsp_reset": test_coef_read_dsp_reset();
       "reset_ahb": test_reset_ahb();
       "axi_errors": test_axi_errors();
       "coef_live": test_coef_live();
