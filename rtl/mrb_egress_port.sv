module mrb_egress_port
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic grant_valid,
  input  logic [1:0] grant_bank,
  input  logic [LINE_W-1:0] grant_line,
  input  logic grant_last,

  output logic [1:0] xbar_sel,
  input  logic [FLIT_W-1:0] xbar_data,
  input  logic [HDR_W-1:0] xbar_hdr,

  output logic eg_valid,
  output logic eg_last,
  output logic [HDR_W-1:0] eg_hdr,
  output logic [FLIT_W-1:0] eg_data,
  input  logic eg_credit,
  input  logic eg_ack_valid,
  input  logic [TAG_W-1:0] eg_ack_tag,

  output logic credit_out,
  output logic ack_valid,
  output logic [TAG_W-1:0] ack_tag,

  output logic done_valid,
  output logic [LINE_W-1:0] done_line,
  output logic [TAG_W-1:0] done_tag,
  output logic count_beat
);

  // grant pipeline, stages c3 to c5
  logic [2:0] stage_valid;
  logic [1:0] stage_bank [3];
  logic [LINE_W-1:0] stage_line [3];
  logic [2:0] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= grant_bank;
    stage_line[0] <= grant_line;
    stage_last[0] <= grant_last;
    for (int s = 1; s < 3; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_line[s] <= stage_line[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  assign xbar_sel = stage_bank[2];

  // egress registers
  logic beat;
  logic header_beat;
  logic data_clk;
  logic header_clk;
  logic [LINE_W-1:0] eg_line;

  assign beat = stage_valid[2];
  assign header_beat = stage_valid[2] && !stage_bank[2][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
    end else begin
      eg_valid <= beat;
      eg_last <= beat && stage_last[2];
    end
  end

  always_ff @(posedge clk) begin
    eg_line <= stage_line[2];
  end

  mrb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    eg_data <= xbar_data;
  end

  // the header is taken from flit 0 and repeated on flit 1, whose bank
  // reads leave the descriptor macros idle
  mrb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    eg_hdr <= xbar_hdr;
  end

  // credit and acknowledgment inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      credit_out <= eg_credit;
      ack_valid <= eg_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag <= eg_ack_tag;
  end

  // line and tag of a finished copy
  assign done_valid = eg_valid && eg_last;
  assign done_line = eg_line;
  assign done_tag = eg_hdr[HDR_TAG_LSB +: TAG_W];
  assign count_beat = eg_valid;

endmodule
