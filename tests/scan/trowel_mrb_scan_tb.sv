`timescale 1ns/1ps

module trowel_mrb_scan_tb;

  localparam realtime TEST_HALF = 1.25;
  localparam realtime MODE_CHANGE = 20.0;
  localparam realtime QUIET = 12.5;
  localparam int CHAINS = 32;
  localparam int GROUPS = 4;
  localparam int MESSAGE_LIMIT = 20;

  // chain table, clock watches and shift count from the chain description
  `include "scan_watch.vh"

  localparam int EDGES = GROUPS * SHIFTS;

  logic test_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [1:0] scan_phase;

  // functional side held idle with both clocks stopped
  logic ing_ready;
  logic cpl_valid;
  logic [5:0] cpl_tag;
  logic cpl_error;
  logic [3:0] eg_valid;
  logic [3:0] eg_last;
  logic [63:0] eg_hdr [4];
  logic [255:0] eg_data [4];
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;

  trowel_mrb dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_hdr       (64'd0),
    .ing_data      (256'd0),
    .ing_last      (1'b0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_tag       (cpl_tag),
    .cpl_error     (cpl_error),
    .eg0_valid     (eg_valid[0]),
    .eg0_last      (eg_last[0]),
    .eg0_hdr       (eg_hdr[0]),
    .eg0_data      (eg_data[0]),
    .eg0_credit    (1'b0),
    .eg0_ack_valid (1'b0),
    .eg0_ack_tag   (6'd0),
    .eg1_valid     (eg_valid[1]),
    .eg1_last      (eg_last[1]),
    .eg1_hdr       (eg_hdr[1]),
    .eg1_data      (eg_data[1]),
    .eg1_credit    (1'b0),
    .eg1_ack_valid (1'b0),
    .eg1_ack_tag   (6'd0),
    .eg2_valid     (eg_valid[2]),
    .eg2_last      (eg_last[2]),
    .eg2_hdr       (eg_hdr[2]),
    .eg2_data      (eg_data[2]),
    .eg2_credit    (1'b0),
    .eg2_ack_valid (1'b0),
    .eg2_ack_tag   (6'd0),
    .eg3_valid     (eg_valid[3]),
    .eg3_last      (eg_last[3]),
    .eg3_hdr       (eg_hdr[3]),
    .eg3_data      (eg_data[3]),
    .eg3_credit    (1'b0),
    .eg3_ack_valid (1'b0),
    .eg3_ack_tag   (6'd0),
    .ring_rx_valid (1'b0),
    .ring_rx_data  (8'd0),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data),
    .test_clk      (test_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // clock-pin bookkeeping
  int window = -1;
  int clocked [GROUPS + 1];
  int last_window [WATCHED];
  int first_phase [WATCHED];
  int off_edges [WATCHED];
  int phase_edges [GROUPS];
  int failures = 0;
  int stagger_misses = 0;
  int double_clocks = 0;

  task automatic miss(input string text);
    failures++;
    $display("MISS  %s", text);
  endtask

  // repeated faults are counted in full and shown up to a limit
  task automatic repeated_miss(inout int count, input string text);
    count++;
    failures++;
    if (count <= MESSAGE_LIMIT) begin
      $display("MISS  %s", text);
    end
  endtask

  // Called from the generated watch on every rising edge of a clock pin.
  // Group GROUPS stands for a register outside the chains, whose group is
  // unknown but which must keep to one phase.
  task automatic note_clock(input int group, input int id);
    if (last_window[id] == window) begin
      repeated_miss(double_clocks, $sformatf("%s clocked twice in the window of test_clk edge %0d", watch_names[id], window));
    end
    last_window[id] = window;
    clocked[group]++;
    if (group == GROUPS && window >= 0) begin
      off_edges[id]++;
      if (first_phase[id] < 0) begin
        first_phase[id] = window % GROUPS;
      end else if (first_phase[id] != window % GROUPS) begin
        repeated_miss(stagger_misses, $sformatf("%s clocked on phases %0d and %0d", watch_names[id], first_phase[id], window % GROUPS));
      end
    end
  endtask

  // registers clocked in the window of one test_clk edge
  task automatic check_window(input int edge_number);
    int expected;
    string seen;
    int groups_seen;

    expected = edge_number % GROUPS;
    seen = "";
    groups_seen = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (clocked[g] > 0) begin
        groups_seen++;
        seen = {seen, $sformatf(" %0d (%0d of %0d)", g, clocked[g], group_size[g])};
      end
    end
    if (groups_seen == 0) begin
      seen = " none";
    end

    if (edge_number < 0) begin
      if (groups_seen > 0 || clocked[GROUPS] > 0) begin
        miss($sformatf("registers clocked before the first test_clk edge: groups%s, %0d outside the chains", seen, clocked[GROUPS]));
      end
      return;
    end
    if (edge_number == 0) begin
      if (groups_seen == 1 && clocked[0] == group_size[0]) begin
        $display("SCANSIM first test_clk edge clocks group 0 only (%0d of %0d registers)", clocked[0], group_size[0]);
      end else begin
        miss($sformatf("first test_clk edge clocks groups%s, wants group 0 only", seen));
      end
    end

    if (groups_seen > 1 || clocked[expected] != group_size[expected]) begin
      repeated_miss(stagger_misses, $sformatf("test_clk edge %0d clocks groups%s, wants group %0d only (%0d registers)",
                                              edge_number, seen, expected, group_size[expected]));
    end
  endtask

  // per-chain patterns
  logic [SHIFTS-1:0] in_bits [CHAINS];
  logic [SHIFTS-1:0] out_bits [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 * (c + 1) ^ 32'h5bd1_e995;
      for (int k = 0; k < SHIFTS; k++) begin
        state = xorshift(state);
        in_bits[c][k] = state[7];
      end
    end
    for (int i = 0; i < WATCHED; i++) begin
      last_window[i] = -2;
      first_phase[i] = -1;
      off_edges[i] = 0;
    end
  end

  // The chain's length and polarity are found as the delay at which the
  // output repeats the input, over at least 32 bits, and are then compared
  // with the description.
  task automatic check_chain(input int c);
    int length;
    int parity;
    int unknown;
    int measured;
    int measured_parity;
    logic agree;
    logic [SHIFTS-1:0] sent;
    logic [SHIFTS-1:0] seen;
    logic polarity;

    length = chain_length[c];
    parity = chain_parity[c];
    sent = in_bits[c];
    seen = out_bits[c];
    unknown = 0;
    for (int k = length; k < SHIFTS; k++) begin
      if (seen[k] !== 1'b0 && seen[k] !== 1'b1) begin
        unknown++;
      end
    end

    measured = -1;
    measured_parity = -1;
    for (int d = 1; d <= SHIFTS - 32 && measured < 0; d++) begin
      if (seen[d] === 1'b0 || seen[d] === 1'b1) begin
        polarity = seen[d] ^ sent[0];
        agree = 1'b1;
        for (int k = d; k < SHIFTS && agree; k++) begin
          agree = (seen[k] === (sent[k - d] ^ polarity));
        end
        if (agree) begin
          measured = d;
          measured_parity = polarity;
        end
      end
    end

    if (unknown == 0 && measured == length && measured_parity == parity) begin
      $display("SCANSIM chain %0d group %0d length %0d measured %0d parity %0d measured %0d PASS",
               c, c / 8, length, measured, parity, measured_parity);
    end else begin
      $display("SCANSIM chain %0d group %0d length %0d measured %0d parity %0d measured %0d MISS",
               c, c / 8, length, measured, parity, measured_parity);
      if (unknown > 0) begin
        miss($sformatf("chain %0d: scan_out[%0d] unknown in %0d of %0d shifts after the chain is filled",
                       c, c, unknown, SHIFTS - length));
      end
      if (measured < 0) begin
        miss($sformatf("chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any length up to %0d",
                       c, c, c, SHIFTS - 32));
      end else begin
        miss($sformatf("chain %0d: measured length %0d parity %0d, described %0d parity %0d",
                       c, measured, measured_parity, length, parity));
      end
    end
  endtask

  // Shift mode is entered with test_clk held low for more than 10 ns on
  // either side of the scan_mode change. Each edge's window runs from the
  // middle of the low phase before it to the middle of the next one, and the
  // ports of the group it clocks are sampled and driven at its start.
  initial begin
    int group;
    int shift;

    $display("SCANSIM %0d chains, %0d registers in the chains, %0d outside, %0d shifts per chain",
             CHAINS, group_size[0] + group_size[1] + group_size[2] + group_size[3], OFF_CHAIN, SHIFTS);
    #(MODE_CHANGE);
    if (scan_phase !== 2'd0) begin
      miss($sformatf("scan_phase is %b before shift mode, wants 00", scan_phase));
    end
    scan_mode = 1'b1;
    #(QUIET - TEST_HALF / 2);

    for (int n = 0; n < EDGES; n++) begin
      group = n % GROUPS;
      shift = n / GROUPS;
      check_window(n - 1);
      for (int g = 0; g <= GROUPS; g++) begin
        clocked[g] = 0;
      end
      window = n;
      phase_edges[group]++;

      if (scan_phase !== 2'(group)) begin
        repeated_miss(stagger_misses, $sformatf("scan_phase is %b before test_clk edge %0d, wants %0d", scan_phase, n, group));
      end
      for (int c = 8 * group; c < 8 * group + 8; c++) begin
        out_bits[c][shift] = scan_out[c];
        scan_in[c] = in_bits[c][shift];
      end

      #(TEST_HALF / 2);
      test_clk = 1'b1;
      #(TEST_HALF);
      test_clk = 1'b0;
      #(TEST_HALF / 2);
    end
    check_window(EDGES - 1);

    // registers outside the chains
    for (int i = CHAINED; i < WATCHED; i++) begin
      if (first_phase[i] < 0 || off_edges[i] != phase_edges[first_phase[i]]) begin
        miss($sformatf("%s outside the chains clocked on %0d edges, wants every edge of one phase",
                       watch_names[i], off_edges[i]));
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    if (stagger_misses > MESSAGE_LIMIT || double_clocks > MESSAGE_LIMIT) begin
      $display("MISS  %0d stagger misses and %0d double clocks in all, the first %0d of each shown",
               stagger_misses, double_clocks, MESSAGE_LIMIT);
    end
    $display("SCANSIM_TB DONE failures %0d", failures);
    $finish;
  end

endmodule
