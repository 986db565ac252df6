module mrb_refcount
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic set_valid,
  input  logic [LINE_W-1:0] set_line,
  input  logic [PORTS-1:0] set_mask,
  input  logic [PORTS-1:0] dec_valid,
  input  logic [LINE_W-1:0] dec_line [PORTS],
  output logic [LINES-1:0] release_line
);

  // address predecode, 64 ways by 8 ways
  logic [63:0] set_low;
  logic [7:0] set_high;
  logic [63:0] dec_low [PORTS];
  logic [7:0] dec_high [PORTS];
  logic [COUNT_W-2:0] set_count;

  always_comb begin
    set_low = '0;
    set_high = '0;
    set_low[set_line[5:0]] = set_valid;
    set_high[set_line[8:6]] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      dec_low[p] = '0;
      dec_high[p] = '0;
      dec_low[p][dec_line[p][5:0]] = dec_valid[p];
      dec_high[p][dec_line[p][8:6]] = 1'b1;
    end
  end

  assign set_count = (COUNT_W-1)'($countones(set_mask));

  // one count per line
  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic set_hit;
    logic [PORTS-1:0] hit;
    logic any_hit;
    logic [COUNT_W-2:0] hits;
    logic [COUNT_W-2:0] count;
    logic [COUNT_W-2:0] remaining;

    assign set_hit = set_low[i % 64] & set_high[i / 64];

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign hit[p] = dec_low[p][i % 64] & dec_high[p][i / 64];
    end

    // number of decrements modulo 4
    assign any_hit = |hit;
    assign hits[0] = hit[0] ^ hit[1] ^ hit[2] ^ hit[3];
    assign hits[1] = (hit[0] & hit[1]) ^ (hit[2] & hit[3]) ^ ((hit[0] ^ hit[1]) & (hit[2] ^ hit[3]));

    // only the two low bits of a count are kept. a count is at most 4 and
    // never falls below its decrements, so a decremented count is 3 or less
    // and is exact, and a count of 4 stored as 0 is only read on a decrement.
    assign remaining = count - hits;
    assign release_line[i] = any_hit & (remaining == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (set_hit) begin
        count <= set_count;
      end else if (any_hit) begin
        count <= remaining;
      end
    end
  end

endmodule
