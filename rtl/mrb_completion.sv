module mrb_completion
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic commit_valid,
  input  logic [TAG_W-1:0] commit_tag,
  input  logic [PORTS-1:0] commit_mask,
  input  logic bad_valid,
  input  logic [TAG_W-1:0] bad_tag,
  input  logic err_set_valid,
  input  logic [TAG_W-1:0] err_set_tag,
  input  logic [PORTS-1:0] sent_valid,
  input  logic [TAG_W-1:0] sent_tag [PORTS],
  input  logic [PORTS-1:0] ack_valid,
  input  logic [TAG_W-1:0] ack_tag [PORTS],
  output logic [TAGS-1:0] tag_busy,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [TAG_W-1:0] cpl_tag,
  output logic cpl_error,
  output logic [PORTS-1:0] count_spurious
);

  // first set bit of four, given the lower three
  function automatic logic [1:0] first_set(logic [2:0] bits);
    first_set[0] = !bits[0] & (bits[1] | !bits[2]);
    first_set[1] = !bits[0] & !bits[1];
  endfunction

  logic [PORTS-1:0] pending [TAGS];
  logic [PORTS-1:0] sent [TAGS];
  logic [TAGS-1:0] error;
  logic [PORTS-1:0] ackable [TAGS];
  logic [PORTS-1:0] taken;
  logic [TAGS-1:0] complete;
  logic [TAGS-1:0] above;
  logic cpl_load;
  logic [TAGS-1:0] commit_hit;
  logic [TAGS-1:0] bad_hit;
  logic [TAGS-1:0] err_set_hit;
  logic [TAGS-1:0] cpl_hit;
  logic [TAGS-1:0] ack_hit [PORTS];
  logic [TAGS-1:0] sent_hit [PORTS];

  assign cpl_load = !cpl_valid || cpl_ready;

  // tag decode
  always_comb begin
    commit_hit = '0;
    bad_hit = '0;
    err_set_hit = '0;
    cpl_hit = '0;
    commit_hit[commit_tag] = commit_valid;
    bad_hit[bad_tag] = bad_valid;
    err_set_hit[err_set_tag] = err_set_valid;
    cpl_hit[cpl_tag] = cpl_valid;
    for (int p = 0; p < PORTS; p++) begin
      ack_hit[p] = '0;
      sent_hit[p] = '0;
      ack_hit[p][ack_tag[p]] = ack_valid[p];
      sent_hit[p][sent_tag[p]] = sent_valid[p];
    end
  end

  // acknowledgments. a pending bit is only ever set on a busy tag, so it
  // stands for the busy check as well.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      ackable[t] = pending[t] & sent[t];
    end
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = ack_valid[p] && ackable[ack_tag[p]][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_spurious <= '0;
    end else begin
      count_spurious <= ack_valid & ~taken;
    end
  end

  // tag table
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic [PORTS-1:0] acked;
    logic [PORTS-1:0] copy_sent;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign acked[p] = ack_hit[p][t];
      assign copy_sent[p] = sent_hit[p][t];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_busy[t] <= 1'b0;
        pending[t] <= '0;
        sent[t] <= '0;
        error[t] <= 1'b0;
      end else if (commit_hit[t]) begin
        tag_busy[t] <= 1'b1;
        pending[t] <= commit_mask;
        sent[t] <= '0;
        error[t] <= 1'b0;
      end else if (bad_hit[t]) begin
        tag_busy[t] <= 1'b1;
        pending[t] <= '0;
        sent[t] <= '0;
        error[t] <= 1'b1;
      end else begin
        if (cpl_hit[t] && cpl_ready) begin
          tag_busy[t] <= 1'b0;
        end
        pending[t] <= pending[t] & ~(acked & sent[t]);
        sent[t] <= sent[t] | copy_sent;
        if (err_set_hit[t]) begin
          error[t] <= 1'b1;
        end
      end
    end

    // the tag on the completion channel is left out, so it is never offered twice
    assign complete[t] = tag_busy[t] && pending[t] == '0 && !cpl_hit[t];
  end

  // round-robin pick: the first complete tag above the last one offered,
  // else the first complete tag, as one search over 128 requests
  logic [127:0] request;
  logic [127:0] request_error;
  logic [3:0] any_1 [32];
  logic [1:0] index_1 [8][4];
  logic [3:0] error_1 [8];
  logic [3:0] any_2 [2];
  logic [3:0] index_2 [2][4];
  logic [3:0] error_2 [2];
  logic [1:0] select_2 [8];
  logic [1:0] select_3 [2];
  logic [1:0] any_3;
  logic [5:0] index_3 [2];
  logic [1:0] error_3;
  logic found;
  logic [TAG_W-1:0] pick;
  logic pick_error;
  logic [7:0] high_below;
  logic [7:0] high_equal;
  logic [7:0] low_below;
  logic [TAGS-1:0] above_pick;

  assign request = {complete & above, complete};
  assign request_error = {error, error};

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      any_1[m / 4][m % 4] = |request[4 * m +: 4];
      index_1[m / 4][m % 4] = first_set(request[4 * m +: 3]);
      error_1[m / 4][m % 4] = request_error[4 * m + int'(index_1[m / 4][m % 4])];
    end
    for (int m = 0; m < 8; m++) begin
      select_2[m] = first_set(any_1[m][2:0]);
      any_2[m / 4][m % 4] = |any_1[m];
      index_2[m / 4][m % 4] = {select_2[m], index_1[m][select_2[m]]};
      error_2[m / 4][m % 4] = error_1[m][select_2[m]];
    end
    for (int m = 0; m < 2; m++) begin
      select_3[m] = first_set(any_2[m][2:0]);
      any_3[m] = |any_2[m];
      index_3[m] = {select_3[m], index_2[m][select_3[m]]};
      error_3[m] = error_2[m][select_3[m]];
    end
    found = |any_3;
    pick = any_3[1] ? index_3[1] : index_3[0];
    pick_error = any_3[1] ? error_3[1] : error_3[0];
  end

  // tags above the pick
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      high_below[n] = pick[5:3] < n[2:0];
      high_equal[n] = pick[5:3] == n[2:0];
      low_below[n] = pick[2:0] < n[2:0];
    end
    for (int t = 0; t < TAGS; t++) begin
      above_pick[t] = high_below[t / 8] || (high_equal[t / 8] && low_below[t % 8]);
    end
  end

  // completion channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
      cpl_error <= 1'b0;
      above <= '0;
    end else if (cpl_load) begin
      cpl_valid <= found;
      if (found) begin
        cpl_tag <= pick;
        cpl_error <= pick_error;
        above <= above_pick;
      end
    end
  end

endmodule
