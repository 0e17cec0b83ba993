diff -ruN a/rtl/top_config.sv b/rtl/top_config.sv
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -1,5 +1,10 @@
 // Configuration registers, event counters and configuration-read answers.
 //
+// CTRL[3] freezes the three event counters: while it is 1 the event registers ahead of the
+// counters load 0, so no counter counts and the events of that time are lost. A write to a
+// counter still clears it. The freeze bit is written and reset like CTRL[2], and reads back
+// through the answer register's bit 3.
+//
 // Writes take effect at issue, in order with the line writes around them. A read samples its
 // register at issue and is answered on host_fwd five edges later, in the forward slot that a
 // bank read issued in the same cycle would have used. Only one read is in flight at a time, so
@@ -43,6 +48,7 @@
   logic [BANKS-1:0]        parity_q;
   logic [BANKS-1:0]        poison_q;
   logic [BANKS-1:0]        drop_q;
+  logic                    cfg_freeze;
   logic [31:0]             parity_errors;
   logic [31:0]             poisoned_lines;
   logic [31:0]             dropped_completions;
@@ -65,6 +71,7 @@
     if (!rst_n) begin
       cfg_combine <= 1'b1;
       cfg_inject <= 1'b0;
+      cfg_freeze <= 1'b0;
       cfg_age_limit <= AGE_W'(32);
       flush <= 1'b0;
     end else begin
@@ -72,6 +79,7 @@
       if (write_valid && write_index == REG_CTRL) begin
         cfg_combine <= write_data[0];
         cfg_inject <= write_data[2];
+        cfg_freeze <= write_data[3];
       end
       if (write_valid && write_index == REG_AGE_LIMIT) begin
         cfg_age_limit <= write_data[AGE_W-1:0];
@@ -79,12 +87,16 @@
     end
   end
 
-  // event counters
+  // event counters; a frozen event register loads 0, so its counter holds
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parity_q <= '0;
       poison_q <= '0;
       drop_q <= '0;
+    end else if (cfg_freeze) begin
+      parity_q <= '0;
+      poison_q <= '0;
+      drop_q <= '0;
     end else begin
       parity_q <= ev_parity;
       poison_q <= ev_poison;
@@ -119,7 +131,7 @@
   // read answer
   always_comb begin
     case (read_index)
-      REG_CTRL: read_value = {29'b0, cfg_inject, 1'b0, cfg_combine};
+      REG_CTRL: read_value = {28'b0, cfg_freeze, cfg_inject, 1'b0, cfg_combine};
       REG_AGE_LIMIT: read_value = 32'(cfg_age_limit);
       REG_PARITY_ERRORS: read_value = parity_errors;
       REG_POISONED_LINES: read_value = poisoned_lines;
diff -ruN a/tb/wdb_ref_model.sv b/tb/wdb_ref_model.sv
--- a/tb/wdb_ref_model.sv
+++ b/tb/wdb_ref_model.sv
@@ -15,6 +15,27 @@
   localparam int REG_POISONED_LINES = 3;
   localparam int REG_DROPPED_COMPLETIONS = 4;
 
+  // counters by register index less REG_PARITY_ERRORS
+  localparam int COUNT_PARITY = 0;
+  localparam int COUNT_POISON = 1;
+  localparam int COUNT_DROP = 2;
+
+  // An event whose cause comes within this many cycles of the issue of a clear, a freeze or a
+  // release of its counter, or of a read of it, may count there or not. The cause is the forward
+  // for a parity error found by a read, the completion taken from the link for a dropped one, and
+  // the span from the issue of a line's last write to its RwD for a drain. A dropped completion
+  // meets the freeze 7 or 8 cycles after the link hands it over, the latest of these.
+  localparam int EVENT_WINDOW = 8;
+
+  // the bench sees host_wack one cycle after the issue edge of its write
+  localparam int WACK_AFTER_ISSUE = 1;
+
+  // a configuration read samples its register at issue and is seen on host_fwd this much later
+  localparam int ANSWER_AFTER_ISSUE = 6;
+
+  // cycles after a reset pin rises in which events may still come from before the reset
+  localparam int RESET_SETTLE = 48;
+
   // one accepted host write of line data
   typedef struct {
     logic [DATA_W-1:0] data;
@@ -37,7 +58,11 @@
     logic [DATA_W-1:0] data;
     logic [BE_W-1:0]   be;
     bit                poison;
+    bit                parity_bad;
     bit                completed;
+    longint            cycle;
+    int                core_epoch;
+    int                link_epoch;
   } rwd_record_t;
 
   // one accepted host read
@@ -62,8 +87,43 @@
     bit                cfg;
     longint            seq;
     bit                lost_ok;
+    int                freeze;
+    int                clear;
   } wack_record_t;
 
+  // event on its way to a counter, caused somewhere between first and last
+  typedef struct {
+    int     counter;
+    longint first;
+    longint last;
+    bit     certain;
+  } counter_event_t;
+
+  // Clear of one counter (all on rst_n) or change of the freeze, issued between first and last.
+  // A reset's last cycle is -1 until its pin rises.
+  typedef struct {
+    longint first;
+    longint last;
+    longint seq;
+    int     counter;
+    bit     value;
+  } counter_change_t;
+
+  typedef struct {
+    longint first;
+    longint last;
+    bit     link;
+  } reset_window_t;
+
+  // counter value answered to a configuration read
+  typedef struct {
+    int                counter;
+    longint            seq;
+    longint            issue;
+    longint            value;
+    logic [HTAG_W-1:0] tag;
+  } counter_read_t;
+
   class wdb_line;
     logic [ADDR_W-1:0] addr;
     write_record_t     history[$];
@@ -99,6 +159,7 @@
     // configuration registers
     bit     combine;
     bit     inject;
+    bit     freeze;
     int     age_limit;
     longint flush_count;
 
