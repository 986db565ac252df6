diff --git a/rtl/trowel_mrb.sv b/rtl/trowel_mrb.sv
index 3a18c59..0e7e742 100644
--- a/rtl/trowel_mrb.sv
+++ b/rtl/trowel_mrb.sv
@@ -298,14 +298,22 @@ module trowel_mrb
   logic [FLIT_W-1:0] bank_rdata [BANKS];
   logic [HDR_W-1:0] desc_rdata [2];
 
+  // every write command of the ingress writes the data bank: a write's
+  // flits carry the beat's data, and the command of a snoop writes a zero
+  // flit 0 into the even bank of its line, so that a snoop copy's beat carries
+  // zero data on every port (interface manual, section Egress framing)
+  logic [FLIT_W-1:0] bank_wr_data;
+
+  assign bank_wr_data = wr_data_en ? wr_data : '0;
+
   mrb_payload_buffer u_payload_buffer (
     .clk        (clk),
     .rst_n      (rst_n),
     .scan_en    (scan_en),
-    .wr_valid   (wr_valid & wr_data_en),
+    .wr_valid   (wr_valid),
     .wr_bank    (wr_bank),
     .wr_word    (wr_word),
-    .wr_data    (wr_data),
+    .wr_data    (bank_wr_data),
     .rd_valid   (rd_valid),
     .rd_word    (rd_word),
     .bank_rdata (bank_rdata)
diff --git a/tb/mrb_ref_model.sv b/tb/mrb_ref_model.sv
index 443e140..ac0e04a 100644
--- a/tb/mrb_ref_model.sv
+++ b/tb/mrb_ref_model.sv
@@ -387,6 +387,16 @@ package mrb_ref_model;
       endcase
     endfunction
 
+    // message of the snoop copy that the next beat on port p belongs to, or -1
+    function int snoop_copy(int p);
+      int id;
+      if (copy_id[p] >= 0 || expect_copies[p].size() == 0) begin
+        return -1;
+      end
+      id = expect_copies[p][0];
+      return messages[id].write ? -1 : id;
+    endfunction
+
     // one egress beat on port p, with an empty string when it matches
     function string egress_beat(int p, logic [63:0] hdr, logic [255:0] data, bit last, longint cycle, output bit copy_done);
       int id;
diff --git a/tb/trowel_mrb_tb.sv b/tb/trowel_mrb_tb.sv
index 3851558..3ec4e9f 100644
--- a/tb/trowel_mrb_tb.sv
+++ b/tb/trowel_mrb_tb.sv
@@ -175,6 +175,7 @@ module trowel_mrb_tb;
   longint stale_discarded;
   longint stale_leaked;
   longint port_beats [PORTS];
+  longint snoop_beats [PORTS];
   longint total_messages;
   longint total_malformed;
   longint total_dropped;
@@ -330,11 +331,23 @@ module trowel_mrb_tb;
     string problem;
     bit done;
     int delay;
+    int snoop_id;
     ack_t entry;
     for (int p = 0; p < PORTS; p++) begin
       copy_done_now[p] = 0;
       if (eg_valid[p]) begin
         port_beats[p]++;
+
+        // a snoop beat carries zero data on every port
+        snoop_id = model.snoop_copy(p);
+        if (snoop_id >= 0) begin
+          snoop_beats[p]++;
+          if (eg_data[p] !== '0) begin
+            fail($sformatf("port %0d: snoop beat of tag %0d (message %0d) carries data %h, expected zeros", p,
+                           model.messages[snoop_id].tag, snoop_id, eg_data[p]));
+          end
+        end
+
         problem = model.egress_beat(p, eg_hdr[p], eg_data[p], eg_last[p], cycle, done);
         if (problem != "") begin
           fail(problem);
@@ -950,6 +963,10 @@ module trowel_mrb_tb;
     end
   endtask
 
+  function automatic longint snoop_beats_total();
+    return snoop_beats[0] + snoop_beats[1] + snoop_beats[2] + snoop_beats[3];
+  endfunction
+
   task automatic finish_test();
     longint spurious;
     spurious = total_spurious;
@@ -964,6 +981,8 @@ module trowel_mrb_tb;
     $display("summary %s: %0d uncontended beats held to 6 to %0d cycles since the last core reset", test_name, model.bound_checks,
              model.latency_bound);
     $display("summary %s: %0d lines taken, at most %0d holding data at once", test_name, model.lines_taken, model.lines_held_peak);
+    $display("summary %s: %0d snoop beats checked for zero data, per port %0d %0d %0d %0d", test_name, snoop_beats_total(),
+             snoop_beats[0], snoop_beats[1], snoop_beats[2], snoop_beats[3]);
     $display("FIGURE highest_line %0d", model.highest_line);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -1691,6 +1710,64 @@ module trowel_mrb_tb;
     end
   endtask
 
+  // zero data on snoop beats, first on a line never written since power-up, then on lines that hold the flit 0
+  // of an earlier write. every message drains before the next, so each parity alternates between its two lowest
+  // lines, and the snoop on port 1 takes the line of the write on port 0 after one more commit of that parity.
+  task automatic snoop_zero_cases();
+    int first;
+    longint checked;
+    int write_line;
+    int snoop_line;
+    if (model.lines_taken != 0) begin
+      fail("bench: the snoop cases start after lines have been taken");
+    end
+    first = model.messages.size();
+    checked = snoop_beats_total();
+
+    // line 0 after the core reset, to every port
+    push_snoop(4'b1111, 6'd1);
+    wait_drained(1000, "snoop on a line never written");
+
+    // odd line to every port, then the even line on port 0
+    push_write(4'b1111, 6'd2);
+    wait_drained(1000, "broadcast write");
+    push_write(4'b0001, 6'd3);
+    wait_drained(1000, "write on port 0");
+
+    // one commit of each parity, so that both prefetch registers hold the written lines again
+    push_snoop(4'b1000, 6'd4);
+    push_snoop(4'b0100, 6'd5);
+    wait_drained(1000, "snoops between");
+
+    // the broadcast write's line to every port, and the line of the write on port 0 to port 1
+    push_snoop(4'b1111, 6'd6);
+    push_snoop(4'b0010, 6'd7);
+    wait_drained(1000, "snoops on written lines");
+
+    write_line = model.messages[first + 2].line;
+    snoop_line = model.messages[first + 6].line;
+    $display("snoop cases: the write on port 0 and the snoop on port 1 took lines %0d and %0d, the broadcast write and the snoop on every port lines %0d and %0d",
+             write_line, snoop_line, model.messages[first + 1].line, model.messages[first + 5].line);
+    if (write_line % 2 != 0 || snoop_line != write_line) begin
+      fail($sformatf("bench: the snoop on port 1 took line %0d, not even line %0d of the write on port 0", snoop_line, write_line));
+    end
+    if (model.messages[first + 5].line != model.messages[first + 1].line) begin
+      fail($sformatf("bench: the snoop on every port took line %0d, not line %0d of the broadcast write",
+                     model.messages[first + 5].line, model.messages[first + 1].line));
+    end
+    if (snoop_beats_total() - checked != 11) begin
+      fail($sformatf("bench: %0d snoop beats checked in the snoop cases, expected 11", snoop_beats_total() - checked));
+    end
+  endtask
+
+  task automatic test_snoop_zero();
+    set_adapters(32, 1, 1, 1, 2);
+    start_up();
+    snoop_zero_cases();
+    check_counters();
+    finish_test();
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] value;
     bit answered;
@@ -1707,6 +1784,10 @@ module trowel_mrb_tb;
     ack_delay_max[1] = 90;
     cpl_ready_percent = 80;
     start_up();
+
+    // the snoop cases need lines that no write has reached since power-up, and sign-off takes at most twelve runs,
+    // so they open this run, and +test=snoop_zero runs them alone
+    snoop_zero_cases();
     next_tag = 0;
 
     for (int round = 0; round < 2; round++) begin
@@ -2447,6 +2528,7 @@ module trowel_mrb_tb;
       last_ack_ready[p] = 0;
       leak_stale[p] = 0;
       port_beats[p] = 0;
+      snoop_beats[p] = 0;
       eg_ack_tag[p] = '0;
     end
     for (int i = 0; i <= PORTS; i++) begin
@@ -2500,6 +2582,7 @@ module trowel_mrb_tb;
       "ring_reset": test_ring_reset();
       "stagger": test_stagger();
       "shift": test_shift();
+      "snoop_zero": test_snoop_zero();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
