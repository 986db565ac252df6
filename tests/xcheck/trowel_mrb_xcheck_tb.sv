`timescale 1ns/1ps

module trowel_mrb_xcheck_tb;

  localparam realtime CORE_HALF = 0.470585;
  localparam realtime RING_HALF = 2.5;
  localparam realtime POWER_UP = 1.0;
  localparam realtime RESET_TIME = 100.0;
  localparam realtime CHECK_START = 30.0;
  localparam int CONTROLS = 13;
  localparam int IDLE_CYCLES = 1000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // inputs, unknown until power-up
  logic ing_valid;
  logic [63:0] ing_hdr;
  logic [255:0] ing_data;
  logic ing_last;
  logic cpl_ready;
  logic [3:0] eg_credit;
  logic [3:0] eg_ack_valid;
  logic [5:0] eg_ack_tag;
  logic ring_rx_valid;
  logic [7:0] ring_rx_data;
  logic test_clk;
  logic scan_mode;
  logic scan_en;
  logic [31:0] scan_in;

  // outputs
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
  logic [31:0] scan_out;
  logic [1:0] scan_phase;

  trowel_mrb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_hdr       (ing_hdr),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_tag       (cpl_tag),
    .cpl_error     (cpl_error),
    .eg0_valid     (eg_valid[0]),
    .eg0_last      (eg_last[0]),
    .eg0_hdr       (eg_hdr[0]),
    .eg0_data      (eg_data[0]),
    .eg0_credit    (eg_credit[0]),
    .eg0_ack_valid (eg_ack_valid[0]),
    .eg0_ack_tag   (eg_ack_tag),
    .eg1_valid     (eg_valid[1]),
    .eg1_last      (eg_last[1]),
    .eg1_hdr       (eg_hdr[1]),
    .eg1_data      (eg_data[1]),
    .eg1_credit    (eg_credit[1]),
    .eg1_ack_valid (eg_ack_valid[1]),
    .eg1_ack_tag   (eg_ack_tag),
    .eg2_valid     (eg_valid[2]),
    .eg2_last      (eg_last[2]),
    .eg2_hdr       (eg_hdr[2]),
    .eg2_data      (eg_data[2]),
    .eg2_credit    (eg_credit[2]),
    .eg2_ack_valid (eg_ack_valid[2]),
    .eg2_ack_tag   (eg_ack_tag),
    .eg3_valid     (eg_valid[3]),
    .eg3_last      (eg_last[3]),
    .eg3_hdr       (eg_hdr[3]),
    .eg3_data      (eg_data[3]),
    .eg3_credit    (eg_credit[3]),
    .eg3_ack_valid (eg_ack_valid[3]),
    .eg3_ack_tag   (eg_ack_tag),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_data  (ring_rx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data),
    .test_clk      (test_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // control outputs
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  logic [CONTROLS-1:0] reported = '0;
  int failures = 0;
  logic checking = 1'b0;

  assign controls = {
    ing_ready,
    cpl_valid,
    eg_valid[0], eg_last[0],
    eg_valid[1], eg_last[1],
    eg_valid[2], eg_last[2],
    eg_valid[3], eg_last[3],
    ring_tx_valid,
    scan_phase[1], scan_phase[0]
  };

  initial begin
    names[12] = "ing_ready";
    names[11] = "cpl_valid";
    names[10] = "eg0_valid";
    names[9] = "eg0_last";
    names[8] = "eg1_valid";
    names[7] = "eg1_last";
    names[6] = "eg2_valid";
    names[5] = "eg2_last";
    names[4] = "eg3_valid";
    names[3] = "eg3_last";
    names[2] = "ring_tx_valid";
    names[1] = "scan_phase[1]";
    names[0] = "scan_phase[0]";
  end

  // An output is sampled on the falling edge of both functional clocks,
  // and each one that is X or Z is reported once.
  task automatic check_controls(input string clock_name);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i]) && !reported[i]) begin
        $display("XCHECK ERROR %s is %b at %0t ps (%s falling edge)", names[i], controls[i], $time, clock_name);
        reported[i] = 1'b1;
        failures++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_controls("core_clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_controls("ring_clk");
    end
  end

  // Inputs go from unknown to their idle values at power-up, with both
  // resets asserted. The falling edge of scan_mode is what clears the phase
  // counter in an event-driven simulation, since it has no level-sensitive
  // clear in RTL.
  initial begin
    #(POWER_UP);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_hdr = '0;
    ing_data = '0;
    ing_last = 1'b0;
    cpl_ready = 1'b1;
    eg_credit = '0;
    eg_ack_valid = '0;
    eg_ack_tag = '0;
    ring_rx_valid = 1'b0;
    ring_rx_data = '0;
    test_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Both resets are held past the specification's minimum and released
  // away from either clock edge, the core first.
  initial begin
    #(CHECK_START);
    checking = 1'b1;
    #(RESET_TIME - CHECK_START + 0.3);
    core_rst_n = 1'b1;
    #(2.8);
    ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    @(negedge ring_clk);
    if (failures != 0) begin
      $display("XCHECK FAIL %0d control outputs unknown", failures);
      $fatal(1, "four-state check failed");
    end
    $display("XCHECK PASS no control output unknown from %0.1f ns to %0.1f ns", CHECK_START, $realtime);
    $finish;
  end

endmodule