@@ -125,6 +186,14 @@
     longint       age_change_seq[$];
     int           age_change_value[$];
 
+    // counter history, checked against the answered counter reads once traffic has settled
+    counter_event_t  counter_events[$];
+    counter_change_t counter_clears[$];
+    counter_change_t freeze_changes[$];
+    reset_window_t   reset_windows[$];
+    counter_read_t   counter_reads[$];
+    int              counter_reads_checked;
+
     int errors;
 
     // what the checkers saw, for the run summary
@@ -151,12 +220,14 @@
       last_forward_seq = -1;
       parity_errors_seen = 0;
       poisoned_rwds_seen = 0;
+      counter_reads_checked = 0;
       reset_registers();
     endfunction
 
     function void reset_registers();
       combine = 1;
       inject = 0;
+      freeze = 0;
       set_age_limit(32);
       parity_errors_seen = 0;
       poisoned_rwds_seen = 0;
@@ -230,7 +301,7 @@
       if (cfg) begin
         case (int'(addr[5:0]))
           REG_CTRL: begin
-            read.cfg_value = {61'd0, inject, 1'b0, combine};
+            read.cfg_value = {60'd0, freeze, inject, 1'b0, combine};
             read.cfg_exact = 1;
           end
           REG_AGE_LIMIT: begin
@@ -269,25 +340,32 @@
       wack.cfg = cfg;
       wack.seq = seq++;
       wack.lost_ok = core_in_reset;
-      wacks.push_back(wack);
+      wack.freeze = -1;
+      wack.clear = -1;
 
       if (cfg) begin
-        if (core_in_reset)
-          return;
-        case (int'(addr[5:0]))
-          REG_CTRL: begin
-            combine = data[0];
-            inject = data[2];
-            if (data[1])
-              flush_count++;
-          end
-          REG_AGE_LIMIT: set_age_limit(int'(data[AGE_W-1:0]));
-          REG_PARITY_ERRORS: parity_errors_seen = 0;
-          REG_POISONED_LINES: poisoned_rwds_seen = 0;
-          default: ;
-        endcase
+        if (!core_in_reset) begin
+          case (int'(addr[5:0]))
+            REG_CTRL: begin
+              combine = data[0];
+              inject = data[2];
+              freeze = data[3];
+              wack.freeze = int'(data[3]);
+              if (data[1])
+                flush_count++;
+            end
+            REG_AGE_LIMIT: set_age_limit(int'(data[AGE_W-1:0]));
+            REG_PARITY_ERRORS: parity_errors_seen = 0;
+            REG_POISONED_LINES: poisoned_rwds_seen = 0;
+            default: ;
+          endcase
+          if (int'(addr[5:0]) inside {REG_PARITY_ERRORS, REG_POISONED_LINES, REG_DROPPED_COMPLETIONS})
+            wack.clear = int'(addr[5:0]) - REG_PARITY_ERRORS;
+        end
+        wacks.push_back(wack);
         return;
       end
+      wacks.push_back(wack);
 
       line = get_line(addr);
       record.data = data;
@@ -337,6 +415,16 @@
       end
       if (wack.lost_ok && lost_settled)
         fail($sformatf("host_wack tag %h for a write lost to rst_n", tag));
+
+      // A configuration write acts at its issue edge. One acknowledged in a reset is undone by it.
+      if (wack.cfg && !wack.lost_ok) begin
+        if (wack.freeze >= 0)
+          freeze_changes.push_back('{first: cycle - WACK_AFTER_ISSUE, last: cycle - WACK_AFTER_ISSUE,
+                                     seq: wack.seq, counter: -1, value: wack.freeze[0]});
+        if (wack.clear >= 0)
+          counter_clears.push_back('{first: cycle - WACK_AFTER_ISSUE, last: cycle - WACK_AFTER_ISSUE,
+                                     seq: wack.seq, counter: wack.clear, value: 0});
+      end
       if (wack.cfg || !lines.exists(wack.addr))
         return;
       line = lines[wack.addr];
@@ -425,6 +513,8 @@
       bit data_ok;
       bit poison_ok;
       bit any_full;
+      bit parity_some;
+      bit parity_every;
 
       if (!reads.exists(tag)) begin
         fail($sformatf("host_fwd tag %h that no outstanding read has", tag));
@@ -443,6 +533,9 @@
       if (read.cfg) begin
         if (read.lost_ok)
           return;
+        if (int'(read.addr[5:0]) inside {REG_PARITY_ERRORS, REG_POISONED_LINES, REG_DROPPED_COMPLETIONS})
+          counter_reads.push_back('{counter: int'(read.addr[5:0]) - REG_PARITY_ERRORS, seq: read.seq,
+                                    issue: now - ANSWER_AFTER_ISSUE, value: longint'(data[31:0]), tag: tag});
         if (data[DATA_W-1:64] != '0 || poison)
           fail($sformatf("configuration read tag %h: upper data or poison not zero", tag));
         if (read.cfg_exact && data[63:0] !== read.cfg_value)
@@ -462,6 +555,8 @@
       any_full = 0;
       data_ok = 0;
       poison_ok = 0;
+      parity_some = 0;
+      parity_every = 1;
       foreach (starts[k]) begin
         segment_contents(line, starts[k], last, expected, be, seg_poison, parity_bad);
         if (be != FULL_BE)
@@ -471,6 +566,10 @@
           data_ok = 1;
         if (poison == (seg_poison | parity_bad))
           poison_ok = 1;
+        if (data === expected && poison == (seg_poison | parity_bad)) begin
+          parity_some |= parity_bad;
+          parity_every &= parity_bad;
+        end
       end
       if (!any_full) begin
         fail($sformatf("host_fwd tag %h for line %h whose youngest entry cannot be full", tag, read.addr));
@@ -488,6 +587,10 @@
       if (!poison_ok)
         fail($sformatf("host_fwd tag %h line %h: poison %0d not allowed", tag, read.addr, poison));
       forwards_checked++;
+
+      // the forward's SRAM read finds the parity error
+      if (parity_some)
+        add_event(COUNT_PARITY, now, now, parity_every);
       if (parity_bad) begin
         line.history[last].parity_poison = 1;
         parity_errors_seen++;
@@ -622,6 +725,8 @@
           end else begin
             for (int k = first; k <= j; k++)
               records[k].rwd_id = id;
+            rwds[id].parity_bad = |bad;
+            drain_events(id, records[j].wack_cycle >= 0 ? records[j].wack_cycle - WACK_AFTER_ISSUE : 0, now);
             if (|bad)
               parity_errors_seen++;
             if (from_lost)
@@ -653,7 +758,11 @@
       rwd.data = data;
       rwd.be = be;
       rwd.poison = poison;
+      rwd.parity_bad = 0;
       rwd.completed = 0;
+      rwd.cycle = now;
+      rwd.core_epoch = core_epoch;
+      rwd.link_epoch = link_epoch;
       id = rwds.size();
       rwds.push_back(rwd);
       if (poison)
@@ -693,6 +802,8 @@
         if (poison != rwds[line.last_rwd_id].poison)
           fail($sformatf("RwD line %h sent again after a link reset with poison %0d, first sent with %0d",
                          addr, poison, rwds[line.last_rwd_id].poison));
+        rwds[id].parity_bad = rwds[line.last_rwd_id].parity_bad;
+        drain_events(id, rwds[line.last_rwd_id].cycle, now);
         line.last_rwd_link_epoch = link_in_reset ? link_epoch - 1 : link_epoch;
         line.last_rwd_id = id;
         rwds_sent_again++;
@@ -732,6 +843,24 @@
                line.last_rwd_id >= 0 && rwds[line.last_rwd_id].data === data ? " (same data)" : "", line.outstanding_rwd_id);
     endfunction
 
+    // Every completion the link hands over. One that matches no sent line is dropped, and after a
+    // reset any completion of an RwD sent before it may be.
+    function void completion_taken(int id, longint now);
+      bit near_reset;
+      if (id < 0) begin
+        add_event(COUNT_DROP, now, now, 1);
+        return;
+      end
+      near_reset = rwds[id].core_epoch != core_epoch || rwds[id].link_epoch != link_epoch;
+      foreach (reset_windows[r]) begin
+        if (rwds[id].cycle >= reset_windows[r].first - EVENT_WINDOW &&
+            (reset_windows[r].last < 0 || rwds[id].cycle <= reset_windows[r].last - RESET_SETTLE))
+          near_reset = 1;
+      end
+      if (near_reset)
+        add_event(COUNT_DROP, now, now, 0);
+    endfunction
+
     function void link_completion(int id);
       wdb_line line;
       int slot;
@@ -763,10 +892,123 @@
     endfunction
 
     // -----------------------------------------------------------------------
+    // event counters
+
+    function void add_event(int counter, longint first, longint last, bit certain);
+      counter_events.push_back('{counter: counter, first: first, last: last, certain: certain});
+    endfunction
+
+    // A drain pulses its events between the issue of its last write and the RwD on the link. A
+    // drain whose RwD a link reset lost in the FIFO was counted too, before it was sent again.
+    function void drain_events(int id, longint first, longint now);
+      bit kinds[int];
+      if (rwds[id].poison)
+        kinds[COUNT_POISON] = 1;
+      if (rwds[id].parity_bad)
+        kinds[COUNT_PARITY] = 1;
+      foreach (kinds[counter]) begin
+        add_event(counter, first, now, 1);
+        foreach (reset_windows[r]) begin
+          if (reset_windows[r].link && reset_windows[r].first <= now && reset_windows[r].first >= first)
+            add_event(counter, first, reset_windows[r].first + RESET_SETTLE, 0);
+        end
+      end
+    endfunction
+
+    // where an event's cause falls against a point: -1 surely before, 1 surely after, 0 free
+    static function int event_against(counter_event_t event_record, longint first, longint last);
+      if (event_record.last + EVENT_WINDOW < first)
+        return -1;
+      if (event_record.first - EVENT_WINDOW > last)
+        return 1;
+      return 0;
+    endfunction
+
+    // freeze values (bit 0 for off, bit 1 for on) that an event may meet
+    function bit [1:0] freeze_met(counter_event_t event_record);
+      bit [1:0] met;
+      longint from;
+      longint upto;
+      bit in_force;
+      from = event_record.first - EVENT_WINDOW;
+      upto = event_record.last + EVENT_WINDOW;
+      in_force = 0;
+      met = '0;
+      foreach (freeze_changes[i]) begin
+        if (freeze_changes[i].last >= 0 && freeze_changes[i].last < from)
+          in_force = freeze_changes[i].value;
+        else if (freeze_changes[i].first <= upto)
+          met[freeze_changes[i].value] = 1;
+      end
+      met[in_force] = 1;
+      return met;
+    endfunction
+
+    // An event near a reset may be lost with the FIFOs or come from before it.
+    function bit event_certain(counter_event_t event_record);
+      if (!event_record.certain)
+        return 0;
+      foreach (reset_windows[r]) begin
+        if (event_against(event_record, reset_windows[r].first,
+                          reset_windows[r].last < 0 ? now_cycle : reset_windows[r].last) == 0)
+          return 0;
+      end
+      return 1;
+    endfunction
+
+    // Check every answered counter read against the events known so far. The bench calls this
+    // only when nothing is in flight, so every event caused before the reads has been seen.
+    function void check_counter_reads();
+      counter_read_t read;
+      int last_clear;
+      longint low;
+      longint high;
+      int against;
+      bit [1:0] met;
+
+      foreach (counter_reads[r]) begin
+        read = counter_reads[r];
+        last_clear = -1;
+        foreach (counter_clears[c]) begin
+          if (counter_clears[c].seq < read.seq && (counter_clears[c].counter == read.counter || counter_clears[c].counter < 0))
+            last_clear = c;
+        end
+        low = 0;
+        high = 0;
+        foreach (counter_events[e]) begin
+          if (counter_events[e].counter != read.counter)
+            continue;
+          against = event_against(counter_events[e], read.issue, read.issue);
+          if (against > 0)
+            continue;
+          if (last_clear >= 0 && event_against(counter_events[e], counter_clears[last_clear].first,
+                                               counter_clears[last_clear].last < 0 ? now_cycle : counter_clears[last_clear].last) < 0)
+            continue;
+          met = freeze_met(counter_events[e]);
+          if (met == 2'b10)
+            continue;
+          high++;
+          if (against < 0 && met == 2'b01 && event_certain(counter_events[e]) &&
+              (last_clear < 0 || event_against(counter_events[e], counter_clears[last_clear].first,
+                                               counter_clears[last_clear].last < 0 ? now_cycle : counter_clears[last_clear].last) > 0))
+            low++;
+        end
+        if (read.value < low || read.value > high)
+          fail($sformatf("configuration read tag %h register %0d issued in cycle %0d: %0d, expected %0d to %0d",
+                         read.tag, read.counter + REG_PARITY_ERRORS, read.issue, read.value, low, high));
+        counter_reads_checked++;
+      end
+      counter_reads.delete();
+    endfunction
+
+    // -----------------------------------------------------------------------
     // resets
 
     function void core_reset_start();
       wdb_line line;
+      counter_clears.push_back('{first: now_cycle, last: -1, seq: seq, counter: -1, value: 0});
+      freeze_changes.push_back('{first: now_cycle, last: -1, seq: seq++, counter: -1, value: 0});
+      reset_windows.push_back('{first: now_cycle, last: -1, link: 0});
       lost_settled = 0;
       last_forward_seq = -1;
       core_in_reset = 1;
@@ -794,6 +1036,26 @@
 
     function void core_reset_end();
       core_in_reset = 0;
+      close_reset(0);
+    endfunction
+
+    // The counters and the freeze settle after the pin rises, and the last clear or freeze
+    // change of a reset is put there.
+    function void close_reset(bit link);
+      foreach (reset_windows[r]) begin
+        if (reset_windows[r].last < 0 && reset_windows[r].link == link)
+          reset_windows[r].last = now_cycle + RESET_SETTLE;
+      end
+      if (link)
+        return;
+      foreach (counter_clears[c]) begin
+        if (counter_clears[c].last < 0)
+          counter_clears[c].last = now_cycle + RESET_SETTLE;
+      end
+      foreach (freeze_changes[f]) begin
+        if (freeze_changes[f].last < 0)
+          freeze_changes[f].last = now_cycle + RESET_SETTLE;
+      end
     endfunction
 
     // called once no transfer from before the core reset can still leave the block
@@ -809,10 +1071,12 @@
     function void link_reset_start();
       link_epoch++;
       link_in_reset = 1;
+      reset_windows.push_back('{first: now_cycle, last: -1, link: 1});
     endfunction
 
     function void link_reset_end();
       link_in_reset = 0;
+      close_reset(1);
     endfunction
 
     // -----------------------------------------------------------------------
diff -ruN a/tb/wdb_top_tb.sv b/tb/wdb_top_tb.sv
--- a/tb/wdb_top_tb.sv
+++ b/tb/wdb_top_tb.sv
@@ -248,8 +248,14 @@
   int  miss_pct;
   bit  gen_inject;
   bit  gen_combine_off;
+  bit  gen_freeze;
   int  req_stall_every;
 
+  // counter freeze cases
+  bit     freeze_set;
+  longint drop_taken_cycle;
+  longint freeze_counts[3];
+
   // -------------------------------------------------------------------------
   // clocks
 
@@ -498,6 +504,9 @@
     // completion handed over
     if (link_cmp_valid && link_cmp_ready) begin
       entry = cmp_queue.pop_front();
+      model.completion_taken(entry.id, cycle);
+      if (entry.id < 0)
+        drop_taken_cycle = cycle;
       if (entry.id >= 0) begin
         model.link_completion(entry.id);
         outstanding--;
@@ -656,7 +665,7 @@
     push_write(addr, random_data(), '1, 0);
   endtask
 
-  task automatic push_cfg_write(int index, logic [63:0] value, int upper = -1);
+  task automatic push_cfg_write(int index, logic [63:0] value, int upper = -1, longint not_before = 0);
     host_item_t item;
     if (upper < 0)
       upper = $urandom_range(3) == 0 ? int'($urandom_range(32'h7fff_ffff)) : 0;
@@ -666,7 +675,7 @@
     item.poison = 0;
     item.cfg = 1;
     item.tag = wr_tag_next++;
-    item.not_before = 0;
+    item.not_before = not_before;
     wr_queue.push_back(item);
   endtask
 
@@ -683,7 +692,7 @@
     rd_queue.push_back(item);
   endtask
 
-  task automatic push_cfg_read(int index, output logic [HTAG_W-1:0] tag);
+  task automatic push_cfg_read(int index, output logic [HTAG_W-1:0] tag, input longint not_before = 0);
     host_item_t item;
     item.addr = ADDR_W'(index);
     item.data = '0;
@@ -691,13 +700,13 @@
     item.poison = 0;
     item.cfg = 1;
     item.tag = rd_tag_next++;
-    item.not_before = 0;
+    item.not_before = not_before;
     tag = item.tag;
     rd_queue.push_back(item);
   endtask
 
   task automatic push_flush();
-    push_cfg_write(REG_CTRL, {61'd0, model.inject, 1'b1, model.combine});
+    push_cfg_write(REG_CTRL, {60'd0, model.freeze, model.inject, 1'b1, model.combine});
   endtask
 
   task automatic wait_clk(int count);
@@ -754,8 +763,10 @@
     forever begin
       if (wr_queue.size() == 0 && rd_queue.size() == 0 && !host_wr_valid && !host_rd_valid &&
           outstanding == 0 && cmp_queue.size() == 0 && scheduled.size() == 0 &&
-          model.open_reads() == 0 && model.pending_writes() == 0)
+          model.open_reads() == 0 && model.pending_writes() == 0) begin
+        model.check_counter_reads();
         break;
+      end
       if (waited >= limit) begin
         model.fail($sformatf("%s: still busy after %0d cycles (%0d reads open, %0d writes not sent, %0d RwDs outstanding, %0d host items queued)",
                              what, limit, model.open_reads(), model.pending_writes(), outstanding,
@@ -789,6 +800,7 @@
     // without a reset every completion matches its entry
     if (resets_done == 0)
       expect_register(REG_DROPPED_COMPLETIONS, 0, {what, ", completions dropped without a reset"});
+    model.check_counter_reads();
 
     mismatches = 0;
     foreach (model.lines[addr]) begin
@@ -809,6 +821,8 @@
     $display("%s: %0d forwards and %0d Reqs checked, %0d partial RwDs, %0d sent again, %0d from before a core reset, %0d resets",
              what, model.forwards_checked, model.reqs_checked, model.partial_rwds, model.rwds_sent_again,
              model.rwds_from_lost, resets_done);
+    $display("%s: %0d counter reads checked against %0d events", what, model.counter_reads_checked,
+             model.counter_events.size());
   endtask
 
   // -------------------------------------------------------------------------
@@ -852,7 +866,10 @@
     if ($urandom_range(99) < cfg_pct) begin
       pick = $urandom_range(9);
       if (pick < 5) begin
-        if (gen_combine_off)
+        if (gen_freeze)
+          push_cfg_write(REG_CTRL, {60'd0, 1'($urandom_range(2) == 0), 1'($urandom_range(3) == 0 && gen_inject),
+                                    1'($urandom_range(1)), 1'($urandom_range(1))});
+        else if (gen_combine_off)
           push_cfg_write(REG_CTRL, {61'd0, 1'($urandom_range(3) == 0 && gen_inject), 1'($urandom_range(1)),
                                     1'($urandom_range(1))});
         else
@@ -946,6 +963,7 @@
     miss_pct = 10;
     gen_inject = 1;
     gen_combine_off = 1;
+    gen_freeze = 1;
     rwd_ready_pct = 70;
     req_ready_pct = 90;
     cmp_latency_min = 100;
@@ -2039,6 +2057,432 @@
     settle(4000, "chooser after a fill");
   endtask
 
+  // -------------------------------------------------------------------------
+  // counter freeze
+
+  // An entry index beyond ENTRIES, so a completion to it is always dropped.
+  localparam logic [ENTRY_W-1:0] NO_ENTRY = '1;
+
+  // cycles given to an event to reach its counter, kept between an event and a toggle
+  localparam int FREEZE_QUIET = 32;
+
+  function automatic logic [63:0] ctrl_word(bit freeze_on, bit inject_on = 0);
+    return {60'd0, freeze_on, inject_on, 1'b0, 1'b1};
+  endfunction
+
+  task automatic quiet(string what);
+    settle(4000, what);
+    wait_clk(FREEZE_QUIET);
+  endtask
+
+  task automatic set_freeze(bit on, bit inject_on = 0);
+    push_cfg_write(REG_CTRL, ctrl_word(on, inject_on));
+    freeze_set = on;
+    wait_host_idle();
+    wait_clk(FREEZE_QUIET);
+  endtask
+
+  task automatic clear_counter(int counter);
+    push_cfg_write(REG_PARITY_ERRORS + counter, {$urandom, $urandom});
+    freeze_counts[counter] = 0;
+  endtask
+
+  task automatic drop_completion(int bank);
+    cmp_queue.push_back('{due: 0, id: -1, tag: {GEN_W'(0), BANK_W'(bank), NO_ENTRY}, addr: '0, data: '0, be: '0});
+  endtask
+
+  task automatic wait_answer(logic [HTAG_W-1:0] tag, output logic [63:0] value);
+    for (int waited = 0; waited < 2000 && !cfg_values.exists(tag); waited++)
+      @(posedge clk);
+    if (!cfg_values.exists(tag)) begin
+      model.fail($sformatf("configuration read tag %h not answered", tag));
+      value = 'x;
+      return;
+    end
+    value = cfg_values[tag];
+    cfg_values.delete(tag);
+  endtask
+
+  task automatic wait_forward(logic [HTAG_W-1:0] tag);
+    for (int waited = 0; waited < 2000 && model.reads.exists(tag); waited++)
+      @(posedge clk);
+    if (model.reads.exists(tag))
+      model.fail($sformatf("read tag %h of a held line not forwarded", tag));
+  endtask
+
+  // A full line written with parity injection and held in its bank, because the link keeps its
+  // completion, so that every read of it forwards and finds the error. Its drain finds the error
+  // too and leaves poisoned.
+  task automatic bad_line(int bank, output logic [ADDR_W-1:0] line);
+    hold_bank = bank;
+    release_entry.delete();
+    line = fresh_line(bank);
+    push_cfg_write(REG_CTRL, ctrl_word(freeze_set, 1));
+    push_full(line);
+    push_cfg_write(REG_CTRL, ctrl_word(freeze_set));
+    wait_rwd(line, 1, "line with a parity error");
+  endtask
+
+  // One poisoned line, one dropped completion and one line with a parity error, read the given
+  // number of times. Counted, they add a parity error per read and one for the drain, 2 poisoned
+  // lines and 1 drop.
+  task automatic freeze_events(int forwards, bit counted, string what);
+    logic [ADDR_W-1:0] line;
+    logic [HTAG_W-1:0] tag;
+    push_write(fresh_line(2), random_data(), '1, 1);
+    drop_completion(5);
+    bad_line(4, line);
+    for (int i = 0; i < forwards; i++) begin
+      push_read(line, tag);
+      wait_forward(tag);
+    end
+    hold_bank = -1;
+    quiet(what);
+    if (counted) begin
+      freeze_counts[COUNT_PARITY] += 1 + forwards;
+      freeze_counts[COUNT_POISON] += 2;
+      freeze_counts[COUNT_DROP] += 1;
+    end
+  endtask
+
+  task automatic expect_counts(string what);
+    expect_register(REG_PARITY_ERRORS, freeze_counts[COUNT_PARITY], {what, ", PARITY_ERRORS"});
+    expect_register(REG_POISONED_LINES, freeze_counts[COUNT_POISON], {what, ", POISONED_LINES"});
+    expect_register(REG_DROPPED_COMPLETIONS, freeze_counts[COUNT_DROP], {what, ", DROPPED_COMPLETIONS"});
+  endtask
+
+  // Two configuration writes in consecutive packets, which the write channel takes one a cycle.
+  task automatic adjacent_writes(int first_index, logic [63:0] first_value, int second_index,
+                                 logic [63:0] second_value, string what);
+    logic [HTAG_W-1:0] first_tag;
+    wait_host_idle();
+    first_tag = wr_tag_next;
+    push_cfg_write(first_index, first_value);
+    push_cfg_write(second_index, second_value);
+    wait_host_idle();
+    wait_clk(4);
+    if (!wack_cycle.exists(first_tag) || !wack_cycle.exists(first_tag + 1'b1) ||
+        wack_cycle[first_tag + 1'b1] != wack_cycle[first_tag] + 1)
+      model.fail($sformatf("%s: the two packets were not issued in consecutive cycles", what));
+    wait_clk(FREEZE_QUIET);
+  endtask
+
+  // A configuration read and a CTRL write accepted in one cycle: the read sees the old value.
+  task automatic ctrl_read_against_write(logic [63:0] old_value, logic [63:0] new_value);
+    logic [HTAG_W-1:0] tag;
+    logic [63:0] value;
+    longint when;
+    wait_host_idle();
+    wait_clk(4);
+    when = cycle + 4;
+    push_cfg_read(REG_CTRL, tag, when);
+    push_cfg_write(REG_CTRL, new_value, 0, when);
+    wait_answer(tag, value);
+    if (last_read_cycle != last_write_cycle)
+      model.fail($sformatf("CTRL read and write not accepted in one cycle (%0d and %0d)", last_read_cycle, last_write_cycle));
+    if (value !== old_value)
+      model.fail($sformatf("CTRL read accepted with a write of %0h: reads %0h, expected the old value %0h",
+                           new_value, value, old_value));
+    expect_register(REG_CTRL, new_value, "CTRL after the write accepted with a read");
+  endtask
+
+  // CTRL[3] resets to 0, reads back, and is written together with bits 0 and 2.
+  task automatic test_freeze_register();
+    expect_register(REG_CTRL, 64'h1, "CTRL after reset");
+    for (int c = 0; c < 3; c++)
+      expect_register(REG_PARITY_ERRORS + c, 0, "counter after reset");
+    push_cfg_write(REG_CTRL, 64'h9);
+    expect_register(REG_CTRL, 64'h9, "CTRL with the freeze set");
+    push_cfg_write(REG_CTRL, 64'h8);
+    expect_register(REG_CTRL, 64'h8, "CTRL with the freeze set and combining off");
+    push_cfg_write(REG_CTRL, 64'hd);
+    expect_register(REG_CTRL, 64'hd, "CTRL with the freeze and parity injection set");
+    push_cfg_write(REG_CTRL, 64'hb);
+    expect_register(REG_CTRL, 64'h9, "CTRL after a flush written with the freeze");
+    push_cfg_write(REG_CTRL, 64'hffff_ffff_ffff_fff9);
+    expect_register(REG_CTRL, 64'h9, "CTRL written with the bits above 3 set");
+    push_cfg_write(REG_CTRL, 64'h5);
+    expect_register(REG_CTRL, 64'h5, "CTRL with the freeze released and parity injection set");
+    push_cfg_write(REG_CTRL, 64'h1);
+    expect_register(REG_CTRL, 64'h1, "CTRL with the freeze released");
+    ctrl_read_against_write(64'h1, 64'h9);
+    ctrl_read_against_write(64'h9, 64'h1);
+    freeze_set = 0;
+  endtask
+
+  // Events of each kind count, are lost while frozen and count again after the release.
+  task automatic test_freeze_counting();
+    quiet("before the freeze cases");
+    for (int c = 0; c < 3; c++)
+      clear_counter(c);
+    wait_host_idle();
+    wait_clk(FREEZE_QUIET);
+    expect_counts("counters cleared");
+    freeze_events(1, 1, "events with the freeze off");
+    expect_counts("events with the freeze off");
+    set_freeze(1);
+    expect_register(REG_CTRL, 64'h9, "CTRL with the freeze set");
+    freeze_events(2, 0, "events while frozen");
+    expect_counts("events while frozen");
+    freeze_events(1, 0, "more events while frozen");
+    expect_counts("held values read again");
+    set_freeze(0);
+    expect_register(REG_CTRL, 64'h1, "CTRL after the release");
+    freeze_events(1, 1, "events after the release");
+    expect_counts("events after the release");
+  endtask
+
+  // A clear in the packet right after the freeze write holds its counter at 0 while frozen. A clear
+  // in the packet right before the release lets it count again from 0.
+  task automatic test_freeze_clears();
+    int other;
+    for (int c = 0; c < 3; c++) begin
+      other = (c + 1) % 3;
+      freeze_events(1, 1, "events before a freeze with a clear");
+      adjacent_writes(REG_CTRL, ctrl_word(1), REG_PARITY_ERRORS + c, {$urandom, $urandom},
+                      "freeze and the clear behind it");
+      freeze_set = 1;
+      freeze_counts[c] = 0;
+      expect_counts($sformatf("counter %0d cleared right after the freeze", REG_PARITY_ERRORS + c));
+      freeze_events(1, 0, "events while frozen after a clear");
+      expect_counts($sformatf("counter %0d cleared right after the freeze, events while frozen", REG_PARITY_ERRORS + c));
+      adjacent_writes(REG_PARITY_ERRORS + other, 64'd0, REG_CTRL, ctrl_word(0), "clear and the release behind it");
+      freeze_set = 0;
+      freeze_counts[other] = 0;
+      expect_counts($sformatf("counter %0d cleared right before the release", REG_PARITY_ERRORS + other));
+      freeze_events(1, 1, "events after a clear and a release");
+      expect_counts($sformatf("counter %0d cleared right before the release, events after it", REG_PARITY_ERRORS + other));
+    end
+  endtask
+
+  // A freeze or a release issued at offsets from the cause of one event: the forward of a line
+  // with a parity error, the drain of a poisoned line, a dropped completion or the drain of a line
+  // with a parity error. Each offset reports whether the event counted, and outside the free
+  // window the event must meet the state before the toggle or the one after it.
+  task automatic sweep_freeze_window(int kind, bit releasing, int from, int upto, int rounds = 1);
+    logic [ADDR_W-1:0] line;
+    logic [HTAG_W-1:0] tag;
+    logic [HTAG_W-1:0] toggle_tag;
+    logic [HTAG_W-1:0] write_tag;
+    logic [63:0] value;
+    longint base;
+    longint issue;
+    longint cause_first;
+    longint cause_last;
+    int counter;
+    int after_upto;
+    int before_from;
+    string name;
+    string toggle;
+    bit start_frozen;
+    bit drain;
+    bit counted;
+    bit met_before;
+
+    case (kind)
+      0: name = "forward with a parity error";
+      1: name = "drain of a poisoned line";
+      2: name = "dropped completion";
+      default: name = "drain of a line with a parity error";
+    endcase
+    counter = kind == 1 ? COUNT_POISON : kind == 2 ? COUNT_DROP : COUNT_PARITY;
+    drain = kind == 1 || kind == 3;
+    toggle = releasing ? "release" : "freeze";
+    start_frozen = releasing;
+    quiet("before a window sweep");
+    rwd_ready_force = 1;
+    cmp_latency_min = 20;
+    cmp_latency_max = 20;
+    if (kind == 0)
+      bad_line(3, line);
+    after_upto = -1000;
+    before_from = 1000;
+    for (int round = 0; round < rounds; round++) begin
+      for (int offset = from; offset <= upto; offset++) begin
+        // each round starts a cycle later, so a completion meets the clocks in other phases
+        set_freeze(start_frozen, kind == 3);
+        clear_counter(counter);
+        wait_host_idle();
+        wait_clk(FREEZE_QUIET + round);
+
+        // the toggle and the write keep parity injection on for a line with a parity error
+        base = cycle + 4 + (offset < 0 ? -offset : 0);
+        toggle_tag = wr_tag_next;
+        write_tag = wr_tag_next + 1'b1;
+        if (drain) begin
+          line = fresh_line(6);
+          if (offset < 0) begin
+            push_cfg_write(REG_CTRL, ctrl_word(!start_frozen, kind == 3), 0, base + offset);
+            push_write(line, random_data(), '1, kind == 1, base);
+          end else begin
+            write_tag = wr_tag_next;
+            toggle_tag = wr_tag_next + 1'b1;
+            push_write(line, random_data(), '1, kind == 1, base);
+            push_cfg_write(REG_CTRL, ctrl_word(!start_frozen, kind == 3), 0, base + offset);
+          end
+        end else if (kind == 0) begin
+          push_cfg_write(REG_CTRL, ctrl_word(!start_frozen), 0, base + offset);
+          push_read(line, tag, base);
+        end else begin
+          push_cfg_write(REG_CTRL, ctrl_word(!start_frozen), 0, base + offset);
+          while (cycle < base)
+            @(posedge clk);
+          drop_completion(1);
+        end
+        wait_host_idle();
+        if (kind == 0) begin
+          wait_forward(tag);
+          wait_clk(FREEZE_QUIET);
+        end else begin
+          quiet("window sweep");
+        end
+        freeze_set = !start_frozen;
+
+        issue = wack_cycle[toggle_tag] - WACK_AFTER_ISSUE;
+        case (kind)
+          0: begin
+            cause_first = fwd_cycle[tag];
+            cause_last = cause_first;
+          end
+          2: begin
+            cause_first = drop_taken_cycle;
+            cause_last = cause_first;
+          end
+          default: begin
+            cause_first = wack_cycle[write_tag] - WACK_AFTER_ISSUE;
+            cause_last = rwd_cycle[line];
+          end
+        endcase
+        read_register(REG_PARITY_ERRORS + counter, value);
+        counted = value != 0;
+        met_before = counted != start_frozen;
+        if (value > 1)
+          model.fail($sformatf("window sweep: register %0d counted %0d of one event", REG_PARITY_ERRORS + counter, value));
+        if (drain)
+          $display("window %s, %s issued %0d cycles after the write's issue and %0d after its RwD: %s",
+                   name, toggle, issue - cause_first, issue - cause_last, counted ? "counted" : "lost");
+        else
+          $display("window %s, %s issued %0d cycles after the cause: %s", name, toggle, issue - cause_first,
+                   counted ? "counted" : "lost");
+
+        // outside the window the event meets the state before a later toggle, after an earlier one
+        if (issue > cause_last + EVENT_WINDOW && !met_before)
+          model.fail($sformatf("%s caused %0d cycles before the %s was issued: %s", name, issue - cause_last,
+                               toggle, counted ? "counted" : "lost"));
+        if (issue < cause_first - EVENT_WINDOW && met_before)
+          model.fail($sformatf("%s caused %0d cycles after the %s was issued: %s", name, cause_first - issue,
+                               toggle, counted ? "counted" : "lost"));
+        if (met_before && issue - cause_first < before_from)
+          before_from = int'(issue - cause_first);
+        if (!met_before && issue - cause_first > after_upto)
+          after_upto = int'(issue - cause_first);
+      end
+    end
+    $display("window %s, %s: the event met the state after the toggle up to %0d cycles after the cause, the state before it from %0d",
+             name, toggle, after_upto, before_from);
+    hold_bank = -1;
+    set_freeze(0);
+    rwd_ready_force = -1;
+    cmp_latency_min = 160;
+    cmp_latency_max = 160;
+    quiet("after a window sweep");
+  endtask
+
+  // A reset of one domain with the freeze set. A poisoned write and a CTRL read wait through it,
+  // so the host takes them in its first ready cycle, and a dropped completion waits for the
+  // first cycle of link_cmp_ready.
+  task automatic freeze_reset(bit core, logic [63:0] ctrl_after, string what);
+    logic [HTAG_W-1:0] tag;
+    logic [63:0] value;
+    int host_before;
+    int cmp_before;
+    @(posedge lclk);
+    #(RESET_OFFSET);
+    if (core)
+      rst_n = 0;
+    else
+      lrst_n = 0;
+    repeat (RESET_CYCLES) @(posedge lclk);
+    host_before = host_first_takes;
+    cmp_before = cmp_first_takes;
+    push_write(fresh_line(1), random_data(), '1, 1);
+    push_cfg_read(REG_CTRL, tag);
+    drop_completion(6);
+    #(RESET_OFFSET);
+    rst_n = 1;
+    lrst_n = 1;
+    resets_done++;
+    wait_answer(tag, value);
+    if (value !== ctrl_after)
+      model.fail($sformatf("%s: CTRL read in the first cycle reads %0h, expected %0h", what, value, ctrl_after));
+    if (core && host_first_takes == host_before)
+      model.fail($sformatf("%s: the write and read were not taken in the first ready cycle", what));
+    while (!cmp_ready_seen)
+      @(posedge lclk);
+    @(posedge lclk);
+    if (cmp_first_takes == cmp_before)
+      model.fail($sformatf("%s: no completion taken in the first cycle of link_cmp_ready", what));
+  endtask
+
+  // rst_n alone clears the freeze and the counters. lrst_n alone keeps the freeze, and the
+  // completions it drops and the lines it sends again are not counted.
+  task automatic test_freeze_resets();
+    logic [ADDR_W-1:0] line;
+
+    quiet("before the resets with the freeze set");
+    for (int c = 0; c < 3; c++)
+      clear_counter(c);
+    freeze_events(1, 1, "events before rst_n");
+    set_freeze(1);
+    expect_counts("frozen before rst_n");
+    freeze_reset(1, 64'h1, "rst_n alone with the freeze set");
+    freeze_set = 0;
+    for (int c = 0; c < 3; c++)
+      freeze_counts[c] = 0;
+    freeze_counts[COUNT_POISON] = 1;
+    freeze_counts[COUNT_DROP] = 1;
+    quiet("after rst_n alone");
+    expect_register(REG_CTRL, 64'h1, "CTRL after rst_n alone");
+    expect_counts("first-cycle events after rst_n alone");
+    freeze_events(1, 1, "events after rst_n alone");
+    expect_counts("events after rst_n alone");
+
+    set_freeze(1);
+    cmp_latency_min = 160;
+    cmp_latency_max = 160;
+    for (int i = 0; i < 8; i++) begin
+      line = fresh_line(i);
+      push_write(line, random_data(), '1, i % 2);
+    end
+    wait_rwd(line, 1, "lines sent before lrst_n");
+    wait_clk(20);
+    freeze_reset(0, 64'h9, "lrst_n alone with the freeze set");
+    quiet("after lrst_n alone");
+    expect_register(REG_CTRL, 64'h9, "CTRL after lrst_n alone");
+    expect_counts("frozen through lrst_n alone");
+    if (model.rwds_sent_again == 0)
+      model.fail("lrst_n alone with lines outstanding: no line was sent again");
+    set_freeze(0);
+    freeze_events(1, 1, "events after lrst_n alone and the release");
+    expect_counts("events after lrst_n alone and the release");
+  endtask
+
+  // every counter freeze test, in the freeze run and at the end of the directed run
+  task automatic test_freeze();
+    test_freeze_register();
+    test_freeze_counting();
+    test_freeze_clears();
+    sweep_freeze_window(0, 0, -10, 22);
+    sweep_freeze_window(0, 1, -10, 22);
+    sweep_freeze_window(2, 0, -14, 20, 2);
+    sweep_freeze_window(2, 1, -14, 20, 2);
+    for (int kind = 1; kind < 4; kind += 2) begin
+      sweep_freeze_window(kind, 0, -16, 32);
+      sweep_freeze_window(kind, 1, -16, 32);
+    end
+    test_freeze_resets();
+  endtask
+
   // opening resets
 
   function automatic void parse_opening(string text);
@@ -2194,6 +2638,9 @@
     miss_pct = 10;
     gen_inject = 0;
     gen_combine_off = 0;
+    gen_freeze = 0;
+    freeze_set = 0;
+    drop_taken_cycle = -1;
     req_stall_every = 0;
     clean_force = -1;
     hold_bank = -1;
@@ -2273,6 +2720,7 @@
         test_req_against_write(400, 1);
         test_forward_storm();
         test_same_cycle();
+        test_freeze();
       end
       "reset_core": begin
         mix_wide();
@@ -2329,6 +2777,7 @@
         test_drain_behind_forwards(3);
         test_chooser_after_fill(2);
       end
+      "freeze": test_freeze();
       default: model.fail($sformatf("unknown test %s", test));
     endcase
 
