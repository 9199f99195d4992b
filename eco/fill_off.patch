diff -ruN a/rtl/lanyard_ntb.sv b/rtl/lanyard_ntb.sv
--- a/rtl/lanyard_ntb.sv
+++ b/rtl/lanyard_ntb.sv
@@ -72,6 +72,7 @@
   logic                           core_err;
 
   logic [1:0][5:0]                shift;
+  logic [1:0]                     fill_off;
   logic [1:0]                     win_req;
   logic                           win_write;
   logic [1:0][9:0]                win_index;
@@ -149,6 +150,7 @@
     .rdata            (core_rdata),
     .err              (core_err),
     .shift            (shift),
+    .fill_off         (fill_off),
     .win_req          (win_req),
     .win_write        (win_write),
     .win_index        (win_index),
@@ -191,6 +193,7 @@
     .ats_rx_ready       (fab_ats_rx_ready),
     .ats_rx_msg         (fab_ats_rx_msg),
     .shift              (shift[0]),
+    .fill_off           (fill_off[0]),
     .win_req            (win_req[0]),
     .win_write          (win_write),
     .win_index          (win_index[0]),
@@ -236,6 +239,7 @@
     .ats_rx_ready       (host_ats_rx_ready),
     .ats_rx_msg         (host_ats_rx_msg),
     .shift              (shift[1]),
+    .fill_off           (fill_off[1]),
     .win_req            (win_req[1]),
     .win_write          (win_write),
     .win_index          (win_index[1]),
diff -ruN a/rtl/ntb_dir.sv b/rtl/ntb_dir.sv
--- a/rtl/ntb_dir.sv
+++ b/rtl/ntb_dir.sv
@@ -21,6 +21,7 @@
   output logic         ats_rx_ready,
   input  logic [127:0] ats_rx_msg,
   input  logic [5:0]   shift,
+  input  logic         fill_off,
   input  logic         win_req,
   input  logic         win_write,
   input  logic [9:0]   win_index,
@@ -417,6 +418,7 @@
     .fill_candidate     (fill_candidate),
     .fill_result        (fill_result),
     .fill_stale         (fill_stale),
+    .fill_off           (fill_off),
     .fill_consume       (fill_consume),
     .fill_update        (fill_write),
     .fill_set           (fill_key[7:0]),
diff -ruN a/rtl/ntb_pkg.sv b/rtl/ntb_pkg.sv
--- a/rtl/ntb_pkg.sv
+++ b/rtl/ntb_pkg.sv
@@ -133,6 +133,7 @@
   localparam logic [7:0] REG_CNT_INVALIDATIONS = 8'h30;
   localparam logic [7:0] REG_ATS_DROPS = 8'h34;
   localparam logic [7:0] REG_OCCUPANCY = 8'h38;
+  localparam logic [7:0] REG_CTRL = 8'h3C;
 
   localparam int COUNTERS = 6;
 
diff -ruN a/rtl/ntb_ptt.sv b/rtl/ntb_ptt.sv
--- a/rtl/ntb_ptt.sv
+++ b/rtl/ntb_ptt.sv
@@ -47,6 +47,7 @@
   output logic [7:0]  fill_candidate,
   output logic [44:0] fill_result,
   output logic        fill_stale,
+  input  logic        fill_off,
   input  logic        fill_consume,
   input  logic        fill_update,
   input  logic [7:0]  fill_set,
@@ -534,13 +535,14 @@
 
   // A fill whose entry has been marked stale by the time it reaches C1 is dropped. The mark is
   // sampled a cycle early: a later invalidation gets its read slot after the fill's slot,
-  // so its clear removes the fill.
+  // so its clear removes the fill. While fills are off every fill is dropped as a stale one,
+  // and the entry is still released after its slot.
   always_ff @(posedge clk) begin
     if (rst) begin
       fill_stale <= 1'b0;
     end
     else begin
-      fill_stale <= |(stale & fill_select);
+      fill_stale <= |(stale & fill_select) | fill_off;
     end
   end
 
diff -ruN a/rtl/ntb_regs.sv b/rtl/ntb_regs.sv
--- a/rtl/ntb_regs.sv
+++ b/rtl/ntb_regs.sv
@@ -16,6 +16,7 @@
   output logic [31:0]              rdata,
   output logic                     err,
   output logic [1:0][5:0]          shift,
+  output logic [1:0]               fill_off,
   output logic [1:0]               win_req,
   output logic                     win_write,
   output logic [1:0][9:0]          win_index,
@@ -84,6 +85,9 @@
   logic [SELECTS-1:0]             select_next;
   logic                           direction_next;
   logic                           shift_invalid;
+  logic                           ctrl_selected;
+  logic                           ctrl_select;
+  logic                           ctrl_write;
   logic                           error_next;
   logic [SELECTS-1:0]             select;
   logic                           direction;
@@ -178,6 +182,11 @@
   assign direction_next = access_addr[9];
   assign shift_invalid = (access_wdata[5:0] < 6'(SHIFT_MIN)) || (access_wdata[5:0] > 6'(SHIFT_MAX));
 
+  // The control register is decoded apart from the select, so its address errs in the decode like
+  // an unlisted one. Its own select clears that error at the answer.
+  assign ctrl_selected = ((access_addr[15:8] == REG_H2F_BASE[15:8]) || (access_addr[15:8] == REG_F2H_BASE[15:8]))
+                      && (access_addr[7:0] == REG_CTRL);
+
   // ERROR CASES
   always_comb begin
     error_next = 1'b0;
@@ -201,6 +210,7 @@
   // The decode is registered every cycle and is settled one cycle after the capture.
   always_ff @(posedge clk) begin
     select <= select_next;
+    ctrl_select <= ctrl_selected;
     direction <= direction_next;
     error <= error_next;
   end
@@ -286,6 +296,17 @@
     end
   end
 
