module mrb_shift_clock (
  input  logic test_clk,
  input  logic scan_mode,
  output logic [3:0] shift_clk,
  output logic [1:0] phase
);

  logic [1:0] count;

  // The counter is cleared asynchronously while scan_mode is low, so the
  // first test_clk edge of every shift session clocks group 0. It is kept
  // out of scan replacement and regrouping for the same reason.
  always_ff @(posedge test_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // one gated pulse of test_clk per phase
  for (genvar g = 0; g < 4; g++) begin : g_gate
    mrb_clock_gate u_gate (
      .clk         (test_clk),
      .enable      (scan_mode & (count == 2'(g))),
      .test_enable (1'b0),
      .gclk        (shift_clk[g])
    );
  end

  // the counter is unknown until scan_mode first falls, so the port shows 0
  // outside shift mode rather than the raw count
  assign phase = scan_mode ? count : 2'd0;

endmodule
