module mrb_line_alloc
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LINES-1:0] release_line,
  input  logic alloc_take,
  input  logic alloc_parity,
  output logic [LINE_W-1:0] prefetch_line [2],
  output logic [1:0] prefetch_valid
);

  // first set bit of four, given the lower three
  function automatic logic [1:0] first_set(logic [2:0] bits);
    first_set[0] = !bits[0] & (bits[1] | !bits[2]);
    first_set[1] = !bits[0] & !bits[1];
  endfunction

  logic [LINES-1:0] free;
  logic [LINES-1:0] claimed;

  // find-first-free per parity, a four-way tree over 256 lines
  for (genvar q = 0; q < 2; q++) begin : g_parity
    logic [255:0] candidate;
    logic [3:0] any_1 [64];
    logic [1:0] index_1 [16][4];
    logic [3:0] any_2 [16];
    logic [3:0] index_2 [4][4];
    logic [5:0] index_3 [4];
    logic [3:0] any_4;
    logic [1:0] select_2 [16];
    logic [1:0] select_3 [4];
    logic [1:0] select_4;
    logic found;
    logic [7:0] index;
    logic [7:0] prefetch_index;
    logic loaded;

    for (genvar k = 0; k < 256; k++) begin : g_candidate
      assign candidate[k] = free[2 * k + q];
    end

    always_comb begin
      for (int m = 0; m < 64; m++) begin
        any_1[m / 4][m % 4] = |candidate[4 * m +: 4];
        index_1[m / 4][m % 4] = first_set(candidate[4 * m +: 3]);
      end
      for (int m = 0; m < 16; m++) begin
        select_2[m] = first_set(any_1[m][2:0]);
        any_2[m / 4][m % 4] = |any_1[m];
        index_2[m / 4][m % 4] = {select_2[m], index_1[m][select_2[m]]};
      end
      for (int m = 0; m < 4; m++) begin
        select_3[m] = first_set(any_2[m][2:0]);
        any_4[m] = |any_2[m];
        index_3[m] = {select_3[m], index_2[m][select_3[m]]};
      end
      select_4 = first_set(any_4[2:0]);
      found = |any_4;
      index = {select_4, index_3[select_4]};
    end

    // an empty register is refilled, and the line's free bit is cleared
    // one cycle later from the register itself to keep the tree off the
    // bitmap path. the register is not taken before that cycle ends, so
    // the next search of this parity sees the bit cleared.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_valid[q] <= 1'b0;
        prefetch_index <= '0;
        loaded <= 1'b0;
      end else begin
        loaded <= !prefetch_valid[q] && found;
        if (!prefetch_valid[q]) begin
          prefetch_valid[q] <= found;
          prefetch_index <= index;
        end else if (alloc_take && alloc_parity == q[0]) begin
          prefetch_valid[q] <= 1'b0;
        end
      end
    end

    assign prefetch_line[q] = {prefetch_index, q[0]};

    for (genvar k = 0; k < 256; k++) begin : g_claim
      assign claimed[2 * k + q] = loaded && prefetch_index == k[7:0];
    end
  end

  // free bitmap

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~claimed) | release_line;
    end
  end

endmodule
