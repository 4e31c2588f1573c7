--- /dev/null
+++ b/tb/flim_status_checker.sv
@@ -0,0 +1,93 @@
+// Settled status snapshot at every capture of the register file, RTL runs only
+module flim_status_checker (
+  input logic         core_clk,
+  input logic         internal_rst_n,
+  input logic         hclk,
+  input logic         hresetn,
+  input logic         req,
+  input logic         req_first,
+  input logic         req_sync,
+  input logic         ack,
+  input logic [130:0] data
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  real          period_ns;
+  realtime      changed_at;
+  logic [130:0] old_data;
+  logic [130:0] new_data;
+  realtime      reset_at;
+  realtime      first_sample_at;
+  bit           core_was_in_reset;
+  int           captures;
+  int           resets_between;
+  int           torn;
+
+  function automatic string fields(logic [130:0] snapshot);
+    return $sformatf("fresh %0d init_done %0d busy %0d events %0d merges %0d overruns %0d frames %0d", snapshot[130],
+                     snapshot[129], snapshot[128], snapshot[127:96], snapshot[95:64], snapshot[63:32], snapshot[31:0]);
+  endfunction
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 0.961538;
+    changed_at = 0.0;
+    reset_at = 0.0;
+    first_sample_at = 0.0;
+    core_was_in_reset = 0;
+    captures = 0;
+    resets_between = 0;
+    torn = 0;
+  end
+
+  // Last change of the held snapshot
+  always @(data) begin
+    old_data = new_data;
+    new_data = data;
+    changed_at = $realtime;
+  end
+
+  // Edge at which the core's internal reset takes effect
+  always @(posedge core_clk) begin
+    if (!internal_rst_n && !core_was_in_reset)
+      reset_at = $realtime;
+    core_was_in_reset = !internal_rst_n;
+  end
+
+  // The receiver takes the data when its synchronized request is high and
+  // its acknowledge low. The request was first sampled two edges earlier.
+  always @(posedge hclk) begin
+    if (req && !req_first)
+      first_sample_at = $realtime;
+    if (hresetn && req_sync && !ack) begin
+      captures++;
+      if (captures == 1)
+        $display("[%0t] status capture check on %m, core period %0.6f ns", $time, period_ns);
+      if (reset_at > first_sample_at) begin
+        resets_between++;
+        $display("COVER status capture %0d: core reset took effect %0.0f ps after the first sample of the request",
+                 resets_between, 1000.0 * (reset_at - first_sample_at));
+      end
+      if ($realtime - changed_at < period_ns) begin
+        torn++;
+        $display("BENCH FAIL %0t status capture %0d: snapshot changed %0.0f ps before the capture, from %s to %s",
+                 $time, torn, 1000.0 * ($realtime - changed_at), fields(old_data), fields(new_data));
+      end
+    end
+  end
+
+endmodule
+
+bind flim_top flim_status_checker u_status_checker (
+  .core_clk       (core_clk),
+  .internal_rst_n (rst_n),
+  .hclk           (ahb_hclk),
+  .hresetn        (ahb_hresetn),
+  .req            (status_req),
+  .req_first      (u_ahb_regs.u_status_rx.u_req_sync.stage1),
+  .req_sync       (u_ahb_regs.u_status_rx.req_sync),
+  .ack            (status_ack),
+  .data           (status_data)
+);
--- a/tb/flim_tb.sv
+++ b/tb/flim_tb.sv
@@ -751,6 +751,7 @@
   logic [31:0]  ahb_result_data [AHB_SLOTS];
   bit           ahb_result_error [AHB_SLOTS];
   bit           ahb_result_aborted [AHB_SLOTS];
+  realtime      ahb_address_time [AHB_SLOTS];
 
   typedef enum int { BUS_IDLE, BUS_REQUEST, BUS_PROBE } bus_kind_t;
 
@@ -875,6 +876,7 @@
       data_valid = 0;
       if (bus_kind == BUS_REQUEST) begin
         accepted = 1;
+        ahb_address_time[bus_id % AHB_SLOTS] = $realtime;
         if (bus_request.kind == 1) begin
           data_valid = 1;
           data_request = bus_request;
@@ -1678,6 +1680,207 @@
     end
   endtask
 
+  // Status through a core reset
+  // The status bound runs from the edge at which the internal reset takes
+  // effect. After it, and until core_rst_n rises, the counters must read 0
+  // and STATUS must read BUSY 1 and INIT_DONE 0. CFG_PENDING is left out,
+  // because the resend that the flagged snapshots start waits for the core's
+  // receiver, which is held in reset.
+  localparam int STATUS_LONG_RESETS = 6;
+  localparam int STATUS_LONG_RESET_CYCLES = 1000;
+  localparam real STATUS_BOUND_NS = 60.0;
+  localparam int STATUS_SHORT_RESETS = 400;
+  localparam int STATUS_WRONG_SHOWN = 2;
+  localparam int STATUS_READS_EACH = 8;
+
+  logic [11:0] status_addresses [5] = '{ADDR_EVENT_COUNT, ADDR_FRAME_COUNT, ADDR_OVERRUN_COUNT, ADDR_MERGE_COUNT,
+                                        ADDR_STATUS};
+  string       status_names [5] = '{"EVENT_COUNT", "FRAME_COUNT", "OVERRUN_COUNT", "MERGE_COUNT", "STATUS"};
+  int          status_dt [STATUS_LONG_RESETS + 1] = '{2900, 1700, 3300, 2500, 3100, 2200, 1900};
+
+  bit          status_reads_stop;
+  bit          status_reads_done;
+  int          status_read_register [$];
+  realtime     status_read_time [$];
+  logic [31:0] status_read_value [$];
+
+  // One register at a time in turn, every three to six fabric cycles
+  task automatic status_reads();
+    int index;
+    index = 0;
+    status_reads_done = 0;
+    while (!status_reads_stop) begin
+      int id;
+      id = ahb_push(0, status_addresses[index], 3'b010, 0);
+      ahb_wait(id);
+      status_read_register.push_back(index);
+      status_read_time.push_back(ahb_address_time[id % AHB_SLOTS]);
+      status_read_value.push_back(ahb_result_data[id % AHB_SLOTS]);
+      index = (index + 1) % 5;
+      wait_ahb(random_range(0, 3));
+    end
+    status_reads_done = 1;
+  endtask
+
+  task automatic check_status_reads(input realtime effect_time, input realtime release_time);
+    int checked [5];
+    int wrong;
+    int total;
+
+    wrong = 0;
+    total = 0;
+    foreach (checked[i])
+      checked[i] = 0;
+    foreach (status_read_time[r]) begin
+      int index;
+      logic [31:0] value;
+      logic [31:0] expected;
+      if (status_read_time[r] <= effect_time + STATUS_BOUND_NS || status_read_time[r] >= release_time)
+        continue;
+      index = status_read_register[r];
+      value = status_read_value[r];
+      expected = 0;
+      if (status_addresses[index] == ADDR_STATUS) begin
+        value[STATUS_CFG_PENDING] = 0;
+        expected[STATUS_BUSY] = 1;
+      end
+      checked[index]++;
+      total++;
+      if (value != expected) begin
+        wrong++;
+        if (wrong <= STATUS_WRONG_SHOWN)
+          fail($sformatf("%s read %0.1f ns after the core reset took effect: %h, expected %h", status_names[index],
+                         status_read_time[r] - effect_time, status_read_value[r], expected));
+      end
+    end
+
+    note($sformatf("%0d status reads checked in the core reset, %0d wrong", total, wrong));
+    if (wrong > STATUS_WRONG_SHOWN)
+      fail($sformatf("%0d of %0d status reads after the core reset took effect were wrong", wrong, total));
+    foreach (checked[i])
+      if (checked[i] < STATUS_READS_EACH)
+        fail($sformatf("%s read %0d times in the core reset, expected at least %0d", status_names[i], checked[i],
+                       STATUS_READS_EACH));
+  endtask
+
+  // Counters and flags away from their reset state, so that a stale
+  // snapshot cannot pass for a cleared one
+  task automatic check_status_before_reset(input bit frames_done);
+    logic [31:0] values [5];
+    read_counter(status_addresses[0], values[0]);
+    for (int i = 1; i < 5; i++)
+      ahb_read(status_addresses[i], values[i]);
+    note($sformatf("before the core reset: EVENT_COUNT %0d FRAME_COUNT %0d OVERRUN_COUNT %0d MERGE_COUNT %0d STATUS %h",
+                   values[0], values[1], values[2], values[3], values[4]));
+    if (values[0] == 0 || (frames_done && values[1] == 0) || values[2] == 0 || values[4][1:0] != 2'b11)
+      fail("counters or flags at their reset state before the core reset");
+  endtask
+
+  // Held for STATUS_LONG_RESET_CYCLES with the reads running throughout. The
+  // bus leaves us on an ahb_hclk edge, and the crossing keeps step with that
+  // clock, so the start is moved by up to eight fabric cycles to reach any
+  // point of a transfer.
+  task automatic long_reset_with_reads();
+    realtime effect_time;
+    realtime release_time;
+
+    status_read_register.delete();
+    status_read_time.delete();
+    status_read_value.delete();
+    status_reads_stop = 0;
+    fork
+      status_reads();
+    join_none
+    wait_ahb(10 + random_range(0, 7));
+    wait_core(random_range(0, 3));
+    fork
+      core_reset(STATUS_LONG_RESET_CYCLES, 0.1 * random_range(1, 9));
+      begin
+        @(negedge core_rst_n);
+        repeat (RESET_FIRST_EDGE + 1) @(posedge core_clk);
+        effect_time = $realtime;
+        @(posedge core_rst_n);
+        release_time = $realtime;
+      end
+    join
+    wait_ahb(10);
+    status_reads_stop = 1;
+    wait (status_reads_done);
+    check_status_reads(effect_time, release_time);
+  endtask
+
+  task automatic check_frames_since_reset(input int frames);
+    logic [31:0] value;
+    read_counter(ADDR_FRAME_COUNT, value);
+    if (value != frames)
+      fail($sformatf("FRAME_COUNT %0d after the core reset, expected %0d", value, frames));
+    check_register(ADDR_OVERRUN_COUNT, 0, "OVERRUN_COUNT");
+  endtask
+
+  task automatic test_status_reset();
+    // One whole frame with traffic, then the next in progress
+    ahb_write(ADDR_GATE_DT, status_dt[0]);
+    wait_config();
+    for (int l = 0; l < LANES; l++)
+      lane_random(l, 60, 0, ROWS - 1, -1, 65);
+    start_frame();
+    wait_frame_done();
+    start_frame();
+
+    // Long core resets at random points of the status crossing. A crossing
+    // that stops in a core reset still takes the cleared snapshot when the
+    // reset lands between the first sample of the request and the capture,
+    // about one reset in three, so one reset alone may miss a stale copy.
+    for (int round = 0; round < STATUS_LONG_RESETS; round++) begin
+      for (int l = 0; l < LANES; l++)
+        lane_random(l, 60, 0, ROWS - 1, -1, 65);
+      if (round > 0) begin
+        ahb_write(ADDR_GATE_DT, status_dt[round]);
+        wait_config();
+      end
+      wait_beats(frame_position + random_range(300, 1200));
+      start_frame_ignored(1);
+      check_status_before_reset(round == 0);
+      long_reset_with_reads();
+
+      // Configuration resent and counting from 0 again
+      wait_init();
+      inject_markers();
+      wait_config();
+      start_frame();
+      check_markers(status_dt[round]);
+    end
+    wait_frame_done();
+    check_conservation();
+    check_frames_since_reset(1);
+
+    // Minimum-length core resets at random points of the status crossing,
+    // some of them far enough apart for the lanes to count again. The RTL
+    // runs watch each capture here with their own check, while the bench
+    // sees only the configuration and the counts after the last reset.
+    ahb_write(ADDR_GATE_DT, status_dt[STATUS_LONG_RESETS]);
+    wait_config();
+    for (int l = 0; l < LANES; l++)
+      lane_random(l, 60, 0, ROWS - 1, -1, 65);
+    background_stop = 0;
+    fork
+      ahb_background();
+    join_none
+    for (int i = 0; i < STATUS_SHORT_RESETS; i++) begin
+      wait_core(random_range(30, 200));
+      core_reset(CORE_RESET_MIN_CYCLES, 0.1 * random_range(0, 9));
+    end
+    background_stop = 1;
+    wait_init();
+    inject_markers();
+    wait_config();
+    start_frame();
+    check_markers(status_dt[STATUS_LONG_RESETS]);
+    wait_frame_done();
+    check_conservation();
+    check_frames_since_reset(1);
+  endtask
+
   // Counters at 65534, 65535 and beyond
   localparam int SATURATION_CASES = 14;
   int saturation_early [SATURATION_CASES] = '{65534, 65534, 65535, 65536, 65537, 65533, 65532,
@@ -2232,7 +2435,8 @@
     $asserton;
     outputs_judged = 1;
 
-    watchdog_us = (test_name == "saturation" || test_name == "reset_transfer" || test_name == "low_counts") ? 150.0 : 60.0;
+    watchdog_us = (test_name == "saturation" || test_name == "reset_transfer" || test_name == "low_counts" ||
+                   test_name == "status_reset") ? 150.0 : 60.0;
     // +then=NAME runs a directed case of revision B after the run's own test,
     // so that the twelve runs that the bench may hold carry both cases.
     if (!$value$plusargs("then=%s", then_name))
@@ -2241,6 +2445,8 @@
       watchdog_us += 70.0;
     else if (then_name == "low_counts")
       watchdog_us += 160.0;
+    else if (then_name == "status_reset")
+      watchdog_us += 150.0;
     else if (then_name != "")
       fail($sformatf("no directed case named %s", then_name));
     fork
@@ -2266,6 +2472,7 @@
       "queues": test_queues();
       "merge": test_merge();
       "reset_sweep": test_reset_sweep();
+      "status_reset": test_status_reset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     // A frame without traffic first reads out what the run's own test left,
@@ -2279,6 +2486,8 @@
       test_merge();
     else if (then_name == "low_counts")
       test_low_counts();
+    else if (then_name == "status_reset")
+      test_status_reset();
     if (then_name != "")
       note($sformatf("%s: directed case %s done", test_name, then_name));
     finish_run();
--- a/tb/flim_tb_pkg.sv
+++ b/tb/flim_tb_pkg.sv
@@ -37,7 +37,7 @@
 
   // Reset lengths of the specification
   localparam int CORE_RESET_MIN_CYCLES = 20;
-  localparam int FABRIC_RESET_MIN_CYCLES = 2;
+  localparam int FABRIC_RESET_MIN_CYCLES = 4;
   localparam int INIT_CLEAR_CYCLES = 128;
 
   // Latency bounds