+  // CONTROL REGISTER
+  assign ctrl_write = (state == EXECUTE) && access_write && ctrl_select;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fill_off <= '0;
+    end else if (ctrl_write) begin
+      fill_off[direction] <= access_wdata[0];
+    end
+  end
+
   // MEMORY TEST START
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -409,6 +430,7 @@
     if (access_write || error) begin
       read_value = '0;
     end
+    read_value[0] = read_value[0] | (ctrl_select && !access_write && fill_off[direction]);
   end
 
   // ANSWER
@@ -422,7 +444,7 @@
 
   always_ff @(posedge answer_clk) begin
     rdata <= read_value;
-    err <= error;
+    err <= error && !ctrl_select;
   end
 
   // MEMORY TEST SUMMARY
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -24,7 +24,9 @@
   +test=resets,+seed=7 \
   +test=bist,+seed=8 \
   +test=random,+seed=1 \
-  +test=random,+seed=2
+  +test=random,+seed=2 \
+  +test=control,+seed=9 \
+  +test=bist_restart,+seed=11
 
 .PHONY: bench bench-build
 
diff -ruN a/tb/ntb_ref_model.sv b/tb/ntb_ref_model.sv
--- a/tb/ntb_ref_model.sv
+++ b/tb/ntb_ref_model.sv
@@ -6,6 +6,12 @@
   // Completion edges kept per key; older ones no longer decide anything.
   localparam int HISTORY_DEPTH = 32;
 
+  // A fill takes its cache slot within this many cycles of its completion. Fills go one at a
+  // time behind the PTT's requests, and a global invalidation received before them takes 256
+  // slots first.
+  localparam int FILL_DELAY_CYCLES = 400;
+  localparam int FILL_DELAY_CYCLES_GLOBAL = 2000;
+
   // CHECK REPORTING
   int failure_count = 0;
   int failure_printed = 0;
@@ -68,6 +74,7 @@
     ntb_version versions[$];
     bit         perms_fixed;
     bit [4:0]   fixed_perms;
+    bit         held_maybe;     // a PTT entry may hold a result that the cache did not take
   endclass
 
   // ONE ACCEPTED HEADER
@@ -105,6 +112,20 @@
     bit [127:0] commit_entry;
     bit         commit_new_seen;
 
+    // CTRL as last written, and a write that has not been acknowledged yet
+    bit     fill_off;
+    bit     fill_off_known = 1'b1;
+    bit     ctrl_writing;
+    bit     fill_off_next;
+    longint last_global_ir = -1;
+
+    // successful completions of the last cycles, with whether their fill is written:
+    // 0 written, 1 not written, 2 either
+    bit [81:0] recent_key[$];
+    longint    recent_edge[$];
+    int        recent_fill[$];
+    longint    fills_suppressed;
+
     // keys and translations
     ntb_key_state keys[bit [81:0]];
     ntb_version   versions[bit [39:0]];
@@ -278,6 +299,80 @@
       commit_active = 1'b0;
     endfunction
 
+    // CTRL
+    // Every fill whose slot comes after reg_ack obeys the new FILL_OFF, and a fill in flight
+    // during the write may obey either. The slot follows the completion within the fill delay,
+    // so completions received from that long before the request to the acknowledge decide nothing.
+    function int fill_delay(longint now);
+      if (last_global_ir >= 0 && now - last_global_ir < FILL_DELAY_CYCLES_GLOBAL)
+        return FILL_DELAY_CYCLES_GLOBAL;
+      return FILL_DELAY_CYCLES;
+    endfunction
+
+    function int fill_outcome();
+      if (!fill_off_known || (ctrl_writing && fill_off_next != fill_off))
+        return 2;
+      return fill_off ? 1 : 0;
+    endfunction
+
+    function void make_fill_uncertain(bit [81:0] key, int outcome);
+      ntb_key_state state;
+      int set;
+      state = get_key(key);
+      state.present_certain = 1'b0;
+      state.settled = 1'b0;
+      if (outcome == 1) begin
+        state.absent_certain = 1'b0;
+        set = int'(key_set(key));
+        set_fills[set]++;
+        if (set_fills[set] > 8)
+          mark_set_uncertain(set);
+      end
+    endfunction
+
+    function void begin_ctrl_write(bit [31:0] value, longint now);
+      ctrl_writing = 1'b1;
+      fill_off_next = value[0];
+      if (fill_off_known && fill_off_next == fill_off)
+        return;
+      foreach (recent_edge[i])
+        if (recent_edge[i] >= now - longint'(fill_delay(now)) && recent_fill[i] != 2) begin
+          make_fill_uncertain(recent_key[i], recent_fill[i]);
+          recent_fill[i] = 2;
+        end
+    endfunction
+
+    // an answer with reg_err had no effect
+    function void end_ctrl_write(bit error);
+      if (!ctrl_writing)
+        return;
+      ctrl_writing = 1'b0;
+      if (error)
+        return;
+      fill_off = fill_off_next;
+      fill_off_known = 1'b1;
+    endfunction
+
+    // A register reset dropped the answer; the core may still have made the write.
+    function void abort_ctrl_write();
+      if (!ctrl_writing)
+        return;
+      ctrl_writing = 1'b0;
+      if (fill_off_next != fill_off)
+        fill_off_known = 1'b0;
+    endfunction
+
+    function void push_recent(bit [81:0] key, longint now, int outcome);
+      while (recent_edge.size() != 0 && recent_edge[0] < now - FILL_DELAY_CYCLES_GLOBAL) begin
+        void'(recent_key.pop_front());
+        void'(recent_edge.pop_front());
+        void'(recent_fill.pop_front());
+      end
+      recent_key.push_back(key);
+      recent_edge.push_back(now);
+      recent_fill.push_back(outcome);
+    endfunction
+
     // HEADER ACCEPTED
     function void on_accept(bit [127:0] hdr, bit [31:0] sb, longint now);
       ntb_expected item;
@@ -308,7 +403,7 @@
         state = keys[item.key[0]];
         item.determined_miss = state.absent_certain;
         item.determined_hit = state.present_certain && state.settled;
-        item.request_required = state.absent_certain && state.open_requests == 0;
+        item.request_required = state.absent_certain && state.open_requests == 0 && !state.held_maybe;
       end
       expected.push_back(item);
       accepted++;
@@ -580,6 +675,7 @@
         state.absent_certain = 1'b1;
         state.present_certain = 1'b0;
         state.settled = 1'b0;
+        state.held_maybe = 1'b0;
       end
     endfunction
 
@@ -656,6 +752,7 @@
       bit must_discard;
       bit may_discard;
       int set;
+      int outcome;
       tag = msg[13:4];
       if (!requests.exists(tag) || requests[tag].answered ||
           requests[tag].reset_count != reset_count) begin
@@ -685,11 +782,18 @@
         version.delivery_edge.push_back(now);
         version.delivery_reset.push_back(reset_count);
         set = int'(key_set(request.key));
-        set_fills[set]++;
-        if (set_fills[set] > 8)
-          mark_set_uncertain(set);
-        state.absent_certain = 1'b0;
-        state.present_certain = !may_discard && !set_uncertain[set];
+        outcome = fill_outcome();
+        push_recent(request.key, now, outcome);
+        if (outcome != 1) begin
+          set_fills[set]++;
+          if (set_fills[set] > 8)
+            mark_set_uncertain(set);
+          state.absent_certain = 1'b0;
+          state.present_certain = outcome == 0 && !may_discard && !set_uncertain[set];
+        end else begin
+          fills_suppressed++;
+        end
+        state.held_maybe = 1'b1;
         state.settled = 1'b0;
         state.last_success_edge = now;
       end else begin
@@ -726,6 +830,7 @@
         if (invalidation.covered[c].ir_edge < 0)
           invalidation.covered[c].ir_edge = now;
       if (invalidation.global_flag) begin
+        last_global_ir = now;
         foreach (keys[k])
           invalidate_key(keys[k], now);
         foreach (set_fills[s]) begin
@@ -760,8 +865,16 @@
         keys[k].last_success_edge = -1;
         keys[k].last_request_edge = -1;
         keys[k].fail_edges.delete();
+        keys[k].held_maybe = 1'b0;
       end
       open_requests_total = 0;
+      fill_off = 1'b0;
+      fill_off_known = 1'b1;
+      last_global_ir = -1;
+      recent_key.delete();
+      recent_edge.delete();
+      recent_fill.delete();
+      fills_suppressed = 0;
       invalidations.delete();
       foreach (itag_outstanding[i])
         itag_outstanding[i] = 1'b0;
@@ -799,10 +912,22 @@
                        requests_seen, discards, drops, invalidation_completions);
     endfunction
 
