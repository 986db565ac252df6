module mrb_fanout_sched
  import mrb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] head_valid,
  input  queue_entry_t head [PORTS],
  output logic [PORTS-1:0] pop,

  input  logic [1:0] slot_bank,
  output logic slot_wanted,
  input  logic filling_valid,
  input  logic [LINE_W-1:0] filling_line,

  input  logic [PORTS-1:0] credit_in,
  input  logic [PORTS-1:0] depth_load,
  input  logic [CREDIT_W-1:0] depth_value,
  output logic [CREDIT_W-1:0] credit_count [PORTS],

  output logic [BANKS-1:0] rd_valid,
  output logic [WORD_W-1:0] rd_word [BANKS],
  output logic [PORTS-1:0] grant_valid,
  output logic [1:0] grant_bank [PORTS],
  output logic [LINE_W-1:0] grant_line [PORTS],
  output logic [PORTS-1:0] grant_last
);

  // packed copy of the queue heads, since Icarus cannot select a field of an
  // element of an unpacked struct array
  queue_entry_t [PORTS-1:0] entry;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      entry[p] = head[p];
    end
  end

  logic [PORTS-1:0] flit;
  logic [CREDIT_W-1:0] credit [PORTS];

  logic [1:0] bank [PORTS];
  logic [PORTS-1:0] has_credit;
  logic [PORTS-1:0] filling_hit;
  logic [PORTS-1:0] want;
  logic [SEQ_W-1:0] base;
  logic [SEQ_W-1:0] oldest;
  logic [PORTS-1:0] wrapped;
  logic [PORTS-1:0] ahead [PORTS];
  logic [PORTS-1:0] same_line [PORTS];
  logic [PORTS-1:0] beaten;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] last;
  logic [CREDIT_W-1:0] credit_start [PORTS];
  logic [CREDIT_W-1:0] credit_up [PORTS];
  logic [CREDIT_W-1:0] credit_down [PORTS];

  // requests
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bank[p] = {entry[p].line[0], flit[p]};
      has_credit[p] = credit[p] != '0;
      filling_hit[p] = filling_valid && flit[p] && entry[p].line == filling_line;
      want[p] = head_valid[p] && has_credit[p] && !filling_hit[p];
      last[p] = flit[p] == entry[p].last_flit;
    end
  end

  // reads have the bank before the ingress write, which waits while a head
  // wants the bank that it would write. a write after a cycle without one
  // would otherwise take the bank that a lagging read stream wants next, and
  // take back every cycle that the stream gained.
  always_comb begin
    slot_wanted = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (want[p] && bank[p] == slot_bank) begin
        slot_wanted = 1'b1;
      end
    end
  end

  // Age counts from the oldest head of the previous cycle and is exact while
  // the heads lie within 64 messages. Beyond that (a port long without credit)
  // the order stays total, with the port index breaking ties, so two heads
  // never hold each other off and two lines never share a grant.
  // A head below the base has wrapped and is younger than every head that has
  // not, which needs compares only.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      wrapped[p] = entry[p].seq < base;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (wrapped[q] == wrapped[p]) begin
          ahead[p][q] = entry[q].seq < entry[p].seq || (entry[q].seq == entry[p].seq && q < p);
        end else begin
          ahead[p][q] = wrapped[p];
        end
        same_line[p][q] = entry[q].line == entry[p].line;
      end
    end
  end

  // oldest first per bank; heads of the same (line, flit) share the grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      beaten[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (want[q] && bank[q] == bank[p] && !same_line[p][q] && ahead[p][q]) begin
          beaten[p] = 1'b1;
        end
      end
      grant[p] = want[p] && !beaten[p];
    end
  end

  // age base
  always_comb begin
    oldest = base;
    for (int p = 0; p < PORTS; p++) begin
      logic first;
      first = head_valid[p];
      for (int q = 0; q < PORTS; q++) begin
        if (head_valid[q] && ahead[p][q]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        oldest = entry[p].seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= oldest;
    end
  end

  // bank reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_valid[b] = 1'b0;
      rd_word[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && bank[p] == 2'(b)) begin
          rd_valid[b] = 1'b1;
          rd_word[b] = rd_word[b] | entry[p].line[LINE_W-1:1];
        end
      end
    end
  end

  // grants to the egress ports
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_bank[p] = bank[p];
      grant_line[p] = entry[p].line;
    end
  end

  assign grant_valid = grant;
  assign grant_last = last;
  assign pop = grant & last;

  // flit position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          flit[p] <= !last[p];
        end
      end
    end
  end

  // credit counters
  // both neighbours of the count are formed ahead of the grant, which arrives
  // late and only selects
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_start[p] = depth_load[p] ? depth_value : credit[p];
      credit_up[p] = credit_start[p] + 1'b1;
      credit_down[p] = credit_start[p] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        credit[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && !credit_in[p]) begin
          credit[p] <= credit_down[p];
        end else if (!grant[p] && credit_in[p]) begin
          credit[p] <= credit_up[p];
        end else begin
          credit[p] <= credit_start[p];
        end
      end
    end
  end

  assign credit_count = credit;

endmodule
