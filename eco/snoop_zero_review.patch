--- a/tb/trowel_mrb_tb.sv
+++ b/tb/trowel_mrb_tb.sv
@@ -594,6 +594,97 @@
     end
   end
 
+  // commits, bank writes and line releases of the RTL, so that the snoop runs show the lines the design took
+  // rather than those of the model
+  longint probe_cycle;
+  int line_write_epoch [512];
+  bit line_was_write [512];
+  longint line_released [512];
+  int stale_snoops;
+  int snoop_after_write [6];
+  int write_after_snoop [6];
+  bit watch_armed;
+  bit watching;
+  logic [5:0] watch_tag;
+  int watch_line;
+  int watch_bank_writes;
+  int watch_word_writes;
+  longint watch_left [PORTS];
+
+  initial begin
+    for (int l = 0; l < 512; l++) begin
+      line_write_epoch[l] = -1;
+      line_was_write[l] = 0;
+      line_released[l] = -1;
+    end
+    watch_line = -1;
+    for (int p = 0; p < PORTS; p++) begin
+      watch_left[p] = -1;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    int line;
+    int gap;
+    probe_cycle++;
+    if (!dut.rst_n || in_shift) begin
+      for (int l = 0; l < 512; l++) begin
+        line_released[l] = -1;
+      end
+    end else begin
+      // writes that reach the watched snoop's bank and word while it waits
+      if (watching && dut.wr_valid && dut.wr_bank == {1'(watch_line), 1'b0}) begin
+        watch_bank_writes++;
+        if (dut.wr_word == 8'(watch_line >> 1)) begin
+          watch_word_writes++;
+        end
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        if (watching && dut.done_valid[p] && int'(dut.done_line[p]) == watch_line) begin
+          watch_left[p] = probe_cycle;
+        end
+      end
+      if (dut.release_line != '0) begin
+        for (int l = 0; l < 512; l++) begin
+          if (dut.release_line[l]) begin
+            line_released[l] = probe_cycle;
+            if (watching && l == watch_line) begin
+              watching = 0;
+            end
+          end
+        end
+      end
+
+      // cycles from a line's release to its next commit, by the kinds of its old and new owner
+      if (dut.commit_valid) begin
+        line = int'(dut.commit_line);
+        if (line_released[line] >= 0) begin
+          gap = int'(probe_cycle - line_released[line]);
+          if (gap < 2) begin
+            fail($sformatf("line %0d committed %0d cycles after its release", line, gap));
+          end
+          gap = gap > 5 ? 5 : gap;
+          if (!dut.commit_last_flit && line_was_write[line]) begin
+            snoop_after_write[gap]++;
+          end
+          if (dut.commit_last_flit && !line_was_write[line]) begin
+            write_after_snoop[gap]++;
+          end
+        end
+        if (!dut.commit_last_flit && line_write_epoch[line] >= 0 && line_write_epoch[line] != epoch) begin
+          stale_snoops++;
+        end
+        line_write_epoch[line] = dut.commit_last_flit ? epoch : -1;
+        line_was_write[line] = dut.commit_last_flit;
+        if (watch_armed && dut.commit_tag == watch_tag) begin
+          watch_armed = 0;
+          watching = 1;
+          watch_line = line;
+        end
+      end
+    end
+  end
+
   // stimulus
   function automatic logic [63:0] make_hdr(logic [3:0] mask, logic [5:0] tag, logic [1:0] opcode);
     logic [63:0] hdr;
@@ -1768,6 +1859,107 @@
     finish_test();
   endtask
 
+  // snoops on lines 0 to 3, whose flit 0 was written before a core reset and not since
+  task automatic test_snoop_reset();
+    int first;
+    set_adapters(32, 1, 1, 1, 2);
+    start_up();
+    for (int i = 0; i < 4; i++) begin
+      push_write(4'b1111, 6'(i));
+      wait_drained(1000, "write before the reset");
+    end
+
+    core_reset(RESET_NS);
+    wait_links_up();
+    load_depths();
+    first = stale_snoops;
+    for (int i = 0; i < 4; i++) begin
+      push_snoop(4'b1111, 6'(10 + i));
+    end
+    wait_drained(1000, "snoops after the reset");
+    $display("reset case: %0d snoops took a line whose flit 0 was written before the core reset", stale_snoops - first);
+    if (stale_snoops - first != 4) begin
+      fail($sformatf("bench: %0d snoops on lines written before the reset, expected 4", stale_snoops - first));
+    end
+    check_counters();
+    finish_test();
+  endtask
+
+  // writes and snoops at full rate with random masks, so that lines are taken again two or three cycles after
+  // the last copy of their previous message leaves
+  task automatic test_snoop_reuse();
+    set_adapters(32, 1, 1, 1, 2);
+    start_up();
+    for (int i = 0; i < 3000; i++) begin
+      if (chance(50)) begin
+        push_snoop(4'(rand_range(1, 15)), 6'(i));
+      end else begin
+        push_write(4'(rand_range(1, 15)), 6'(i));
+      end
+    end
+    wait_drained(20000, "writes and snoops at full rate");
+    $display("reuse case: snoops on the line of a write 2, 3, 4, 5 or more cycles after its release: %0d %0d %0d %0d",
+             snoop_after_write[2], snoop_after_write[3], snoop_after_write[4], snoop_after_write[5]);
+    $display("reuse case: writes on the line of a snoop 2, 3, 4, 5 or more cycles after its release: %0d %0d %0d %0d",
+             write_after_snoop[2], write_after_snoop[3], write_after_snoop[4], write_after_snoop[5]);
+    if (snoop_after_write[2] == 0 || write_after_snoop[2] == 0) begin
+      fail("bench: no line was taken again two cycles after its release");
+    end
+    check_counters();
+    finish_test();
+  endtask
+
+  // a snoop to every port while ports 2 and 3 have no credit. ports 0 and 1 read it together, writes and reads of
+  // other lines pass through its bank, and ports 2 and 3 read it later, each in a cycle of its own.
+  task automatic test_snoop_credit();
+    int next_tag;
+    int waited;
+    set_adapters(32, 1, 1, 1, 2);
+    start_up();
+    next_tag = 0;
+    spend_credits(4'b1100, next_tag);
+
+    watch_tag = 6'd50;
+    watch_armed = 1;
+    push_snoop(4'b1111, 6'd50);
+    wait_cycles(20);
+    for (int i = 0; i < 200; i++) begin
+      if (i % 4 == 3) begin
+        push_snoop(4'b0011, 6'(i % 48));
+      end else begin
+        push_write(4'b0011, 6'(i % 48));
+      end
+    end
+    waited = 0;
+    while ((ingress_queue.size() != 0 || model.copies_waiting(0) != 0 || model.copies_waiting(1) != 0) && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+
+    // more traffic on ports 0 and 1 while the held ports get their credits back
+    for (int i = 0; i < 40; i++) begin
+      push_write(4'b0011, 6'(i % 48));
+    end
+    wait_cycles(4);
+    credit_hold[2] = 0;
+    wait_cycles(30);
+    credit_hold[3] = 0;
+    wait_drained(5000, "snoop behind a credit wait");
+
+    $display("credit case: the snoop took line %0d and left ports 0 to 3 in cycles %0d %0d %0d %0d", watch_line,
+             watch_left[0], watch_left[1], watch_left[2], watch_left[3]);
+    $display("credit case: %0d writes reached bank %0d while it waited, %0d of them its word", watch_bank_writes,
+             2 * (watch_line % 2), watch_word_writes);
+    if (watch_line < 0 || watching || watch_word_writes != 0 || watch_bank_writes < 50) begin
+      fail("bench: the snoop's flit 0 was not held through writes to its bank");
+    end
+    if (watch_left[0] != watch_left[1] || watch_left[2] <= watch_left[0] + 100 || watch_left[3] <= watch_left[2]) begin
+      fail("bench: ports 0 and 1 did not read the snoop together, or ports 2 and 3 not later and apart");
+    end
+    check_counters();
+    finish_test();
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] value;
     bit answered;
@@ -2583,6 +2775,9 @@
       "stagger": test_stagger();
       "shift": test_shift();
       "snoop_zero": test_snoop_zero();
+      "snoop_reset": test_snoop_reset();
+      "snoop_reuse": test_snoop_reuse();
+      "snoop_credit": test_snoop_credit();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
--- a/tb/snoop_xcheck_tb.sv
+++ b/tb/snoop_xcheck_tb.sv
@@ -0,0 +1,197 @@
+`timescale 1ns/1ps
+
+module snoop_xcheck_tb;
+
+  localparam realtime CORE_HALF = 0.470585;
+  localparam realtime RING_HALF = 2.5;
+  localparam realtime RESET_TIME = 100.0;
+
+  logic core_clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic core_rst_n;
+  logic ring_rst_n;
+
+  always #(CORE_HALF) core_clk = ~core_clk;
+  always #(RING_HALF) ring_clk = ~ring_clk;
+
+  logic ing_valid;
+  logic [63:0] ing_hdr;
+  logic [255:0] ing_data;
+  logic ing_last;
+  logic cpl_ready;
+  logic [3:0] eg_credit;
+  logic [3:0] eg_ack_valid;
+  logic [5:0] eg_ack_tag;
+  logic ring_rx_valid;
+  logic [7:0] ring_rx_data;
+  logic test_clk;
+  logic scan_mode;
+  logic scan_en;
+  logic [31:0] scan_in;
+
+  logic ing_ready;
+  logic cpl_valid;
+  logic [5:0] cpl_tag;
+  logic cpl_error;
+  logic [3:0] eg_valid;
+  logic [3:0] eg_last;
+  logic [63:0] eg_hdr [4];
+  logic [255:0] eg_data [4];
+  logic ring_tx_valid;
+  logic [7:0] ring_tx_data;
+  logic [31:0] scan_out;
+  logic [1:0] scan_phase;
+
+  trowel_mrb dut (
+    .core_clk      (core_clk),
+    .core_rst_n    (core_rst_n),
+    .ring_clk      (ring_clk),
+    .ring_rst_n    (ring_rst_n),
+    .ing_valid     (ing_valid),
+    .ing_ready     (ing_ready),
+    .ing_hdr       (ing_hdr),
+    .ing_data      (ing_data),
+    .ing_last      (ing_last),
+    .cpl_valid     (cpl_valid),
+    .cpl_ready     (cpl_ready),
+    .cpl_tag       (cpl_tag),
+    .cpl_error     (cpl_error),
+    .eg0_valid     (eg_valid[0]),
+    .eg0_last      (eg_last[0]),
+    .eg0_hdr       (eg_hdr[0]),
+    .eg0_data      (eg_data[0]),
+    .eg0_credit    (eg_credit[0]),
+    .eg0_ack_valid (eg_ack_valid[0]),
+    .eg0_ack_tag   (eg_ack_tag),
+    .eg1_valid     (eg_valid[1]),
+    .eg1_last      (eg_last[1]),
+    .eg1_hdr       (eg_hdr[1]),
+    .eg1_data      (eg_data[1]),
+    .eg1_credit    (eg_credit[1]),
+    .eg1_ack_valid (eg_ack_valid[1]),
+    .eg1_ack_tag   (eg_ack_tag),
+    .eg2_valid     (eg_valid[2]),
+    .eg2_last      (eg_last[2]),
+    .eg2_hdr       (eg_hdr[2]),
+    .eg2_data      (eg_data[2]),
+    .eg2_credit    (eg_credit[2]),
+    .eg2_ack_valid (eg_ack_valid[2]),
+    .eg2_ack_tag   (eg_ack_tag),
+    .eg3_valid     (eg_valid[3]),
+    .eg3_last      (eg_last[3]),
+    .eg3_hdr       (eg_hdr[3]),
+    .eg3_data      (eg_data[3]),
+    .eg3_credit    (eg_credit[3]),
+    .eg3_ack_valid (eg_ack_valid[3]),
+    .eg3_ack_tag   (eg_ack_tag),
+    .ring_rx_valid (ring_rx_valid),
+    .ring_rx_data  (ring_rx_data),
+    .ring_tx_valid (ring_tx_valid),
+    .ring_tx_data  (ring_tx_data),
+    .test_clk      (test_clk),
+    .scan_mode     (scan_mode),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out),
+    .scan_phase    (scan_phase)
+  );
+
+  int beats = 0;
+  int failures = 0;
+
+  // snoop beats on the ports, the only traffic of this run
+  always @(negedge core_clk) begin
+    for (int p = 0; p < 4; p++) begin
+      if (eg_valid[p] === 1'b1) begin
+        beats++;
+        if (eg_data[p] !== '0) begin
+          $display("SNOOP XCHECK ERROR port %0d snoop beat at %0t ps carries %h", p, $time, eg_data[p]);
+          failures++;
+        end
+      end else if (eg_valid[p] !== 1'b0 && core_rst_n === 1'b1) begin
+        $display("SNOOP XCHECK ERROR eg%0d_valid is %b at %0t ps", p, eg_valid[p], $time);
+        failures++;
+      end
+    end
+  end
+
+  // EGN_DEPTH write, one frame with HOP 0, then time for the response to pass
+  task automatic load_depth(input int p);
+    logic [7:0] frame [6];
+    frame[0] = 8'b0010_0000;
+    frame[1] = 8'h04 + 8'(p);
+    frame[2] = 8'd8;
+    frame[3] = 8'd0;
+    frame[4] = 8'd0;
+    frame[5] = 8'd0;
+    for (int i = 0; i < 6; i++) begin
+      @(negedge ring_clk);
+      ring_rx_valid = 1'b1;
+      ring_rx_data = frame[i];
+    end
+    @(negedge ring_clk);
+    ring_rx_valid = 1'b0;
+    ring_rx_data = '0;
+    repeat (40) @(negedge ring_clk);
+  endtask
+
+  // one snoop to every port, with unknown data on its ingress beat
+  task automatic snoop(input logic [5:0] tag);
+    @(negedge core_clk);
+    ing_valid = 1'b1;
+    ing_hdr = '0;
+    ing_hdr[3:0] = 4'b1111;
+    ing_hdr[9:4] = tag;
+    ing_hdr[11:10] = 2'd1;
+    ing_data = 'x;
+    ing_last = 1'b1;
+    while (ing_ready !== 1'b1) begin
+      @(negedge core_clk);
+    end
+    @(negedge core_clk);
+    ing_valid = 1'b0;
+    ing_hdr = '0;
+    ing_data = '0;
+    ing_last = 1'b0;
+  endtask
+
+  initial begin
+    #(1.0);
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    ing_valid = 1'b0;
+    ing_hdr = '0;
+    ing_data = '0;
+    ing_last = 1'b0;
+    cpl_ready = 1'b1;
+    eg_credit = '0;
+    eg_ack_valid = '0;
+    eg_ack_tag = '0;
+    ring_rx_valid = 1'b0;
+    ring_rx_data = '0;
+    test_clk = 1'b0;
+    scan_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    #(RESET_TIME - 1.0 + 0.3);
+    core_rst_n = 1'b1;
+    #(2.8);
+    ring_rst_n = 1'b1;
+    repeat (10) @(negedge ring_clk);
+    for (int p = 0; p < 4; p++) begin
+      load_depth(p);
+    end
+
+    // lines 0 and 1, never written since power-up
+    snoop(6'd1);
+    snoop(6'd2);
+    repeat (40) @(negedge core_clk);
+    if (beats != 8 || failures != 0) begin
+      $display("SNOOP XCHECK FAIL %0d snoop beats, %0d errors", beats, failures);
+    end else begin
+      $display("SNOOP XCHECK PASS %0d snoop beats on lines never written carry zeros in four states", beats);
+    end
+    $finish;
+  end
+
+endmodule