+    // With the PTT empty no entry holds a result any more.
     function void settle();
-      foreach (keys[k])
+      foreach (keys[k]) begin
         if (keys[k].present_certain)
           keys[k].settled = 1'b1;
+        keys[k].held_maybe = 1'b0;
+      end
+    endfunction
+
+    // after a settle: a header to the key hits, or misses and requests
+    function bit certain_hit(bit [81:0] key);
+      return get_key(key).present_certain && get_key(key).settled;
+    endfunction
+
+    function bit certain_request(bit [81:0] key);
+      return get_key(key).absent_certain && !get_key(key).held_maybe && get_key(key).open_requests == 0;
     endfunction
 
     function bit quiet();
diff -ruN a/tb/ntb_reg_driver.sv b/tb/ntb_reg_driver.sv
--- a/tb/ntb_reg_driver.sv
+++ b/tb/ntb_reg_driver.sv
@@ -12,6 +12,7 @@
   input  logic [31:0] reg_rdata,
   input  logic        reg_err
 );
+  import ntb_tb_pkg::*;
   import ntb_ref_model_pkg::*;
   import ntb_agents_pkg::*;
 
@@ -24,6 +25,34 @@
   bit        write_next = 1'b0;
   bit [15:0] addr_next = '0;
   bit [31:0] wdata_next = '0;
+  int        resets_at_start = 0;
+
+  // direction of a CTRL address, or -1
+  function automatic int ctrl_direction(bit [15:0] address);
+    for (int d = 0; d < 2; d++)
+      if (address == dir_base(d) + OFS_CTRL)
+        return d;
+    return -1;
+  endfunction
+
+  // The model follows every CTRL write and checks every CTRL read. A read that a core reset
+  // overtook may return the value from before the reset, so it is not judged.
+  function automatic void ctrl_answer(ntb_register_request request);
+    int d;
+    ntb_direction_model model;
+    d = ctrl_direction(request.address);
+    if (d < 0)
+      return;
+    model = env.model[d];
+    if (request.write) begin
+      model.end_ctrl_write(request.error);
+    end else if (model.fill_off_known && model.reset_count == resets_at_start &&
+                 (request.error || request.rdata != {31'd0, model.fill_off})) begin
+      report_failure("reg", 64'(cycle), $sformatf("%s CTRL reads %h with reg_err %b, FILL_OFF is %b",
+                                                  dir_name(d), request.rdata, request.error,
+                                                  model.fill_off));
+    end
+  endfunction
 
   initial begin
     reg_req = 1'b0;
@@ -42,6 +71,8 @@
       if ((reset_acted ? reset_edges >= 1 : reset_edges >= 2) && reg_ack !== 1'b0)
         report_failure("reg", 64'(cycle), "reg_ack is not 0 while reg_rst_n is 0");
       if (port.current != null) begin
+        if (port.current.write && ctrl_direction(port.current.address) >= 0)
+          env.model[ctrl_direction(port.current.address)].abort_ctrl_write();
         port.current.aborted = 1'b1;
         port.current.done = 1'b1;
         port.current = null;
@@ -62,6 +93,12 @@
           if (reset_acted && port.queue.size() != 0) begin
             port.current = port.queue.pop_front();
             port.current.start_cycle = 64'(cycle);
+            if (ctrl_direction(port.current.address) >= 0) begin
+              resets_at_start = env.model[ctrl_direction(port.current.address)].reset_count;
+              if (port.current.write)
+                env.model[ctrl_direction(port.current.address)].begin_ctrl_write(port.current.wdata,
+                                                                                 64'(cycle));
+            end
             req_next = 1'b1;
             write_next = port.current.write;
             addr_next = port.current.address;
@@ -77,6 +114,7 @@
             if ($isunknown({reg_rdata, reg_err}))
               report_failure("reg", 64'(cycle), $sformatf("unknown reg_rdata or reg_err on the ack of %h",
                                                            port.current.address));
+            ctrl_answer(port.current);
             req_next = 1'b0;
             state = WAIT_RELEASE;
           end
diff -ruN a/tb/ntb_tb_pkg.sv b/tb/ntb_tb_pkg.sv
--- a/tb/ntb_tb_pkg.sv
+++ b/tb/ntb_tb_pkg.sv
@@ -29,6 +29,7 @@
   localparam bit [15:0] OFS_CNT_INVALIDATIONS = 16'h30;
   localparam bit [15:0] OFS_ATS_DROPS         = 16'h34;
   localparam bit [15:0] OFS_OCCUPANCY         = 16'h38;
+  localparam bit [15:0] OFS_CTRL              = 16'h3C;
 
   localparam bit [31:0] ID_VALUE = 32'h4E544231;
   localparam int STALL_QUEUE_MACRO_ENTRIES = 128;
diff -ruN a/tb/ntb_test_bist.svh b/tb/ntb_test_bist.svh
--- a/tb/ntb_test_bist.svh
+++ b/tb/ntb_test_bist.svh
@@ -125,3 +125,80 @@
     check_counters(H2F);
     check_counters(F2H);
   endtask
+
+  // ========================================================================================
+  // MEMORY TEST STARTED AGAIN
+  // ========================================================================================
+
+  task automatic start_memory_test(bit [7:0] controllers, output longint start_cycle);
+    ntb_register_request request;
+    request = queue_access(1'b1, REG_MBIST_START, 32'(controllers));
+    wait_access(request, 5000);
+    check(!request.error && !request.aborted,
+          $sformatf("MBIST_START %h refused in the memory test mode", controllers));
+    start_cycle = request.start_cycle;
+  endtask
+
+  task automatic expect_memory_test_passed(string what);
+    check(mbist_done === 1'b1 && mbist_fail === 1'b0,
+          $sformatf("%s: mbist_done %b mbist_fail %b", what, mbist_done, mbist_fail));
+    reg_expect(REG_MBIST_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF);
+    reg_expect(REG_MBIST_DONE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    reg_expect(REG_MBIST_DONE_HI, 32'h0000_3FFF, 32'hFFFF_FFFF);
+    reg_expect(REG_MBIST_FAIL_LO, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(REG_MBIST_FAIL_HI, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // A start reaches the controllers about 11 cycles after its request. With 256 words, element 1
+  // (read 0, write 1 up) runs from 257 to 768 cycles after the start and element 3 (read 0,
+  // write 1 down) from 1281 to 1792. In both the write data registers hold 1 from the read before
+  // each write, so a start there makes the first write of element 0 change the data in its own
+  // cycle.
+  task automatic test_bist_restart();
+    longint started;
+    bit [31:0] status;
+
+    reset_into_mode(1'b1);
+    wait_cycles(300);
+
+    announce("restart_in_element_1");
+    start_memory_test(8'hFF, started);
+    wait_until(started + 500);
+    start_memory_test(8'hFF, started);
+
+    announce("restart_in_element_3");
+    wait_until(started + 1500);
+    start_memory_test(8'hFF, started);
+    wait_controllers(8'hFF, 20000);
+    wait_cycles(4);
+    expect_memory_test_passed("March C- started again in elements 1 and 3");
+
+    // the window groups alone, while the others run on
+    announce("restart_one_group");
+    start_memory_test(8'hFF, started);
+    wait_until(started + 500);
+    start_memory_test(8'h11, started);
+    wait_until(started + 2250);
+    reg_read(REG_MBIST_STATUS, status);
+    check(status == 32'h0000_00EE && mbist_done === 1'b0,
+          $sformatf("MBIST_STATUS %h and mbist_done %b with the window groups started again, 0xEE and 0 expected",
+                    status, mbist_done));
+    wait_controllers(8'hFF, 20000);
+    wait_cycles(4);
+    expect_memory_test_passed("window groups started again in element 1");
+
+    // FUNCTIONAL MODE AGAIN
+    announce("traffic_after_test");
+    reset_into_mode(1'b0);
+    wait_running(2000);
+    reg_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(REG_STATUS, 32'h1, 32'hF);
+    setup_both(28);
+    fork
+      preload(H2F, 1, 0, 32);
+      preload(F2H, 1, 0, 32);
+    join
+    wait_quiet(20000);
+    check_counters(H2F);
+    check_counters(F2H);
+  endtask
diff -ruN a/tb/ntb_test_control.svh b/tb/ntb_test_control.svh
--- a/tb/ntb_test_control.svh
+++ b/tb/ntb_test_control.svh
@@ -0,0 +1,497 @@
+  // ========================================================================================
+  // CTRL AND FILLS OFF
+  // ========================================================================================
+
+  // The register driver tells the model of every CTRL write and checks every CTRL read.
+  task automatic set_fill_off(int dir, bit value);
+    reg_write(dir_base(dir) + OFS_CTRL, 32'(value));
+  endtask
+
+  task automatic wait_until(longint until_cycle);
+    while (longint'(cycle) < until_cycle)
+      @(posedge clk);
+  endtask
+
+  // One header to each page after a settle. A page that must hit adds a hit and no request, one
+  // that must miss adds a Translation Request and no hit.
+  task automatic revisit_pages(int dir, int window, int offsets[$], bit hit_expected, string what);
+    bit [31:0] hits_before;
+    bit [31:0] hits_after;
+    int requests_before[$];
+    bit [81:0] key;
+    read_counter(dir, OFS_CNT_HITS, hits_before);
+    foreach (offsets[i]) begin
+      key = key_of(dir, window, offsets[i]);
+      requests_before.push_back(env.model[dir].request_count(key));
+      send_read(dir, window, offsets[i]);
+    end
+    wait_direction_quiet(dir, 5000);
+    read_counter(dir, OFS_CNT_HITS, hits_after);
+    foreach (offsets[i]) begin
+      key = key_of(dir, window, offsets[i]);
+      check(env.model[dir].request_count(key) == requests_before[i] + (hit_expected ? 0 : 1),
+            $sformatf("%s %s: page %h sent %0d Translation Requests, %s expected", dir_name(dir), what,
+                      key_page(key), env.model[dir].request_count(key) - requests_before[i],
+                      hit_expected ? "a hit" : "one"));
+    end
+    check(hits_after - hits_before == (hit_expected ? 32'(offsets.size()) : 32'd0),
+          $sformatf("%s %s: CNT_HITS rose by %0d for %0d headers that must %s", dir_name(dir), what,
+                    hits_after - hits_before, offsets.size(), hit_expected ? "hit" : "miss"));
+  endtask
+
+  // reset value, read and write, bits above FILL_OFF, and the addresses around it
+  task automatic case_ctrl_access();
+    bit [15:0] unlisted[8];
+    bit [15:0] misaligned[4];
+    unlisted = '{16'h003C, 16'h033C, 16'h113C, 16'h813C, 16'h0140, 16'h01BC, 16'h0240, 16'h027C};
+    misaligned = '{16'h013D, 16'h013E, 16'h023D, 16'h023F};
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+
+    // each direction on its own
+    reg_write(dir_base(H2F) + OFS_CTRL, 32'h1);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    reg_write(dir_base(F2H) + OFS_CTRL, 32'hFFFF_FFFF);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+
+    // bits 31:1 read 0 and are ignored
+    reg_write(dir_base(H2F) + OFS_CTRL, 32'hFFFF_FFFE);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+    reg_write(dir_base(F2H) + OFS_CTRL, 32'h8000_0002);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    reg_write(dir_base(H2F) + OFS_CTRL, 32'h5A5A_A5A5);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+
+    // The neighbours answer with reg_err and change neither direction's CTRL: writes of 0 while
+    // h2f holds 1, then writes of 1 while f2h holds 0.
+    foreach (unlisted[i])
+      reg_expect_error(1'b0, unlisted[i], '0);
+    foreach (misaligned[i])
+      reg_expect_error(1'b0, misaligned[i], '0);
+    foreach (unlisted[i])
+      reg_expect_error(1'b1, unlisted[i], 32'h0);
+    foreach (misaligned[i])
+      reg_expect_error(1'b1, misaligned[i], 32'h0);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h1, 32'hFFFF_FFFF);
+    foreach (unlisted[i])
+      reg_expect_error(1'b1, unlisted[i], 32'hFFFF_FFFF);
+    foreach (misaligned[i])
+      reg_expect_error(1'b1, misaligned[i], 32'h1);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+
+    // the registers beside it keep their outcome
+    for (int d = 0; d < 2; d++) begin
+      reg_expect_error(1'b1, dir_base(d) + OFS_OCCUPANCY, 32'h1);
+      reg_expect(dir_base(d) + OFS_SHIFT, 32'(env.model[d].shift), 32'hFFFF_FFFF);
+      reg_expect(dir_base(d) + OFS_OCCUPANCY, 32'h0, 32'hFFFF_FFFF);
+    end
+    reg_write(dir_base(H2F) + OFS_CTRL, 32'h0);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+  endtask
+
+  // pages of window 2 missed in the last fill case, per direction
+  int off_pages[2][$];
+
+  // Three misses to each page merge into one request. Their completions arrive while a held miss
+  // of another page stands at the head of the stall queue, so no waiter leaves and the entries
+  // keep their results. One more header to each page then merges into its entry without a
+  // request. At FILL_OFF 1 none of the headers hits.
+  task automatic case_fill_off_misses(int dir, bit off, int count);
+    bit [81:0] key;
+    bit [81:0] blocker;
+    bit [31:0] hits_before;
+    bit [31:0] hits_after;
+    bit [31:0] misses_before;
+    bit [31:0] misses_after;
+    longint at;
+    off_pages[dir].delete();
+    read_counter(dir, OFS_CNT_HITS, hits_before);
+    read_counter(dir, OFS_CNT_MISSES, misses_before);
+    blocker = key_of(dir, 2, fresh_page(dir));
+    env.ats[dir].held_keys[blocker] = 1'b1;
+    send(dir, make_header(dir, 2, int'(key_page(blocker) & 45'hFFFF), 1'b0, 1'b0, 1'b0));
+    wait_pending(dir, blocker, 1, 3000);
+    for (int i = 0; i < count; i++) begin
+      off_pages[dir].push_back(fresh_page(dir));
+      key = key_of(dir, 2, off_pages[dir][i]);
+      env.ats[dir].held_keys[key] = 1'b1;
+      for (int j = 0; j < 3; j++)
+        send(dir, make_header(dir, 2, off_pages[dir][i], j == 1, 1'b0, 1'b0));
+    end
+    foreach (off_pages[dir][i])
+      wait_pending(dir, key_of(dir, 2, off_pages[dir][i]), 1, 3000);
+    at = longint'(cycle) + 4;
+    foreach (off_pages[dir][i]) begin
+      key = key_of(dir, 2, off_pages[dir][i]);
+      env.ats[dir].held_keys.delete(key);
+      void'(env.ats[dir].release_key(key, 1'b1, 1'b0, at + longint'(2 * i)));
+    end
+    wait_until(at + 40 + 2 * count);
+    foreach (off_pages[dir][i])
+      send_read(dir, 2, off_pages[dir][i]);
+    wait_cycles(40);
+    env.ats[dir].held_keys.delete(blocker);
+    void'(env.ats[dir].release_key(blocker, 1'b1, 1'b0, 0));
+    wait_direction_quiet(dir, 5000);
+    read_counter(dir, OFS_CNT_HITS, hits_after);
+    read_counter(dir, OFS_CNT_MISSES, misses_after);
+    foreach (off_pages[dir][i]) begin
+      key = key_of(dir, 2, off_pages[dir][i]);
+      check(env.model[dir].request_count(key) == 1,
+            $sformatf("%s FILL_OFF %b: %0d Translation Requests for page %h, whose entry held it",
+                      dir_name(dir), off, env.model[dir].request_count(key), key_page(key)));
+    end
+    if (off)
+      check(hits_after == hits_before && misses_after - misses_before == 32'(4 * count + 1),
+            $sformatf("%s FILL_OFF 1: CNT_HITS rose by %0d and CNT_MISSES by %0d for %0d misses",
+                      dir_name(dir), hits_after - hits_before, misses_after - misses_before,
+                      4 * count + 1));
+  endtask
+
+  // Eight translations of one set, cached at FILL_OFF 0, and eight other pages of the set
+  int full_set[2];
+
+  function automatic int full_set_page(int dir, int i);
+    return ((i + 1) << 8) | full_set[dir];
+  endfunction
+
+  task automatic fill_full_set(int dir);
+    full_set[dir] = fresh_set(dir);
+    for (int i = 0; i < 8; i++)
+      send_read(dir, 6, full_set_page(dir, i));
+    wait_direction_quiet(dir, 5000);
+  endtask
+
+  task automatic misses_to_full_set(int dir);
+    for (int i = 8; i < 16; i++)
+      send_read(dir, 6, full_set_page(dir, i));
+    wait_direction_quiet(dir, 5000);
+  endtask
+
+  // Cached translations hit while FILL_OFF is 1.
+  task automatic case_cached_still_hit(int dir);
+    bit [31:0] hits_before;
+    bit [31:0] hits_after;
+    longint requests_before;
+    read_counter(dir, OFS_CNT_HITS, hits_before);
+    requests_before = env.model[dir].requests_seen;
+    for (int i = 0; i < 32; i++)
+      send(dir, make_header(dir, 1, i % 16, rng.chance(30), 1'b0, 1'b0));
+    wait_direction_quiet(dir, 5000);
+    read_counter(dir, OFS_CNT_HITS, hits_after);
+    check(hits_after - hits_before == 32 && env.model[dir].requests_seen == requests_before,
+          $sformatf("%s FILL_OFF 1: 32 headers to cached pages gave %0d hits and %0d requests",
+                    dir_name(dir), hits_after - hits_before,
+                    env.model[dir].requests_seen - requests_before));
+  endtask
+
+  // An invalidation of a cached page, and one that passes the old completion of a pending page,
+  // while FILL_OFF is 1. Both pages then miss and are translated, and stay uncached.
+  int inval_page[2];
+
+  task automatic case_fill_off_invalidation(int dir);
+    bit [81:0] key;
+    int requests_before;
+    longint at;
+    key = key_of(dir, 1, 3);
+    requests_before = env.model[dir].request_count(key);
+    env.ats[dir].invalidate(key);
+    wait_direction_quiet(dir, 5000);
+    send_read(dir, 1, 3);
+    send_read(dir, 1, 3);
+    wait_direction_quiet(dir, 5000);
+    check(env.model[dir].request_count(key) == requests_before + 1,
+          $sformatf("%s FILL_OFF 1: the invalidated page sent %0d requests for two headers", dir_name(dir),
+                    env.model[dir].request_count(key) - requests_before));
+
+    inval_page[dir] = fresh_page(dir);
+    key = key_of(dir, 2, inval_page[dir]);
+    env.ats[dir].held_keys[key] = 1'b1;
+    send_read(dir, 2, inval_page[dir]);
+    send_read(dir, 2, inval_page[dir]);
+    wait_pending(dir, key, 1, 3000);
+    at = longint'(cycle) + 6;
+    env.ats[dir].held_keys.delete(key);
+    env.ats[dir].invalidate_at(key, at);
+    void'(env.ats[dir].release_key(key, 1'b1, 1'b1, at + 3));
+    wait_direction_quiet(dir, 5000);
+    check(env.model[dir].request_count(key) == 2,
+          $sformatf("%s FILL_OFF 1: the stale entry sent %0d requests, two expected", dir_name(dir),
+                    env.model[dir].request_count(key)));
+  endtask
+
+  // Misses to fresh pages, one every 10 cycles, answered 20 to 60 cycles later, with a CTRL
+  // write in the middle. After a settle the model knows the pages whose fill obeyed a known
+  // value: completions received a fill delay before the request, and after reg_ack.
+  int flight_pages[2][$];
+
+  task automatic case_ctrl_write_in_flight(int dir, bit value);
+    longint start;
+    flight_pages[dir].delete();
+    start = longint'(cycle) + 4;
+    for (int i = 0; i < 120; i++) begin
+      flight_pages[dir].push_back(fresh_page(dir));
+      send_at(dir, make_header(dir, 2, flight_pages[dir][i], rng.chance(30), 1'b0, 1'b0),
+              start + longint'(10 * i));
+    end
+    wait_until(start + 600);
+    set_fill_off(dir, value);
+    wait_direction_quiet(dir, 10000);
+  endtask
+
+  task automatic check_ctrl_write_in_flight(int dir, bit value);
+    int cached[$];
+    int uncached[$];
+    int either;
+    bit [81:0] key;
+    either = 0;
+    foreach (flight_pages[dir][i]) begin
+      key = key_of(dir, 2, flight_pages[dir][i]);
+      if (env.model[dir].certain_hit(key))
+        cached.push_back(flight_pages[dir][i]);
+      else if (env.model[dir].certain_request(key))
+        uncached.push_back(flight_pages[dir][i]);
+      else
+        either++;
+    end
+    $display("CTRL %s FILL_OFF to %b with fills in flight: %0d pages cached, %0d not, %0d either",
+             dir_name(dir), value, cached.size(), uncached.size(), either);
+    check(cached.size() >= 10 && uncached.size() >= 10,
+          $sformatf("%s: only %0d pages certainly cached and %0d certainly not around the CTRL write",
+                    dir_name(dir), cached.size(), uncached.size()));
+    revisit_pages(dir, 2, cached, 1'b1, value ? "filled before FILL_OFF rose" : "filled after FILL_OFF fell");
+    revisit_pages(dir, 2, uncached, 1'b0, value ? "completed after FILL_OFF rose" : "completed before FILL_OFF fell");
+  endtask
+
+  task automatic test_control();
+    int pages[$];
+
+    // REGISTER
+    announce("ctrl_access");
+    case_ctrl_access();
+
+    setup_both(28);
+    program_more_windows();
+    fork
+      preload(H2F, 1, 0, 16);
+      preload(F2H, 1, 0, 16);
+    join
+    wait_quiet(20000);
+    fork
+      fill_full_set(H2F);
+      fill_full_set(F2H);
+    join
+    settle();
+
+    // MISSES AT FILL_OFF 1, h2f alone and then both
+    announce("fill_off_misses");
+    set_fill_off(H2F, 1'b1);
+    fork
+      case_fill_off_misses(H2F, 1'b1, 6);
+      case_fill_off_misses(F2H, 1'b0, 6);
+    join
+    settle();
+    fork
+      revisit_pages(H2F, 2, off_pages[H2F], 1'b0, "FILL_OFF 1, entry released");
+      revisit_pages(F2H, 2, off_pages[F2H], 1'b1, "FILL_OFF 0, entry released");
+    join
+    set_fill_off(F2H, 1'b1);
+    fork
+      case_fill_off_misses(H2F, 1'b1, 6);
+      case_fill_off_misses(F2H, 1'b1, 6);
+    join
+    settle();
+    fork
+      revisit_pages(H2F, 2, off_pages[H2F], 1'b0, "FILL_OFF 1, entry released");
+      revisit_pages(F2H, 2, off_pages[F2H], 1'b0, "FILL_OFF 1, entry released");
+    join
+
+    // CACHED BEFORE FILL_OFF ROSE
+    announce("cached_before_fill_off");
+    fork
+      case_cached_still_hit(H2F);
+      case_cached_still_hit(F2H);
+    join
+
+    // A full set keeps its eight ways through eight more misses to it.
+    announce("full_set_under_fill_off");
+    fork
+      misses_to_full_set(H2F);
+      misses_to_full_set(F2H);
+    join
+    settle();
+    for (int d = 0; d < 2; d++) begin
+      pages.delete();
+      for (int i = 0; i < 8; i++)
+        pages.push_back(full_set_page(d, i));
+      revisit_pages(d, 6, pages, 1'b1, "full set cached before FILL_OFF rose");
+      pages.delete();
+      for (int i = 8; i < 16; i++)
+        pages.push_back(full_set_page(d, i));
+      revisit_pages(d, 6, pages, 1'b0, "full set, missed under FILL_OFF");
+    end
+
+    announce("invalidation_under_fill_off");
+    fork
+      case_fill_off_invalidation(H2F);
+      case_fill_off_invalidation(F2H);
+    join
+    settle();
+    for (int d = 0; d < 2; d++) begin
+      pages.delete();
+      pages.push_back(3);
+      revisit_pages(d, 1, pages, 1'b0, "invalidated under FILL_OFF");
+      pages.delete();
+      pages.push_back(inval_page[d]);
+      revisit_pages(d, 2, pages, 1'b0, "stale entry under FILL_OFF");
+    end
+
+    // FILLS RESUME
+    announce("fill_off_cleared");
+    set_fill_off(H2F, 1'b0);
+    set_fill_off(F2H, 1'b0);
+    fork
+      revisit_pages(H2F, 2, off_pages[H2F], 1'b0, "first miss after FILL_OFF fell");
+      revisit_pages(F2H, 2, off_pages[F2H], 1'b0, "first miss after FILL_OFF fell");
+    join
+    settle();
+    fork
+      revisit_pages(H2F, 2, off_pages[H2F], 1'b1, "filled after FILL_OFF fell");
+      revisit_pages(F2H, 2, off_pages[F2H], 1'b1, "filled after FILL_OFF fell");
+    join
+
+    // h2f raises FILL_OFF and f2h lowers it with fills in flight
+    announce("ctrl_write_in_flight");
+    set_fill_off(F2H, 1'b1);
+    fork
+      case_ctrl_write_in_flight(H2F, 1'b1);
+      case_ctrl_write_in_flight(F2H, 1'b0);
+    join
+    settle();
+    fork
+      check_ctrl_write_in_flight(H2F, 1'b1);
+      check_ctrl_write_in_flight(F2H, 1'b0);
+    join
+
+    // A core reset clears FILL_OFF, and fills are on after it.
+    announce("ctrl_after_core_reset");
+    set_fill_off(F2H, 1'b1);
+    wait_quiet(20000);
+    check_counters(H2F);
+    check_counters(F2H);
+    core_reset(8);
+    reg_expect(dir_base(H2F) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(dir_base(F2H) + OFS_CTRL, 32'h0, 32'hFFFF_FFFF);
+    setup_both(28);
+    fork
+      preload(H2F, 1, 0, 4);
+      preload(F2H, 1, 0, 4);
+    join
+    settle();
+    pages.delete();
+    for (int i = 0; i < 4; i++)
+      pages.push_back(i);
+    fork
+      revisit_pages(H2F, 1, pages, 1'b1, "filled after the core reset");
+      revisit_pages(F2H, 1, pages, 1'b1, "filled after the core reset");
+    join
+    wait_quiet(20000);
+    check_counters(H2F);
+    check_counters(F2H);
+  endtask
+
+  // ========================================================================================
+  // REVISITING STREAM
+  // ========================================================================================
+
+  real revisit_rate[2][2];
+
+  // Headers back to back to pages of window 2 that no case used, taken in turn from a cold
+  // start. The rate counts transfers between two departures well inside the stream.
+  task automatic measure_revisit(int dir, bit off, int page_count, int headers);
+    int pages[$];
+    longint start;
+    longint cycle0;
+    longint departed0;
+    longint accepted0;
+    longint cycle1;
+    longint departed1;
+    longint accepted1;
+    longint requests_before;
+    longint suppressed_before;
+    bit [31:0] hits_before;
+    bit [31:0] hits_after;
+    real rate;
+    real rate_in;
+    for (int i = 0; i < page_count; i++)
+      pages.push_back(fresh_page(dir));
+    read_counter(dir, OFS_CNT_HITS, hits_before);
+    requests_before = env.model[dir].requests_seen;
+    suppressed_before = env.model[dir].fills_suppressed;
+    start = env.model[dir].departed;
+    for (int i = 0; i < headers; i++)
+      send(dir, make_header(dir, 2, pages[i % page_count], rng.chance(30), 1'b0, 1'b0));
+    wait_departed(dir, start + 2 * longint'(page_count), 200000);
+    cycle0 = longint'(cycle);
+    departed0 = env.model[dir].departed;
+    accepted0 = env.model[dir].accepted;
+    wait_departed(dir, start + longint'(headers) - 100, 200000);
+    cycle1 = longint'(cycle);
+    departed1 = env.model[dir].departed;
+    accepted1 = env.model[dir].accepted;
+    rate = real'(departed1 - departed0) / real'(cycle1 - cycle0);
+    rate_in = real'(accepted1 - accepted0) / real'(cycle1 - cycle0);
+    if (rate_in < rate)
+      rate = rate_in;
+    revisit_rate[dir][off] = rate;
+    wait_direction_quiet(dir, 50000);
+    read_counter(dir, OFS_CNT_HITS, hits_after);
+    $display("REVISIT %s FILL_OFF %b: %0d headers over %0d pages, %0d hits, %0d Translation Requests, %0d completions not cached",
+             dir_name(dir), off, headers, page_count, hits_after - hits_before,
+             env.model[dir].requests_seen - requests_before,
+             env.model[dir].fills_suppressed - suppressed_before);
+    if (off)
+      check(hits_after == hits_before,
+            $sformatf("%s FILL_OFF 1: %0d hits on pages never cached", dir_name(dir), hits_after - hits_before));
+    else
+      check(hits_after - hits_before >= 32'(headers - 2 * page_count),
+            $sformatf("%s FILL_OFF 0: only %0d of %0d headers to %0d pages hit", dir_name(dir),
+                      hits_after - hits_before, headers, page_count));
+  endtask
+
+  // The same stream at both values, on pages not cached at its start. The figures show the cost
+  // of FILL_OFF and are not judged.
+  task automatic test_revisit();
+    setup_both(28);
+    for (int d = 0; d < 2; d++) begin
+      env.ats[d].delay_min = 30;
+      env.ats[d].delay_max = 60;
+    end
+
+    announce("revisit_fill_on");
+    fork
+      measure_revisit(H2F, 1'b0, 192, 1200);
+      measure_revisit(F2H, 1'b0, 192, 1200);
+    join
+
+    announce("revisit_fill_off");
+    set_fill_off(H2F, 1'b1);
+    set_fill_off(F2H, 1'b1);
+    fork
+      measure_revisit(H2F, 1'b1, 192, 1200);
+      measure_revisit(F2H, 1'b1, 192, 1200);
+    join
+    set_fill_off(H2F, 1'b0);
+    set_fill_off(F2H, 1'b0);
+
+    for (int d = 0; d < 2; d++) begin
+      $display("FIGURE %s_revisit_rate_fill_on %0.4f", dir_name(d), revisit_rate[d][0]);
+      $display("FIGURE %s_revisit_rate_fill_off %0.4f", dir_name(d), revisit_rate[d][1]);
+    end
+    wait_quiet(20000);
+    check_counters(H2F);
+    check_counters(F2H);
+  endtask
diff -ruN a/tb/ntb_test_registers.svh b/tb/ntb_test_registers.svh
--- a/tb/ntb_test_registers.svh
+++ b/tb/ntb_test_registers.svh
@@ -24,12 +24,13 @@
 
   // every cause of reg_err, each without effect
   task automatic case_register_errors();
-    bit [15:0] unlisted[14];
+    bit [15:0] unlisted[17];
     bit [15:0] read_only[9];
     bit [15:0] misaligned[5];
     int bad_shift[5];
-    unlisted = '{16'h000C, 16'h0010, 16'h00FC, 16'h010C, 16'h013C, 16'h0140, 16'h01FC, 16'h020C,
-                 16'h023C, 16'h0318, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};
+    unlisted = '{16'h000C, 16'h0010, 16'h00FC, 16'h010C, 16'h0140, 16'h0144, 16'h0180, 16'h01FC,
+                 16'h020C, 16'h0240, 16'h0244, 16'h02FC, 16'h0318, 16'h0400, 16'h1000, 16'h8000,
+                 16'hFFFC};
     read_only = '{REG_ID, REG_STATUS, REG_PARAMS, REG_MBIST_STATUS, REG_MBIST_DONE_LO,
                   REG_MBIST_DONE_HI, REG_MBIST_FAIL_LO, REG_MBIST_FAIL_HI, 16'h0000};
     misaligned = '{16'h0001, 16'h0102, 16'h0203, 16'h0305, 16'h0111};
diff -ruN a/tb/ntb_tests.sv b/tb/ntb_tests.sv
--- a/tb/ntb_tests.sv
+++ b/tb/ntb_tests.sv
@@ -626,6 +626,7 @@
 `include "ntb_test_resets.svh"
 `include "ntb_test_registers.svh"
 `include "ntb_test_bist.svh"
+`include "ntb_test_control.svh"
 
   initial begin
     int order;
@@ -649,6 +650,11 @@
       "resets":       test_resets();
       "registers":    test_registers();
       "bist":         test_bist();
+      "bist_restart": test_bist_restart();
+      "control": begin
+        test_control();
+        test_revisit();
+      end
       "random":       test_random();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
