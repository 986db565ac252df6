module trowel_mrb_tb;

  import mrb_ref_model::*;

  localparam int PORTS = 4;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TEST_PERIOD_NS = 2.5;
  localparam real RESET_NS = 40.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_DEPTH = 8'h04;
  localparam logic [7:0] REG_CREDIT = 8'h08;
  localparam logic [7:0] REG_MSG = 8'h10;
  localparam logic [7:0] REG_MALFORMED = 8'h11;
  localparam logic [7:0] REG_DROPPED = 8'h12;
  localparam logic [7:0] REG_SPURIOUS = 8'h14;
  localparam logic [7:0] REG_BEATS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4D524230;

  // clocks and resets
  real core_period_ns;
  logic core_clk;
  logic ring_clk;
  logic test_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // design ports
  logic ing_valid;
  logic ing_ready;
  logic [63:0] ing_hdr;
  logic [255:0] ing_data;
  logic ing_last;
  logic cpl_valid;
  logic cpl_ready;
  logic [5:0] cpl_tag;
  logic cpl_error;
  logic eg0_valid;
  logic eg0_last;
  logic [63:0] eg0_hdr;
  logic [255:0] eg0_data;
  logic eg0_credit;
  logic eg0_ack_valid;
  logic [5:0] eg0_ack_tag;
  logic eg1_valid;
  logic eg1_last;
  logic [63:0] eg1_hdr;
  logic [255:0] eg1_data;
  logic eg1_credit;
  logic eg1_ack_valid;
  logic [5:0] eg1_ack_tag;
  logic eg2_valid;
  logic eg2_last;
  logic [63:0] eg2_hdr;
  logic [255:0] eg2_data;
  logic eg2_credit;
  logic eg2_ack_valid;
  logic [5:0] eg2_ack_tag;
  logic eg3_valid;
  logic eg3_last;
  logic [63:0] eg3_hdr;
  logic [255:0] eg3_data;
  logic eg3_credit;
  logic eg3_ack_valid;
  logic [5:0] eg3_ack_tag;
  logic ring_rx_valid;
  logic [7:0] ring_rx_data;
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;
  logic scan_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [1:0] scan_phase;

  trowel_mrb dut (.*);

  // egress ports as arrays
  logic [PORTS-1:0] eg_valid;
  logic [PORTS-1:0] eg_last;
  logic [63:0] eg_hdr [PORTS];
  logic [255:0] eg_data [PORTS];
  logic [PORTS-1:0] eg_credit;
  logic [PORTS-1:0] eg_ack_valid;
  logic [5:0] eg_ack_tag [PORTS];

  assign eg_valid = {eg3_valid, eg2_valid, eg1_valid, eg0_valid};
  assign eg_last = {eg3_last, eg2_last, eg1_last, eg0_last};
  assign eg_hdr[0] = eg0_hdr;
  assign eg_hdr[1] = eg1_hdr;
  assign eg_hdr[2] = eg2_hdr;
  assign eg_hdr[3] = eg3_hdr;
  assign eg_data[0] = eg0_data;
  assign eg_data[1] = eg1_data;
  assign eg_data[2] = eg2_data;
  assign eg_data[3] = eg3_data;
  assign eg0_credit = eg_credit[0];
  assign eg1_credit = eg_credit[1];
  assign eg2_credit = eg_credit[2];
  assign eg3_credit = eg_credit[3];
  assign eg0_ack_valid = eg_ack_valid[0];
  assign eg1_ack_valid = eg_ack_valid[1];
  assign eg2_ack_valid = eg_ack_valid[2];
  assign eg3_ack_valid = eg_ack_valid[3];
  assign eg0_ack_tag = eg_ack_tag[0];
  assign eg1_ack_tag = eg_ack_tag[1];
  assign eg2_ack_tag = eg_ack_tag[2];
  assign eg3_ack_tag = eg_ack_tag[3];

  // bench state
  typedef struct {
    logic [63:0] hdr;
    logic [255:0] data;
    bit last;
    int idle;
  } beat_t;

  typedef struct {
    logic [5:0] tag;
    longint ready;
    int epoch;
    int expect_taken;
  } ack_t;

  bridge_model model;
  string test_name;
  int unsigned rng_state;
  int errors;
  longint cycle;
  longint ring_cycle;
  int since_fall;
  int since_rise;
  int ring_since_fall;
  int ring_since_rise;
  int epoch;
  bit in_shift;

  // network-on-chip driver
  beat_t ingress_queue[$];
  longint ingress_beats;
  int first_accept;

  // completion sink
  int cpl_ready_percent;
  int cpl_hold_cycles;
  bit cpl_waiting;
  int cpl_waited;
  logic [5:0] cpl_held_tag;
  logic cpl_held_error;
  longint completions_seen;
  longint completions_error;

  // adapters
  int adapter_depth [PORTS];
  int loaded_depth [PORTS];
  int occupancy [PORTS];
  longint release_at [PORTS][$];
  longint last_release [PORTS];
  int credit_delay_min [PORTS];
  int credit_delay_max [PORTS];
  int credit_every [PORTS];
  bit credit_hold [PORTS];
  longint credit_stall_until [PORTS];
  int random_stall_permille;
  int ack_delay_min [PORTS];
  int ack_delay_max [PORTS];
  bit ack_hold [PORTS];
  ack_t ack_queue [PORTS][$];
  ack_t inject_queue [PORTS][$];
  longint last_ack_ready [PORTS];
  bit leak_stale [PORTS];
  bit copy_done_now [PORTS];
  bit acks_strict;
  longint stale_discarded;
  longint stale_leaked;
  longint port_beats [PORTS];
  longint snoop_beats [PORTS];
  longint total_messages;
  longint total_malformed;
  longint total_dropped;
  longint total_spurious;
  int queue_depth;
  bit stray_inputs;
  int deep_stall_permille;

  // rate measurement
  bit measuring;
  int measure_cycles;
  int measure_blocks;
  int block_beats [PORTS+1];
  int rate_min;
  bit measure_starved;
  logic [PORTS-1:0] measure_ports;
  int block_rate [PORTS+1];

  // source of the stall cases
  bit feeding;
  int feed_snoop_percent;
  int feed_cursor;
  int tag_uses [64];
  longint tag_freed [64];

  // ring master
  bit ring_listening;
  bit ring_listened;
  bit ring_checks_on;

  // random numbers, independent of the simulator's seed
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [255:0] rand_data();
    return {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %.1f ns: %s", $realtime, text);
    end
    if (errors == 25) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // clock generators
  initial begin
    core_period_ns = 0.94117;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // cycle and reset counters
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      since_rise++;
    end else begin
      since_fall++;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n) begin
      ring_since_rise++;
    end else begin
      ring_since_fall++;
    end
  end

  // the network-on-chip port and the adapters are reset with the core
  always @(negedge core_rst_n) begin
    since_fall = 0;
    since_rise = 0;
    epoch++;
    first_accept = -1;
    ingress_queue.delete();
    ing_valid = 0;
    cpl_ready = 0;
    eg_credit = '0;
    eg_ack_valid = '0;
    cpl_waiting = 0;
    measuring = 0;
    for (int p = 0; p < PORTS; p++) begin
      loaded_depth[p] = 0;
      occupancy[p] = 0;
      release_at[p].delete();
      last_release[p] = 0;
      inject_queue[p].delete();
      credit_stall_until[p] = 0;
      total_spurious += model.spurious_count[p];
    end
    feeding = 0;
    for (int t = 0; t < 64; t++) begin
      tag_uses[t] = 0;
      tag_freed[t] = -100;
    end
    total_messages += model.msg_count;
    total_malformed += model.malformed_count;
    total_dropped += model.dropped_count;
    model.reset();
  end

  always @(negedge ring_rst_n) begin
    ring_since_fall = 0;
    ring_since_rise = 0;
    ring_rx_valid = 0;
    ring_listening = 0;
  end

  function automatic bit links_up();
    return core_rst_n && since_rise >= 3 && !in_shift;
  endfunction

  // reset behaviour of the outputs
  function automatic void check_reset_outputs();
    bit quiet;
    if (in_shift) begin
      return;
    end
    quiet = !ing_ready && !cpl_valid && eg_valid == '0;
    if (!core_rst_n && since_fall >= 3 && !quiet) begin
      fail($sformatf("outputs active %0d cycles into a core reset (ing_ready %b cpl_valid %b egN_valid %b)",
                     since_fall, ing_ready, cpl_valid, eg_valid));
    end
    if (core_rst_n && since_rise <= 1 && since_fall >= 3 && !quiet) begin
      fail($sformatf("outputs active %0d cycles after core reset release (ing_ready %b cpl_valid %b egN_valid %b)",
                     since_rise, ing_ready, cpl_valid, eg_valid));
    end
  endfunction

  // egress ports seen by the adapters
  function automatic void watch_egress();
    string problem;
    bit done;
    int delay;
    int snoop_id;
    ack_t entry;
    for (int p = 0; p < PORTS; p++) begin
      copy_done_now[p] = 0;
      if (eg_valid[p]) begin
        port_beats[p]++;

        // a snoop beat carries zero data on every port
        snoop_id = model.snoop_copy(p);
        if (snoop_id >= 0) begin
          snoop_beats[p]++;
          if (eg_data[p] !== '0) begin
            fail($sformatf("port %0d: snoop beat of tag %0d (message %0d) carries data %h, expected zeros", p,
                           model.messages[snoop_id].tag, snoop_id, eg_data[p]));
          end
        end

        problem = model.egress_beat(p, eg_hdr[p], eg_data[p], eg_last[p], cycle, done);
        if (problem != "") begin
          fail(problem);
        end
        occupancy[p]++;
        if (occupancy[p] > loaded_depth[p]) begin
          fail($sformatf("port %0d sent a beat without a credit: %0d beats held by the adapter, depth %0d",
                         p, occupancy[p], loaded_depth[p]));
        end
        delay = rand_range(credit_delay_min[p], credit_delay_max[p]);
        if (cycle + delay > last_release[p]) begin
          last_release[p] = cycle + delay;
        end
        release_at[p].push_back(last_release[p]);
        if (done) begin
          copy_done_now[p] = 1;
          entry.tag = eg_hdr[p][9:4];
          entry.ready = cycle + rand_range(ack_delay_min[p], ack_delay_max[p]);
          if (entry.ready < last_ack_ready[p]) begin
            entry.ready = last_ack_ready[p];
          end
          last_ack_ready[p] = entry.ready;
          entry.epoch = epoch;
          entry.expect_taken = acks_strict ? 1 : 2;
          ack_queue[p].push_back(entry);
        end
      end
    end
  endfunction

  // completion sink
  function automatic void watch_completion();
    string problem;
    bit ready;
    if (cpl_waiting) begin
      if (!cpl_valid) begin
        fail($sformatf("cpl_valid fell before tag %0d was accepted", cpl_held_tag));
      end else if (cpl_tag != cpl_held_tag || cpl_error != cpl_held_error) begin
        fail($sformatf("completion changed from tag %0d error %0d to tag %0d error %0d before it was accepted",
                       cpl_held_tag, cpl_held_error, cpl_tag, cpl_error));
      end
    end
    ready = chance(cpl_ready_percent);
    if (cpl_valid && cpl_waited < cpl_hold_cycles) begin
      ready = 0;
    end
    cpl_ready = ready;
    if (cpl_valid) begin
      if (ready) begin
        problem = model.completion(cpl_tag, cpl_error);
        if (problem != "") begin
          fail(problem);
        end
        completions_seen++;
        completions_error += cpl_error;
        if (tag_uses[cpl_tag] > 0) begin
          tag_uses[cpl_tag]--;
        end
        tag_freed[cpl_tag] = cycle;
        cpl_waiting = 0;
        cpl_waited = 0;
      end else begin
        cpl_waiting = 1;
        cpl_waited++;
        cpl_held_tag = cpl_tag;
        cpl_held_error = cpl_error;
      end
    end
  endfunction

  // acknowledgment channels, injected ones first
  function automatic void drive_acks();
    ack_t entry;
    bit taken;
    for (int p = 0; p < PORTS; p++) begin
      eg_ack_valid[p] = 0;
      eg_ack_tag[p] = 6'(rand32());
      // a random acknowledgment waits a cycle rather than meet the last beat of a copy on the same port
      if (inject_queue[p].size() != 0 && !(inject_queue[p][0].expect_taken == 2 && copy_done_now[p])) begin
        entry = inject_queue[p].pop_front();
      end else if (!ack_hold[p] && ack_queue[p].size() != 0 && ack_queue[p][0].ready <= cycle) begin
        entry = ack_queue[p].pop_front();
        if (entry.epoch != epoch) begin
          // the adapter was reset after this copy left, so it drops the late acknowledgment
          if (!leak_stale[p]) begin
            stale_discarded++;
            continue;
          end
          leak_stale[p] = 0;
          stale_leaked++;
          entry.expect_taken = 0;
        end
      end else begin
        continue;
      end
      eg_ack_valid[p] = 1;
      eg_ack_tag[p] = entry.tag;
      taken = model.ack(p, entry.tag);
      if (entry.expect_taken != 2 && int'(taken) != entry.expect_taken) begin
        fail($sformatf("acknowledgment of tag %0d on port %0d: the model %s it, the test expected otherwise",
                       entry.tag, p, taken ? "takes" : "counts it spurious and ignores"));
      end
    end
  endfunction

  // credit return, one per cycle at most
  function automatic void drive_credits();
    for (int p = 0; p < PORTS; p++) begin
      eg_credit[p] = 0;
      if (random_stall_permille != 0 && credit_stall_until[p] < cycle && int'(rand32() % 1000) < random_stall_permille) begin
        credit_stall_until[p] = cycle + rand_range(5, 60);
      end
      if (deep_stall_permille != 0 && credit_stall_until[p] < cycle && int'(rand32() % 10000) < deep_stall_permille) begin
        credit_stall_until[p] = cycle + rand_range(200, 700);
      end
      if (credit_hold[p] || credit_stall_until[p] >= cycle) begin
        continue;
      end
      if (credit_every[p] > 1 && cycle % credit_every[p] != 0) begin
        continue;
      end
      if (release_at[p].size() != 0 && release_at[p][0] <= cycle) begin
        void'(release_at[p].pop_front());
        occupancy[p]--;
        eg_credit[p] = 1;
      end
    end
  endfunction

  // ports whose counter certainly holds a credit, with up to four beats scheduled and not yet on the port
  // and one returned credit not yet counted
  function automatic logic [3:0] credit_ok();
    logic [3:0] ok;
    for (int p = 0; p < PORTS; p++) begin
      ok[p] = loaded_depth[p] - occupancy[p] >= 6;
    end
    return ok;
  endfunction

  // ingress driver, where a beat is taken at the coming edge if ing_ready is high now
  function automatic void drive_ingress();
    beat_t beat;
    ing_valid = 0;
    ing_hdr = {rand32(), rand32()};
    ing_data = {8{rand32()}};
    ing_last = rand32() % 2;
    if (ingress_queue.size() == 0) begin
      return;
    end
    if (ingress_queue[0].idle > 0) begin
      ingress_queue[0].idle--;
      return;
    end
    beat = ingress_queue[0];
    ing_valid = 1;
    ing_hdr = beat.hdr;
    ing_data = beat.data;
    ing_last = beat.last;
    if (ing_ready) begin
      if (first_accept < 0) begin
        first_accept = since_rise;
      end
      void'(ingress_queue.pop_front());
      model.ingress_beat(beat.hdr, beat.data, beat.last, cycle, credit_ok());
      ingress_beats++;
    end
  endfunction

  // beats per 1,000 cycles on ingress and every egress port
  function automatic void measure(bit accepted);
    if (!measuring) begin
      return;
    end
    if (ingress_queue.size() == 0) begin
      measure_starved = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      block_beats[p] += eg_valid[p];
    end
    block_beats[PORTS] += accepted;
    measure_cycles++;
    if (measure_cycles == 1000) begin
      for (int i = 0; i <= PORTS; i++) begin
        if ((i == PORTS || measure_ports[i]) && block_beats[i] < rate_min) begin
          rate_min = block_beats[i];
        end
        block_rate[i] = block_beats[i];
        block_beats[i] = 0;
      end
      measure_cycles = 0;
      measure_blocks--;
      if (measure_blocks == 0) begin
        measuring = 0;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    longint earlier;
    string problem;
    check_reset_outputs();
    if (links_up()) begin
      earlier = ingress_beats;
      watch_egress();
      problem = model.tick(cycle);
      if (problem != "") begin
        fail(problem);
      end
      watch_completion();
      drive_acks();
      drive_credits();
      model.watch_credits(credit_ok());
      drive_ingress();
      measure(ingress_beats != earlier);
    end else if (stray_inputs && since_fall >= 4 && (!core_rst_n || since_rise <= 1)) begin
      // the block must ignore every input while it is in reset, which lasts through the second edge after the pin's rise
      ing_valid = 1;
      ing_hdr = {rand32(), rand32()};
      ing_data = {8{rand32()}};
      ing_last = rand32() % 2;
      cpl_ready = 1;
      eg_credit = '1;
      eg_ack_valid = '1;
      for (int p = 0; p < PORTS; p++) begin
        eg_ack_tag[p] = 6'(rand32());
      end
    end else begin
      ing_valid = 0;
      cpl_ready = 0;
      eg_credit = '0;
      eg_ack_valid = '0;
    end
  end

  // the monitor uses the listening flag of the cycle before, since the ring master changes it on the same edge
  always @(posedge ring_clk) begin
    ring_listened = ring_listening;
  end

  // ring checks
  always @(negedge ring_clk) begin
    if (ring_checks_on && !in_shift) begin
      if (!ring_rst_n && ring_since_fall >= 3 && ring_tx_valid) begin
        fail($sformatf("ring_tx_valid high %0d ring cycles into a ring reset", ring_since_fall));
      end
      if (ring_rst_n && ring_tx_valid && !ring_listening && !ring_listened) begin
        fail($sformatf("unexpected ring byte %h", ring_tx_data));
      end
    end
  end

  // stimulus
  function automatic logic [63:0] make_hdr(logic [3:0] mask, logic [5:0] tag, logic [1:0] opcode);
    logic [63:0] hdr;
    hdr = {rand32(), rand32()};
    hdr[3:0] = mask;
    hdr[9:4] = tag;
    hdr[11:10] = opcode;
    return hdr;
  endfunction

  function automatic void push_beat(logic [63:0] hdr, logic [255:0] data, bit last, int idle);
    beat_t beat;
    beat.hdr = hdr;
    beat.data = data;
    beat.last = last;
    beat.idle = idle;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void push_write(logic [3:0] mask, logic [5:0] tag, int idle = 0, int idle_second = 0);
    push_beat(make_hdr(mask, tag, 2'd0), rand_data(), 0, idle);
    push_beat({rand32(), rand32()}, rand_data(), 1, idle_second);
  endfunction

  function automatic void push_snoop(logic [3:0] mask, logic [5:0] tag, int idle = 0);
    push_beat(make_hdr(mask, tag, 2'd1), rand_data(), 1, idle);
  endfunction

  // malformed messages by kind: 0, 1 reserved opcodes, 2 empty mask, 3 open snoop, 4 short write
  function automatic void push_malformed(int kind, logic [5:0] tag, int extra_beats);
    logic [3:0] mask;
    mask = 4'(rand_range(1, 15));
    case (kind)
      0: begin
        push_beat(make_hdr(mask, tag, 2'd2), rand_data(), extra_beats == 0, 0);
      end
      1: begin
        push_beat(make_hdr(mask, tag, 2'd3), rand_data(), extra_beats == 0, 0);
      end
      2: begin
        push_beat(make_hdr(4'd0, tag, 2'(rand_range(0, 1))), rand_data(), extra_beats == 0, 0);
      end
      3: begin
        if (extra_beats == 0) begin
          extra_beats = 1;
        end
        push_beat(make_hdr(mask, tag, 2'd1), rand_data(), 0, 0);
      end
      default: begin
        extra_beats = 0;
        push_beat(make_hdr(mask, tag, 2'd0), rand_data(), 1, 0);
      end
    endcase
    for (int i = 0; i < extra_beats; i++) begin
      push_beat({rand32(), rand32()}, rand_data(), i == extra_beats - 1, rand_range(0, 1));
    end
  endfunction

  // a write whose second beat lacks ing_last, then extra beats up to ing_last
  function automatic void push_long_write(logic [3:0] mask, logic [5:0] tag, int extra_beats);
    push_beat(make_hdr(mask, tag, 2'd0), rand_data(), 0, 0);
    push_beat({rand32(), rand32()}, rand_data(), 0, 0);
    for (int i = 0; i < extra_beats; i++) begin
      push_beat({rand32(), rand32()}, rand_data(), i == extra_beats - 1, 0);
    end
  endfunction

  function automatic void push_random(int malformed_percent, int gap_percent, bit random_tags, ref int next_tag, input int gap_max = 4);
    logic [5:0] tag;
    logic [3:0] mask;
    int idle;
    if (random_tags) begin
      tag = 6'(rand32());
    end else begin
      tag = 6'(next_tag);
      next_tag++;
    end
    mask = 4'(rand_range(1, 15));
    idle = chance(gap_percent) ? rand_range(1, gap_max) : 0;
    if (chance(malformed_percent)) begin
      if (chance(30)) begin
        push_long_write(mask, tag, rand_range(1, 3));
      end else begin
        push_malformed(rand_range(0, 4), tag, rand_range(0, 2));
      end
    end else if (chance(50)) begin
      push_write(mask, tag, idle, chance(gap_percent) ? rand_range(1, 3) : 0);
    end else begin
      push_snoop(mask, tag, idle);
    end
  endfunction

  function automatic void inject_ack(int p, logic [5:0] tag, int expect_taken);
    ack_t entry;
    entry.tag = tag;
    entry.ready = 0;
    entry.epoch = epoch;
    entry.expect_taken = expect_taken;
    inject_queue[p].push_back(entry);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit adapters_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (occupancy[p] != 0 || inject_queue[p].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // every accepted message left and completed, and every credit went back
  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (ingress_queue.size() != 0 || model.drain_check() != "" || !adapters_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not drain in %0d cycles: %0d beats not accepted, %s", what, limit, ingress_queue.size(),
                       model.drain_check()));
        return;
      end
    end
    wait_cycles(12);
  endtask

  task automatic wait_accepted(longint count, int limit, string what);
    int waited;
    waited = 0;
    while (ingress_beats < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress accepted %0d beats of %0d in %0d cycles", what, ingress_beats, count, limit));
        return;
      end
    end
  endtask

  task automatic measure_rate(int blocks, output int rate);
    rate_min = 1000;
    measure_blocks = blocks;
    measure_cycles = 0;
    measure_starved = 0;
    for (int i = 0; i <= PORTS; i++) begin
      block_beats[i] = 0;
    end
    @(posedge core_clk);
    measuring = 1;
    while (measuring) begin
      @(posedge core_clk);
    end
    if (measure_starved) begin
      fail("the ingress stream ran dry inside the measurement window");
    end
    rate = rate_min;
  endtask

  // ring master, one frame outstanding
  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                             output bit answered, output bit error, output logic [31:0] rdata);
    logic [7:0] frame [6];
    logic [7:0] response [6];
    int waited;
    answered = 0;
    error = 0;
    rdata = '0;
    frame[0] = {2'b00, write, 5'd0};
    frame[1] = addr;
    for (int i = 0; i < 4; i++) begin
      frame[2+i] = wdata[8*i +: 8];
    end
    // the master is quiet for three ring cycles after a ring reset
    @(negedge ring_clk);
    while (!ring_rst_n || ring_since_rise < 3) begin
      @(negedge ring_clk);
    end
    ring_listening = 1;
    for (int i = 0; i < 6; i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      if (!ring_rst_n) begin
        ring_rx_valid = 0;
        return;
      end
      ring_rx_valid = 1;
      ring_rx_data = frame[i];
    end
    waited = 0;
    while (1) begin
      @(negedge ring_clk);
      ring_rx_valid = 0;
      ring_rx_data = 8'(rand32());
      waited++;
      if (!ring_rst_n) begin
        return;
      end
      if (ring_tx_valid) begin
        break;
      end
      if (waited > 40) begin
        fail($sformatf("no ring response to a %s of 0x%h", write ? "write" : "read", addr));
        ring_listening = 0;
        return;
      end
    end
    if (waited > 16) begin
      fail($sformatf("ring response to 0x%h started %0d cycles after the request", addr, waited));
    end
    for (int i = 0; i < 6; i++) begin
      if (i > 0) begin
        @(negedge ring_clk);
        if (!ring_rst_n) begin
          return;
        end
      end
      if (!ring_tx_valid) begin
        fail($sformatf("ring response to 0x%h broken at byte %0d", addr, i));
        ring_listening = 0;
        return;
      end
      response[i] = ring_tx_data;
    end
    ring_listening = 0;
    answered = 1;
    error = response[0][6];
    rdata = {response[5], response[4], response[3], response[2]};
    if (!response[0][7] || response[0][5] != write || response[0][4:0] != 5'd0 || response[1] != addr) begin
      fail($sformatf("ring response %h %h does not match the request %h %h", response[0], response[1], frame[0], frame[1]));
    end
    if (write && rdata != wdata) begin
      fail($sformatf("ring write response to 0x%h carries %h, not the written %h", addr, rdata, wdata));
    end
    if (!write && error && rdata != 0) begin
      fail($sformatf("refused ring read of 0x%h returned data %h, not 0", addr, rdata));
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    bit answered;
    bit error;
    ring_access(0, addr, 32'd0, answered, error, value);
    if (!answered || error) begin
      fail($sformatf("ring read of 0x%h answered %0d error %0d", addr, answered, error));
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    bit answered;
    bit error;
    logic [31:0] echo;
    ring_access(1, addr, value, answered, error, echo);
    if (!answered || error) begin
      fail($sformatf("ring write of 0x%h answered %0d error %0d", addr, answered, error));
    end
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%h) reads %0d (0x%h), expected %0d (0x%h)", name, addr, value, value, expected, expected));
    end
  endtask

  // the first write of EGN_DEPTH after a core reset loads the credit counter
  task automatic load_depth(int p);
    bit answered;
    bit error;
    logic [31:0] echo;
    loaded_depth[p] = adapter_depth[p];
    ring_access(1, REG_DEPTH + 8'(p), 32'(adapter_depth[p]), answered, error, echo);
    if (!answered || error) begin
      fail($sformatf("EG%0d_DEPTH write after a core reset: answered %0d error %0d", p, answered, error));
      loaded_depth[p] = 0;
    end
  endtask

  task automatic load_depths();
    for (int p = 0; p < PORTS; p++) begin
      load_depth(p);
    end
  endtask

  // hold a port's credits and let it spend those it has on single-port snoops
  task automatic spend_credits(logic [3:0] ports, ref int next_tag);
    int spare;
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        credit_hold[p] = 1;
      end
    end
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      spare = loaded_depth[p] - occupancy[p];
      for (int i = 0; i < spare; i++) begin
        push_snoop(4'(1 << p), 6'(next_tag % 48));
        next_tag++;
      end
    end
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      while (ports[p] && (occupancy[p] != loaded_depth[p] || model.open_messages() != 0) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (waited >= 2000) begin
      fail($sformatf("bench: ports %b did not spend their credits", ports));
    end
    wait_cycles(6);
  endtask

  // a tag with no open message, searched from cursor
  task automatic free_tag(ref int cursor, output logic [5:0] tag);
    int waited;
    waited = 0;
    while (waited < 4000) begin
      for (int i = 0; i < 64; i++) begin
        if (model.current(6'(cursor + i)) < 0) begin
          tag = 6'(cursor + i);
          cursor = cursor + i + 1;
          return;
        end
      end
      @(posedge core_clk);
      waited++;
    end
    fail("bench: no free tag in 4,000 cycles");
    tag = 6'(cursor);
  endtask

  task automatic core_reset(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic wait_links_up();
    while (!links_up()) begin
      @(posedge core_clk);
    end
  endtask

  // counters against the model, read once the bridge is idle
  task automatic check_counters();
    reg_expect(REG_MSG, 32'(model.msg_count), "MSG_COUNT");
    reg_expect(REG_MALFORMED, 32'(model.malformed_count), "MALFORMED_COUNT");
    reg_expect(REG_DROPPED, 32'(model.dropped_count), "DROPPED_FLIT_COUNT");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_SPURIOUS + 8'(p), 32'(model.spurious_count[p]), $sformatf("EG%0d_SPURIOUS_ACK", p));
      reg_expect(REG_BEATS + 8'(p), 32'(model.beat_count[p]), $sformatf("EG%0d_BEAT_COUNT", p));
      reg_expect(REG_CREDIT + 8'(p), 32'(loaded_depth[p]), $sformatf("EG%0d_CREDIT", p));
    end
  endtask

  function automatic longint snoop_beats_total();
    return snoop_beats[0] + snoop_beats[1] + snoop_beats[2] + snoop_beats[3];
  endfunction

  task automatic finish_test();
    longint spurious;
    spurious = total_spurious;
    for (int p = 0; p < PORTS; p++) begin
      spurious += model.spurious_count[p];
    end
    $display("summary %s: %0d messages, %0d malformed, %0d dropped beats, %0d completions (%0d with error), %0d spurious acks",
             test_name, total_messages + model.msg_count, total_malformed + model.malformed_count,
             total_dropped + model.dropped_count, completions_seen, completions_error, spurious);
    $display("summary %s: beats per port %0d %0d %0d %0d, %0d core resets, %0d core cycles, %0d errors",
             test_name, port_beats[0], port_beats[1], port_beats[2], port_beats[3], epoch, cycle, errors);
    $display("summary %s: %0d uncontended beats held to 6 to %0d cycles since the last core reset", test_name, model.bound_checks,
             model.latency_bound);
    $display("summary %s: %0d lines taken, at most %0d holding data at once", test_name, model.lines_taken, model.lines_held_peak);
    $display("summary %s: %0d snoop beats checked for zero data, per port %0d %0d %0d %0d", test_name, snoop_beats_total(),
             snoop_beats[0], snoop_beats[1], snoop_beats[2], snoop_beats[3]);
    $display("FIGURE highest_line %0d", model.highest_line);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic void set_adapters(int depth, int credit_min, int credit_max, int ack_min, int ack_max);
    for (int p = 0; p < PORTS; p++) begin
      adapter_depth[p] = depth;
      credit_delay_min[p] = credit_min;
      credit_delay_max[p] = credit_max;
      ack_delay_min[p] = ack_min;
      ack_delay_max[p] = ack_max;
      credit_every[p] = 0;
      credit_hold[p] = 0;
      ack_hold[p] = 0;
    end
  endfunction

  task automatic start_up(logic [3:0] loaded = 4'b1111);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(100.0);
    ring_rst_n = 1;
    core_rst_n = 1;
    ring_checks_on = 1;
    wait_links_up();
    for (int p = 0; p < PORTS; p++) begin
      if (loaded[p]) begin
        load_depth(p);
      end
    end
  endtask

  // uncontended latency of one message into an idle bridge
  task automatic isolated(logic [3:0] mask, bit write, logic [5:0] tag, inout int worst);
    for (int p = 0; p < PORTS; p++) begin
      model.last_latency[p][0] = -1;
      model.last_latency[p][1] = -1;
    end
    if (write) begin
      push_write(mask, tag);
    end else begin
      push_snoop(mask, tag);
    end
    wait_drained(300, "isolated message");
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < (write ? 2 : 1); b++) begin
        if (!mask[p]) begin
          continue;
        end
        if (model.last_latency[p][b] != 6) begin
          fail($sformatf("isolated %s, port %0d beat %0d: %0d cycles from acceptance, expected 6",
                         write ? "write" : "snoop", p, b, model.last_latency[p][b]));
        end
        if (model.last_latency[p][b] > worst) begin
          worst = model.last_latency[p][b];
        end
      end
    end
  endtask

  // runs
  task automatic test_broadcast();
    int id;
    int worst;
    int rate;
    longint start;
    set_adapters(32, 1, 1, 1, 2);
    start_up();
    worst = 0;
    isolated(4'b1111, 1, 6'd0, worst);
    isolated(4'b1111, 0, 6'd1, worst);
    for (int p = 0; p < PORTS; p++) begin
      isolated(4'(1 << p), 1, 6'(2 + p), worst);
    end
    $display("FIGURE uncontended_latency_cycles %0d", worst);
    if (worst > model.latency_bound) begin
      fail($sformatf("uncontended latency %0d cycles, over the bound of %0d", worst, model.latency_bound));
    end

    // a write whose copies must not wait for the next write to finish filling its line
    for (int gap = 3; gap <= 30; gap += 9) begin
      id = model.messages.size();
      push_write(4'b1111, 6'd20);
      push_write(4'b1111, 6'd21, 0, gap);
      wait_drained(300, "write behind a filling line");
      if (!model.messages[id].uncontended0 || !model.messages[id].uncontended1) begin
        fail("bench: a write into an idle bridge was not taken as uncontended");
      end
    end

    // back-to-back writes, so lines of one parity follow each other every four cycles, where the first write
    // meets no ingress write in its banks and must leave after exactly six cycles while the next one fills
    id = model.messages.size();
    for (int i = 0; i < 8; i++) begin
      push_write(4'b1111, 6'(10 + i));
    end
    wait_drained(500, "back-to-back writes");
    for (int p = 0; p < PORTS; p++) begin
      if (model.messages[id].latency0[p] != 6 || model.messages[id].latency1[p] != 6) begin
        fail($sformatf("port %0d: the first of back-to-back writes left %0d and %0d cycles after acceptance, expected 6 and 6",
                       p, model.messages[id].latency0[p], model.messages[id].latency1[p]));
      end
    end

    start = ingress_beats;
    for (int i = 0; i < 2600; i++) begin
      push_write(4'b1111, 6'(i));
    end
    wait_accepted(start + 400, 2000, "broadcast warm-up");
    measure_rate(4, rate);
    $display("FIGURE broadcast_flits_per_kcycle %0d", rate);
    $display("broadcast: %0d uncontended beats held to the %0d-cycle bound", model.bound_checks, model.latency_bound);
    if (rate < 1000) begin
      fail($sformatf("sustained broadcast moved %0d beats per 1,000 cycles on its slowest interface", rate));
    end
    wait_drained(6000, "sustained broadcast");
    check_counters();
    finish_test();
  endtask

  task automatic test_mixed();
    int rate;
    int worst_rate;
    int next_tag;
    longint start;
    set_adapters(32, 1, 1, 1, 2);
    start_up();
    worst_rate = 1000;

    // strict alternation
    start = ingress_beats;
    for (int i = 0; i < 1800; i++) begin
      if (i % 2 == 0) begin
        push_write(4'b1111, 6'(i));
      end else begin
        push_snoop(4'b1111, 6'(i));
      end
    end
    wait_accepted(start + 300, 2000, "alternation warm-up");
    measure_rate(2, rate);
    $display("rate of alternating writes and snoops: %0d beats per 1,000 cycles", rate);
    worst_rate = rate < worst_rate ? rate : worst_rate;
    wait_drained(5000, "alternating writes and snoops");

    // random mix at full rate
    start = ingress_beats;
    for (int i = 0; i < 2000; i++) begin
      if (chance(50)) begin
        push_write(4'b1111, 6'(i));
      end else begin
        push_snoop(4'b1111, 6'(i));
      end
    end
    wait_accepted(start + 300, 2000, "random mix warm-up");
    measure_rate(2, rate);
    $display("rate of a random mix of writes and snoops: %0d beats per 1,000 cycles", rate);
    worst_rate = rate < worst_rate ? rate : worst_rate;
    wait_drained(5000, "random mix");

    $display("FIGURE mixed_flits_per_kcycle %0d", worst_rate);
    if (worst_rate < 1000) begin
      fail($sformatf("full-rate mix of writes and snoops moved %0d beats per 1,000 cycles", worst_rate));
    end

    // random masks with slower acknowledgments and completions
    set_adapters(32, 1, 4, 1, 20);
    cpl_ready_percent = 70;
    next_tag = 0;
    for (int i = 0; i < 600; i++) begin
      push_random(0, 0, 0, next_tag);
    end
    wait_drained(8000, "random masks");
    cpl_ready_percent = 100;
    check_counters();
    finish_test();
  endtask

  task automatic test_random();
    int next_tag;
    for (int p = 0; p < PORTS; p++) begin
      adapter_depth[p] = rand_range(6, 64);
      credit_delay_min[p] = 1;
      credit_delay_max[p] = rand_range(1, 20);
      ack_delay_min[p] = 1;
      ack_delay_max[p] = rand_range(2, 60);
      credit_every[p] = chance(25) ? rand_range(2, 4) : 0;
      credit_hold[p] = 0;
      ack_hold[p] = 0;
    end
    $display("random: depths %0d %0d %0d %0d", adapter_depth[0], adapter_depth[1], adapter_depth[2], adapter_depth[3]);
    cpl_ready_percent = rand_range(30, 100);
    random_stall_permille = 8;
    deep_stall_permille = 3;
    start_up();
    next_tag = 0;
    for (int i = 0; i < 1500; i++) begin
      push_random(6, 20, 1, next_tag);
    end
    for (int i = 0; i < 1500; i++) begin
      push_random(2, 5, 0, next_tag);
    end

    // sparse traffic, where most beats are uncontended and some meet the next write in their bank
    for (int i = 0; i < 400; i++) begin
      push_random(2, 70, 0, next_tag, 9);
    end
    wait_drained(80000, "random traffic");
    random_stall_permille = 0;
    deep_stall_permille = 0;
    wait_drained(2000, "credit return");
    check_counters();
    finish_test();
  endtask

  // messages on lines of one parity stay queued on ports 2 and 3, so that parity fills far past the first 32
  // lines while the other keeps moving, and the held messages from the 34th to the 48th go to every port, so that
  // ports 0 and 1 take two counts off lines around the 41st of that parity. lines alternate in parity from the core
  // reset on, so the parity of a message is that of the number of messages before it.
  task automatic parity_fill(int held_parity);
    int next_tag;
    int cursor;
    int position;
    int held;
    int queued [PORTS];
    int port;
    logic [3:0] mask;
    logic [5:0] tag;
    next_tag = 0;
    cursor = 0;
    position = 0;
    held = 0;
    queued = '{0, 0, 0, 0};
    spend_credits(4'b1100, next_tag);
    while ((queued[2] < 30 || queued[3] < 30) && position < 400) begin
      wait_accepted(ingress_beats + ingress_queue.size(), 4000, "parity fill");
      free_tag(cursor, tag);
      if (model.msg_count % 2 == held_parity) begin
        if (held >= 34 && held <= 48 && queued[2] < 30 && queued[3] < 30) begin
          mask = 4'b1111;
          queued[2]++;
          queued[3]++;
        end else begin
          port = queued[2] <= queued[3] ? 2 : 3;
          mask = 4'(1 << port) | 4'(rand_range(0, 3));
          queued[port]++;
        end
        held++;
      end else begin
        mask = 4'(rand_range(1, 3));
      end
      push_write(mask, tag);
      position++;
    end
    wait_accepted(ingress_beats + ingress_queue.size(), 4000, "parity fill");
    wait_cycles(20);
    $display("parity fill of parity %0d: %0d messages held on ports 2 and 3 after %0d commits, highest line %0d so far",
             held_parity, held, position, model.highest_line);
    credit_hold[2] = 0;
    credit_hold[3] = 0;
    wait_drained(8000, "parity fill");
  endtask

  // every tag goes to a write of one parity that stays queued on port 2 or 3, so that the prefetch register of that
  // parity loads line 128 + parity. two more messages wait behind the tags of the first held writes, and the second,
  // of the held parity, takes that line once the ports are released.
  task automatic fill_to_the_bound(int held_parity);
    int next_tag;
    int cursor;
    int held;
    logic [5:0] tag;
    logic [5:0] first_tag [2];
    next_tag = 0;
    cursor = 0;
    held = 0;
    spend_credits(4'b1100, next_tag);
    while (held < 64) begin
      wait_accepted(ingress_beats + ingress_queue.size(), 4000, "fill to the bound");
      free_tag(cursor, tag);
      if (model.msg_count % 2 == held_parity) begin
        if (held < 2) begin
          first_tag[held] = tag;
        end
        push_write(4'(1 << (2 + held % 2)), tag);
        held++;
      end else begin
        push_write(4'(rand_range(1, 3)), tag);
      end
    end
    wait_accepted(ingress_beats + ingress_queue.size(), 4000, "fill to the bound");
    push_snoop(4'(rand_range(1, 3)), first_tag[0]);
    push_write(4'(rand_range(1, 3)), first_tag[1]);
    wait_cycles(20);
    $display("fill to the bound: %0d lines hold data, %0d messages open", model.lines_held, model.open_messages());
    credit_hold[2] = 0;
    credit_hold[3] = 0;
    wait_drained(8000, "fill to the bound");
    $display("fill to the bound: highest line %0d", model.highest_line);
    if (model.highest_line != 2 * 64 + held_parity) begin
      fail($sformatf("bench: the fill to the bound took line %0d at most, expected line %0d", model.highest_line,
                     2 * 64 + held_parity));
    end
  endtask

  task automatic test_slow_destination();
    int stalled;
    int waited;
    int issued;
    int sent_slow;
    int expected;
    int rate;
    longint start;
    set_adapters(32, 1, 1, 1, 2);
    adapter_depth[3] = 2;
    start_up();
    credit_hold[3] = 1;
    ack_hold[3] = 1;
    for (int i = 0; i < 200; i++) begin
      push_write(4'b1111, 6'(i));
    end

    // ingress must stall on whichever hold binds first
    stalled = 0;
    waited = 0;
    while (stalled < 300 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
      stalled = ing_ready ? 0 : stalled + 1;
    end
    issued = 0;
    sent_slow = 0;
    for (int id = 0; id < model.messages.size(); id++) begin
      issued += model.messages[id].sent[0];
      sent_slow += model.messages[id].sent[3];
    end
    expected = sent_slow + queue_depth < 64 ? sent_slow + queue_depth : 64;
    $display("slow destination: ingress stalled after %0d cycles, %0d messages issued, %0d of them sent on port 3, %0d entries in its queue",
             waited, issued, sent_slow, issued - sent_slow);
    $display("slow destination: the %s hold binds at a queue depth of %0d", expected == 64 ? "tag" : "queue-full", queue_depth);
    if (stalled < 300) begin
      fail("ingress did not stall behind a destination that holds its credits and acknowledgments");
    end
    if (issued != expected) begin
      fail($sformatf("%0d messages were issued before the stall, expected %0d", issued, expected));
    end

    // port 3 keeps its two credits after recovery, so the rate is measured on the others
    credit_hold[3] = 0;
    ack_hold[3] = 0;
    wait_drained(8000, "recovery from a slow destination");
    start = ingress_beats;
    for (int i = 0; i < 1200; i++) begin
      push_write(i % 50 == 0 ? 4'b1111 : 4'b0111, 6'(i));
    end
    wait_accepted(start + 200, 2000, "traffic after recovery");
    measure_ports = 4'b0111;
    measure_rate(1, rate);
    measure_ports = '1;
    $display("slow destination: %0d beats per 1,000 cycles after recovery", rate);
    if (rate < 1000) begin
      fail($sformatf("after recovery from a slow destination the rate is %0d beats per 1,000 cycles", rate));
    end
    wait_drained(6000, "traffic after recovery");
    parity_fill(0);
    parity_fill(1);
    fill_to_the_bound(1);
    check_counters();
    finish_test();
  endtask

  // two headers of one tag in consecutive cycles
  task automatic tag_pair(int kind, logic [5:0] tag, logic [3:0] mask);
    longint earlier;
    earlier = model.completions;
    case (kind)
      0: begin
        push_snoop(mask, tag);
        push_snoop(mask, tag);
      end
      1: begin
        push_snoop(mask, tag);
        push_write(mask, tag);
      end
      2: begin
        push_write(mask, tag);
        push_snoop(mask, tag);
      end
      3: begin
        push_write(mask, tag);
        push_write(mask, tag);
      end
      4: begin
        push_malformed(0, tag, 0);
        push_snoop(mask, tag);
      end
      default: begin
        push_snoop(mask, tag);
        push_malformed(4, tag, 0);
      end
    endcase
    wait_drained(2000, $sformatf("tag reuse case %0d", kind));
    if (model.completions - earlier != 2) begin
      fail($sformatf("tag reuse case %0d gave %0d completions, expected 2", kind, model.completions - earlier));
    end
  endtask

  // a header held on its tag must not keep the scheduler off the bank that holds flit 0 of the message it waits for
  task automatic held_on_own_bank();
    longint earlier;
    int waited;
    earlier = model.completions;
    push_write(4'b0001, 6'd0);
    push_snoop(4'b0001, 6'd1);
    push_write(4'b0001, 6'd0);
    wait_accepted(ingress_beats + ingress_queue.size(), 200, "writes around a held header");
    wait_cycles(20);
    if (port_beats[0] != 0 || model.completions != earlier) begin
      fail($sformatf("port 0 sent %0d beats and %0d completions came before EG0_DEPTH was written", port_beats[0],
                     model.completions - earlier));
    end
    load_depth(0);
    waited = 0;
    while (model.completions - earlier < 3 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    $display("held header on its own bank: %0d completions %0d cycles after the EG0_DEPTH write", model.completions - earlier,
             waited);
    if (model.completions - earlier != 3) begin
      fail($sformatf("a write held on its tag behind a write on its own bank gave %0d of 3 completions in 400 cycles",
                     model.completions - earlier));
    end
    wait_drained(2000, "held header on its own bank");
  endtask

  task automatic test_tag_reuse();
    set_adapters(32, 1, 1, 1, 3);
    start_up(4'b1110);
    held_on_own_bank();
    cpl_hold_cycles = 6;
    for (int kind = 0; kind < 6; kind++) begin
      tag_pair(kind, 6'(7 * kind + 3), 4'b1111);
      tag_pair(kind, 6'(7 * kind + 4), 4'(rand_range(1, 15)));
    end
    cpl_hold_cycles = 0;
    for (int kind = 0; kind < 6; kind++) begin
      tag_pair(kind, 6'(kind + 40), 4'(rand_range(1, 15)));
    end

    // runs of one tag behind busy traffic
    cpl_ready_percent = 60;
    for (int i = 0; i < 300; i++) begin
      if (chance(50)) begin
        push_snoop(4'(rand_range(1, 15)), 6'(rand_range(0, 3)));
      end else begin
        push_write(4'(rand_range(1, 15)), 6'(rand_range(0, 3)));
      end
    end
    wait_drained(20000, "tag reuse traffic");
    cpl_ready_percent = 100;
    check_counters();
    finish_test();
  endtask

  task automatic test_malformed();
    int next_tag;
    set_adapters(32, 1, 2, 1, 4);
    start_up();

    // each kind alone, with and without trailing beats
    for (int kind = 0; kind < 5; kind++) begin
      for (int extra = 0; extra < 3; extra++) begin
        push_malformed(kind, 6'(kind * 3 + extra), extra);
        wait_drained(300, $sformatf("malformed kind %0d", kind));
      end
    end

    // a write whose second beat lacks ing_last
    for (int extra = 1; extra <= 3; extra++) begin
      push_long_write(4'(rand_range(1, 15)), 6'(20 + extra), extra);
      wait_drained(300, "write with a late ing_last");
    end
    push_long_write(4'b1111, 6'd30, 2);
    push_write(4'b1111, 6'd31);
    push_malformed(3, 6'd32, 1);
    push_snoop(4'b0101, 6'd33);
    wait_drained(500, "framing errors between messages");
    if (model.malformed_count != 16 || model.dropped_count != 8) begin
      fail($sformatf("bench: expected 16 malformed messages and 8 dropped beats, model has %0d and %0d",
                     model.malformed_count, model.dropped_count));
    end

    // more malformed messages in a row than the buffer has lines
    for (int i = 0; i < 600; i++) begin
      push_malformed(i % 5, 6'(i), i % 3);
    end
    wait_drained(20000, "600 malformed messages");

    // normal traffic must still find lines
    for (int i = 0; i < 700; i++) begin
      push_write(4'b1111, 6'(i));
    end
    wait_drained(8000, "traffic after malformed messages");
    next_tag = 0;
    for (int i = 0; i < 400; i++) begin
      push_random(15, 10, 0, next_tag);
    end
    wait_drained(10000, "mixed malformed traffic");
    check_counters();
    finish_test();
  endtask

  task automatic test_acks();
    int next_tag;
    set_adapters(16, 1, 1, 2, 4);
    start_up();

    // tags that are not outstanding
    for (int p = 0; p < PORTS; p++) begin
      inject_ack(p, 6'(p * 9), 0);
    end
    wait_cycles(10);

    // a port outside the mask
    ack_hold[0] = 1;
    push_write(4'b0001, 6'd5);
    wait_cycles(20);
    inject_ack(2, 6'd5, 0);
    inject_ack(1, 6'd5, 0);
    wait_cycles(5);
    ack_hold[0] = 0;
    wait_drained(200, "ack outside the mask");

    // duplicates while the tag is outstanding and after its completion
    ack_hold[1] = 1;
    push_snoop(4'b0011, 6'd6);
    wait_cycles(20);
    inject_ack(0, 6'd6, 0);
    wait_cycles(3);
    cpl_hold_cycles = 30;
    ack_hold[1] = 0;
    wait_cycles(12);
    inject_ack(0, 6'd6, 0);
    inject_ack(1, 6'd6, 0);
    wait_drained(200, "duplicate acknowledgments");
    inject_ack(1, 6'd6, 0);
    cpl_hold_cycles = 0;
    wait_cycles(10);

    // an acknowledgment before the copy has left
    credit_hold[2] = 1;
    for (int i = 0; i < 10; i++) begin
      push_write(4'b0100, 6'(40 + i));
    end
    wait_cycles(60);
    if (model.copies_waiting(2) == 0) begin
      fail("bench: port 2 should be out of credits");
    end
    inject_ack(2, 6'd49, 0);
    inject_ack(2, 6'd48, 0);
    wait_cycles(20);
    credit_hold[2] = 0;
    wait_drained(500, "early acknowledgments");

    // random acknowledgments into busy traffic, any of which may take the place of an adapter's own
    set_adapters(16, 1, 3, 1, 12);
    acks_strict = 0;
    next_tag = 0;
    for (int i = 0; i < 500; i++) begin
      push_random(0, 10, 0, next_tag);
    end
    for (int i = 0; i < 300; i++) begin
      wait_cycles(rand_range(1, 6));
      inject_ack(rand_range(0, 3), 6'(rand32()), 2);
    end
    wait_drained(8000, "random acknowledgments");
    check_counters();
    finish_test();
  endtask

  // a frame that starts while the node performs an access or sends its
  // response is lost whole: the node sends only the first request's response
  // and neither forwards nor performs the second frame
  task automatic ring_busy_case(int kind, bit during_response);
    logic [7:0] request [6];
    logic [7:0] second [6];
    logic [7:0] expected [6];
    logic [7:0] seen [$];
    logic [31:0] value;
    string phase;
    int start;
    phase = "access";
    if (during_response) begin
      phase = "response";
    end
    value = rand32();
    request[0] = 8'h20;
    request[1] = REG_SCRATCH;
    for (int i = 0; i < 4; i++) begin
      request[2+i] = value[8*i +: 8];
      second[2+i] = ~value[8*i +: 8];
      expected[2+i] = value[8*i +: 8];
    end
    case (kind)
      0: second[0] = 8'h20;
      1: second[0] = 8'h22;
      default: second[0] = 8'hA0;
    endcase
    second[1] = REG_SCRATCH;
    expected[0] = 8'hA0;
    expected[1] = REG_SCRATCH;

    // second frame back to back with the request, or from the response's first byte
    start = during_response ? -1 : 6;
    wait_ring_cycles(10);
    ring_listening = 1;
    for (int t = 0; t < 60; t++) begin
      @(negedge ring_clk);
      if (ring_tx_valid) begin
        seen.push_back(ring_tx_data);
        if (start < 0) begin
          start = t;
        end
      end
      if (t < 6) begin
        ring_rx_valid = 1;
        ring_rx_data = request[t];
      end else if (start >= 0 && t >= start && t < start + 6) begin
        ring_rx_valid = 1;
        ring_rx_data = second[t-start];
      end else begin
        ring_rx_valid = 0;
        ring_rx_data = 8'(rand32());
      end
    end
    ring_listening = 0;

    if (seen.size() != 6) begin
      fail($sformatf("frame %h during the %s: %0d ring bytes sent, expected the 6 of one response",
                     second[0], phase, seen.size()));
    end
    for (int i = 0; i < 6 && i < seen.size(); i++) begin
      if (seen[i] != expected[i]) begin
        fail($sformatf("frame %h during the %s: response byte %0d is %h, expected %h",
                       second[0], phase, i, seen[i], expected[i]));
      end
    end
    reg_expect(REG_SCRATCH, value, "SCRATCH after a frame sent while the node was busy");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit answered;
    bit error;
    logic [7:0] addr;
    logic [7:0] out_bytes [6];
    set_adapters(32, 1, 1, 1, 2);
    start_up();

    // every register
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 32'd0, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hDEADBEEF);
    reg_expect(REG_SCRATCH, 32'hDEADBEEF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h0123A5C3);
    reg_expect(REG_SCRATCH, 32'h0123A5C3, "SCRATCH");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_DEPTH + 8'(p), 32'(adapter_depth[p]), $sformatf("EG%0d_DEPTH", p));
      reg_write(REG_DEPTH + 8'(p), 32'hFFFF_FF00 | 32'(8'h5A + p));
      reg_expect(REG_DEPTH + 8'(p), 32'(8'h5A + p), $sformatf("EG%0d_DEPTH", p));
      reg_expect(REG_CREDIT + 8'(p), 32'(adapter_depth[p]), $sformatf("EG%0d_CREDIT", p));
    end
    for (int i = 0; i < 40; i++) begin
      push_write(4'(rand_range(1, 15)), 6'(i));
      push_snoop(4'(rand_range(1, 15)), 6'(i + 40));
    end
    wait_drained(2000, "ring test traffic");
    check_counters();

    // refused accesses change nothing
    for (int i = 0; i < 38; i++) begin
      addr = i < 32 ? 8'(i) : 8'(rand_range(8'h1C, 8'hFF));
      if (addr == REG_SCRATCH || (addr >= REG_DEPTH && addr < REG_DEPTH + 4)) begin
        continue;
      end
      ring_access(1, addr, 32'hFFFFFFFF, answered, error, value);
      if (!answered || !error) begin
        fail($sformatf("write of 0x%h was not refused (answered %0d)", addr, answered));
      end
    end
    for (addr = 8'h00; addr != 8'h20; addr++) begin
      if (addr inside {8'h02, 8'h03, [8'h0C:8'h0F], 8'h13}) begin
        ring_access(0, addr, 32'd0, answered, error, value);
        if (!answered || !error || value != 0) begin
          fail($sformatf("read of unmapped 0x%h: answered %0d error %0d data %h", addr, answered, error, value));
        end
      end
    end
    for (int i = 0; i < 6; i++) begin
      addr = 8'(rand_range(8'h1C, 8'hFF));
      ring_access(0, addr, 32'd0, answered, error, value);
      if (!answered || !error || value != 0) begin
        fail($sformatf("read of unmapped 0x%h: answered %0d error %0d data %h", addr, answered, error, value));
      end
    end
    reg_expect(REG_ID, ID_VALUE, "ID after a refused write");
    reg_expect(REG_SCRATCH, 32'h0123A5C3, "SCRATCH after refused writes");
    check_counters();

    // frames for other nodes pass through one cycle later
    out_bytes[0] = 8'h03;
    out_bytes[1] = 8'h01;
    for (int i = 2; i < 6; i++) begin
      out_bytes[i] = 8'(rand32());
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 1) begin
        out_bytes[0] = 8'hC7;
      end
      ring_listening = 1;
      for (int i = 0; i < 7; i++) begin
        @(negedge ring_clk);
        if (i > 0) begin
          value[7:0] = kind == 0 && i == 1 ? out_bytes[0] - 8'd1 : out_bytes[i-1];
          if (!ring_tx_valid || ring_tx_data != value[7:0]) begin
            fail($sformatf("forwarded ring byte %0d: valid %b data %h, expected %h", i - 1, ring_tx_valid, ring_tx_data, value[7:0]));
          end
        end
        ring_rx_valid = i < 6;
        ring_rx_data = i < 6 ? out_bytes[i] : 8'h00;
      end
      @(negedge ring_clk);
      ring_listening = 0;
      wait_ring_cycles(30);
    end

    // a gap in a frame discards it
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_rx_valid = i != 3 && i != 7;
      ring_rx_data = i == 0 ? 8'h20 : i == 1 ? REG_SCRATCH : 8'h00;
    end
    @(negedge ring_clk);
    ring_rx_valid = 0;
    wait_ring_cycles(30);
    reg_expect(REG_SCRATCH, 32'h0123A5C3, "SCRATCH after a broken frame");

    // frames while the node is busy
    for (int kind = 0; kind < 3; kind++) begin
      ring_busy_case(kind, 0);
      ring_busy_case(kind, 1);
    end

    // a depth that is no default, loaded as the first write after a core reset
    adapter_depth[2] = 7;
    credit_hold[2] = 1;
    core_reset(RESET_NS);
    wait_links_up();
    load_depths();
    reg_expect(REG_SCRATCH, 32'd0, "SCRATCH after a core reset");
    for (int i = 0; i < 10; i++) begin
      push_write(4'b0100, 6'(i));
    end
    wait_cycles(200);
    if (model.beat_count[2] != 7) begin
      fail($sformatf("port 2 sent %0d beats with a depth of 7 and no credit returned", model.beat_count[2]));
    end
    reg_expect(REG_CREDIT + 8'd2, 32'd0, "EG2_CREDIT with the adapter full");
    reg_write(REG_DEPTH + 8'd2, 32'd100);
    reg_expect(REG_DEPTH + 8'd2, 32'd100, "EG2_DEPTH after a second write");
    reg_expect(REG_CREDIT + 8'd2, 32'd0, "EG2_CREDIT after a second depth write");
    wait_cycles(100);
    if (model.beat_count[2] != 7) begin
      fail($sformatf("port 2 sent %0d beats after a second depth write, which must not load the counter", model.beat_count[2]));
    end
    credit_hold[2] = 0;
    wait_drained(2000, "traffic after the depth test");
    check_counters();
    finish_test();
  endtask

  // random traffic that keeps running in the background
  task automatic background_traffic(int messages, int gap_percent);
    int next_tag;
    next_tag = 0;
    for (int i = 0; i < messages; i++) begin
      push_random(3, gap_percent, 1, next_tag);
    end
  endtask

  // every register at its reset value
  task automatic check_cleared();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 32'd0, "SCRATCH after a core reset");
    for (logic [7:0] addr = REG_DEPTH; addr < REG_DEPTH + 8; addr++) begin
      reg_expect(addr, 32'd0, "EGN_DEPTH and EGN_CREDIT after a core reset");
    end
  endtask

  // zero data on snoop beats, first on a line never written since power-up, then on lines that hold the flit 0
  // of an earlier write. every message drains before the next, so each parity alternates between its two lowest
  // lines, and the snoop on port 1 takes the line of the write on port 0 after one more commit of that parity.
  task automatic snoop_zero_cases();
    int first;
    longint checked;
    int write_line;
    int snoop_line;
    if (model.lines_taken != 0) begin
      fail("bench: the snoop cases start after lines have been taken");
    end
    first = model.messages.size();
    checked = snoop_beats_total();

    // line 0 after the core reset, to every port
    push_snoop(4'b1111, 6'd1);
    wait_drained(1000, "snoop on a line never written");

    // odd line to every port, then the even line on port 0
    push_write(4'b1111, 6'd2);
    wait_drained(1000, "broadcast write");
    push_write(4'b0001, 6'd3);
    wait_drained(1000, "write on port 0");

    // one commit of each parity, so that both prefetch registers hold the written lines again
    push_snoop(4'b1000, 6'd4);
    push_snoop(4'b0100, 6'd5);
    wait_drained(1000, "snoops between");

    // the broadcast write's line to every port, and the line of the write on port 0 to port 1
    push_snoop(4'b1111, 6'd6);
    push_snoop(4'b0010, 6'd7);
    wait_drained(1000, "snoops on written lines");

    write_line = model.messages[first + 2].line;
    snoop_line = model.messages[first + 6].line;
    $display("snoop cases: the write on port 0 and the snoop on port 1 took lines %0d and %0d, the broadcast write and the snoop on every port lines %0d and %0d",
             write_line, snoop_line, model.messages[first + 1].line, model.messages[first + 5].line);
    if (write_line % 2 != 0 || snoop_line != write_line) begin
      fail($sformatf("bench: the snoop on port 1 took line %0d, not even line %0d of the write on port 0", snoop_line, write_line));
    end
    if (model.messages[first + 5].line != model.messages[first + 1].line) begin
      fail($sformatf("bench: the snoop on every port took line %0d, not line %0d of the broadcast write",
                     model.messages[first + 5].line, model.messages[first + 1].line));
    end
    if (snoop_beats_total() - checked != 11) begin
      fail($sformatf("bench: %0d snoop beats checked in the snoop cases, expected 11", snoop_beats_total() - checked));
    end
  endtask

  task automatic test_snoop_zero();
    set_adapters(32, 1, 1, 1, 2);
    start_up();
    snoop_zero_cases();
    check_counters();
    finish_test();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit answered;
    bit error;
    int stale_port;
    int next_tag;
    logic [5:0] stale_tag;
    longint spurious_earlier;
    logic [31:0] spurious_before;
    int stale_id;
    int waited;
    set_adapters(24, 1, 6, 1, 30);
    ack_delay_min[1] = 40;
    ack_delay_max[1] = 90;
    cpl_ready_percent = 80;
    start_up();

    // the snoop cases need lines that no write has reached since power-up, and sign-off takes at most twelve runs,
    // so they open this run, and +test=snoop_zero runs them alone
    snoop_zero_cases();
    next_tag = 0;

    for (int round = 0; round < 2; round++) begin
      // every counter and register away from its reset value
      reg_write(REG_SCRATCH, 32'h5A5A_0000 + 32'(round));
      push_malformed(round, 6'(next_tag), 1);
      next_tag++;
      push_long_write(4'b1111, 6'(next_tag), 2);
      next_tag++;
      for (int p = 0; p < PORTS; p++) begin
        inject_ack(p, 6'(next_tag + 30), 0);
      end
      for (int i = 0; i < 600; i++) begin
        push_random(3, 20, 0, next_tag);
      end
      wait_cycles(rand_range(300, 900));
      #(real'(rand_range(0, 940)) / 1000.0);

      // a late acknowledgment from before the reset, for a tag that will be used again
      stale_port = 1;
      stale_tag = ack_queue[1].size() != 0 ? ack_queue[1][ack_queue[1].size() - 1].tag : 6'd0;
      $display("core reset %0d at %.1f ns with %0d beats queued, %0d messages open, %0d acknowledgments pending on port 1",
               round, $realtime, ingress_queue.size(), model.open_messages(), ack_queue[1].size());
      if (round == 0) begin
        core_reset(RESET_NS);
      end else begin
        // a longer reset, so that a ring access falls inside it, with stray inputs that must be ignored
        stray_inputs = 1;
        fork
          core_reset(400.0);
          begin
            wait_ring_cycles(2);
            ring_access(0, REG_ID, 32'd0, answered, error, value);
            if (!answered || !error || value != 0) begin
              fail($sformatf("ring read during a core reset: answered %0d error %0d data %h", answered, error, value));
            end
          end
        join
        stray_inputs = 0;
      end

      // the first beat goes in at the first cycle that ing_ready allows
      push_snoop(4'b1111, 6'd63);
      wait_links_up();
      wait_cycles(12);
      $display("first beat after core reset %0d accepted %0d cycles after release", round, first_accept);
      if (first_accept < 0 || first_accept > 8) begin
        fail("the first beat after a core reset was not accepted within 8 cycles of release");
      end
      check_cleared();
      check_counters();
      for (int p = 0; p < PORTS; p++) begin
        if (p != stale_port) begin
          load_depth(p);
        end
      end

      // the stale acknowledgment reaches the block before the new copy can leave
      stale_id = model.messages.size();
      push_write(4'(1 << stale_port) | 4'b0001, stale_tag);
      wait_cycles(10);
      reg_read(REG_SPURIOUS + 8'(stale_port), spurious_before);
      spurious_earlier = model.spurious_count[stale_port];
      ack_queue[stale_port].push_front('{tag: stale_tag, ready: 0, epoch: epoch - 1, expect_taken: 0});
      leak_stale[stale_port] = 1;
      wait_cycles(3);
      if (model.spurious_count[stale_port] != spurious_earlier + 1) begin
        fail("bench: the stale acknowledgment was not sent");
      end
      reg_expect(REG_SPURIOUS + 8'(stale_port), spurious_before + 1, $sformatf("EG%0d_SPURIOUS_ACK after a stale acknowledgment",
                 stale_port));
      if (model.messages[stale_id].completed || model.messages[stale_id].sent[stale_port]) begin
        fail($sformatf("tag %0d completed or left port %0d before EG%0d_DEPTH was written", stale_tag, stale_port, stale_port));
      end
      load_depth(stale_port);
      waited = 0;
      while (!model.messages[stale_id].completed && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (!model.messages[stale_id].completed || !model.messages[stale_id].acked[stale_port]) begin
        fail($sformatf("tag %0d did not complete on the acknowledgment of its own copy within 400 cycles of the EG%0d_DEPTH write",
                       stale_tag, stale_port));
      end
      for (int i = 0; i < 300; i++) begin
        push_random(3, 10, 0, next_tag);
      end
      wait_drained(20000, $sformatf("traffic after core reset %0d", round));
      check_counters();
    end
    $display("core reset: %0d late acknowledgments dropped by the adapters, %0d let through", stale_discarded, stale_leaked);
    finish_test();
  endtask

  // a ring read with a core reset starting in a given ring cycle of it
  task automatic ring_read_under_core_reset(int offset, logic [31:0] pattern);
    logic [31:0] value;
    bit answered;
    bit error;
    reg_write(REG_SCRATCH, pattern);
    fork
      ring_access(0, REG_SCRATCH, 32'd0, answered, error, value);
      begin
        wait_ring_cycles(offset + 1);
        #(real'(rand_range(0, 4900)) / 1000.0);
        core_reset(RESET_NS);
      end
    join
    if (!answered) begin
      fail($sformatf("no response to a ring read with a core reset %0d cycles in", offset));
    end else if (error ? value != 0 : value != pattern) begin
      fail($sformatf("ring read with a core reset %0d cycles in: error %0d data %h (held value %h)", offset, error, value, pattern));
    end
    wait_links_up();
    load_depths();
    reg_expect(REG_SCRATCH, 32'd0, "SCRATCH after a core reset");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    bit answered;
    bit error;
    set_adapters(24, 1, 3, 1, 8);
    start_up();
    background_traffic(300, 40);

    // ring reset alone in each part of an access, then a request in the first allowed cycle
    old_value = 32'h600D_0000;
    reg_write(REG_SCRATCH, old_value);
    for (int offset = 0; offset < 24; offset++) begin
      background_traffic(12, 40);
      fork
        ring_access(1, REG_SCRATCH, old_value + 1, answered, error, value);
        begin
          wait_ring_cycles(offset + 1);
          #(real'(rand_range(0, 4900)) / 1000.0);
          ring_rst_n = 0;
          #(RESET_NS);
          ring_rst_n = 1;
        end
      join
      ring_access(0, REG_SCRATCH, 32'd0, answered, error, value);
      if (!answered || error) begin
        fail($sformatf("first ring read after a ring reset: answered %0d error %0d", answered, error));
      end else if (value != old_value && value != old_value + 1) begin
        fail($sformatf("SCRATCH reads %h after a ring reset during its write of %h (was %h)", value, old_value + 1, old_value));
      end
      old_value = value + 2;
      reg_write(REG_SCRATCH, old_value);
    end
    wait_drained(20000, "traffic across ring resets");
    check_counters();

    // core reset in each cycle of a ring read
    for (int offset = 0; offset < 26; offset++) begin
      background_traffic(20, 30);
      ring_read_under_core_reset(offset, 32'hC0DE_0000 + 32'(offset));
    end
    wait_drained(20000, "traffic across core resets");
    check_counters();

    // both resets together, from a random point
    for (int round = 0; round < 3; round++) begin
      background_traffic(100, 20);
      wait_cycles(rand_range(20, 300));
      #(real'(rand_range(0, 4900)) / 1000.0);
      fork
        ring_access(0, REG_ID, 32'd0, answered, error, value);
        begin
          wait_ring_cycles(rand_range(0, 12));
          ring_rst_n = 0;
          core_rst_n = 0;
          #(RESET_NS);
          ring_rst_n = 1;
          core_rst_n = 1;
        end
      join
      push_snoop(4'b1111, 6'd0);
      ring_access(0, REG_ID, 32'd0, answered, error, value);
      if (!answered || error || value != ID_VALUE) begin
        fail($sformatf("first ring read after both resets: answered %0d error %0d data %h", answered, error, value));
      end
      wait_links_up();
      load_depths();
      wait_drained(20000, "traffic after both resets");
      check_counters();
    end
    finish_test();
  endtask

  // two ports released in the same cycle want one bank, and the older message must be read first, here with
  // the older one committed as message old_position (modulo 128) after the core reset, so that a pair can
  // straddle the wrap of the 7-bit sequence number
  task automatic oldest_first(int old_port, int young_port, int old_position, ref int next_tag);
    int other;
    int old_id;
    int young_id;
    longint old_leaves;
    longint young_leaves;
    other = 0;
    while (other == old_port || other == young_port) begin
      other++;
    end
    spend_credits(4'(1 << old_port) | 4'(1 << young_port), next_tag);
    while (model.msg_count % 128 != old_position) begin
      push_snoop(4'(1 << other), 6'(next_tag % 48));
      next_tag++;
      wait_accepted(ingress_beats + ingress_queue.size(), 200, "messages ahead of an oldest-first pair");
    end
    wait_cycles(10);
    old_id = model.messages.size();
    push_write(4'(1 << old_port), 6'd60);
    push_write(4'(1 << other), 6'd61);
    push_write(4'(1 << young_port), 6'd62);
    young_id = old_id + 2;
    wait_cycles(30);
    credit_hold[old_port] = 0;
    credit_hold[young_port] = 0;
    wait_drained(2000, "oldest first");
    old_leaves = model.messages[old_id].accept_cycle0 + longint'(model.messages[old_id].latency0[old_port]);
    young_leaves = model.messages[young_id].accept_cycle0 + longint'(model.messages[young_id].latency0[young_port]);
    if (old_leaves >= young_leaves) begin
      fail($sformatf("ports %0d and %0d got a credit in the same cycle and the younger message left first (cycle %0d against %0d)",
                     old_port, young_port, young_leaves, old_leaves));
    end
  endtask

  // a port catching up on an older write must not wait for a newer write that ingress is still filling,
  // so the network-on-chip may hold the newer write's second beat until the older one completes
  task automatic behind_filling_write(int lag_port, ref int next_tag);
    int waited;
    spend_credits(4'(1 << lag_port), next_tag);
    push_write(4'b1111, 6'd56);
    push_beat(make_hdr(~4'(1 << lag_port), 6'd57, 2'd0), rand_data(), 0, 0);
    wait_accepted(ingress_beats + ingress_queue.size(), 200, "write ahead of a filling write");
    wait_cycles(12);
    credit_hold[lag_port] = 0;
    waited = 0;
    while (model.current(6'd56) >= 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("a write did not complete on port %0d while ingress held the second beat of the next write", lag_port));
    end
    push_beat({rand32(), rand32()}, rand_data(), 1, 0);
    wait_drained(2000, "write behind a filling write");
  endtask

  // the heads of two ports lie 64 or 128 commits apart on one bank, where a plain modulo-128 compare of sequence
  // numbers makes each older than the other or both equal
  task automatic distant_heads(int apart, int old_port, int young_port, ref int next_tag);
    int spare;
    int waited;
    int old_id;
    int young_id;
    longint start;
    longint old_leaves;
    longint young_leaves;
    logic [3:0] young_mask;
    young_mask = 4'(1 << young_port);
    spend_credits(4'(1 << old_port), next_tag);
    start = model.msg_count;
    old_id = model.messages.size();
    push_write(4'(1 << old_port), 6'd63);

    // messages in between, all but the last few sent and completed on the young port
    spare = loaded_depth[young_port];
    for (int i = 1; i < apart - spare; i++) begin
      push_snoop(young_mask, 6'(next_tag % 48));
      next_tag++;
    end
    waited = 0;
    while ((model.msg_count != start + apart - spare || model.open_messages() != 1 || occupancy[young_port] != 0)
           && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    credit_hold[young_port] = 1;
    wait_cycles(4);
    for (int i = 0; i < spare; i++) begin
      push_snoop(young_mask, 6'(next_tag % 48));
      next_tag++;
    end
    while ((model.msg_count != start + apart || model.open_messages() != 1 || occupancy[young_port] != spare)
           && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("bench: %0d messages behind an old head on port %0d did not complete", apart - 1, old_port));
    end
    young_id = model.messages.size();
    push_write(young_mask, 6'd62);
    wait_accepted(ingress_beats + ingress_queue.size(), 200, "distant heads");
    wait_cycles(20);

    // one credit on both ports in the same cycle
    @(posedge core_clk);
    credit_hold[old_port] = 0;
    credit_hold[young_port] = 0;
    @(posedge core_clk);
    credit_hold[old_port] = 1;
    credit_hold[young_port] = 1;
    wait_cycles(30);
    if (!model.messages[old_id].left0[old_port] || !model.messages[young_id].left0[young_port]) begin
      fail($sformatf("heads %0d commits apart on ports %0d and %0d: flit 0 left %b and %b 30 cycles after one credit on each",
                     apart, old_port, young_port, model.messages[old_id].left0[old_port],
                     model.messages[young_id].left0[young_port]));
    end else begin
      old_leaves = model.messages[old_id].accept_cycle0 + longint'(model.messages[old_id].latency0[old_port]);
      young_leaves = model.messages[young_id].accept_cycle0 + longint'(model.messages[young_id].latency0[young_port]);
      $display("heads %0d commits apart: flit 0 left port %0d in cycle %0d and port %0d in cycle %0d", apart, old_port,
               old_leaves, young_port, young_leaves);
      if (old_leaves == young_leaves) begin
        fail($sformatf("heads %0d commits apart on different lines of one bank were read in the same cycle", apart));
      end
      if (apart % 128 != 0 && old_leaves > young_leaves) begin
        fail($sformatf("heads %0d commits apart on ports %0d and %0d: the younger left first", apart, old_port, young_port));
      end
    end
    credit_hold[old_port] = 0;
    credit_hold[young_port] = 0;
    wait_drained(2000, $sformatf("heads %0d commits apart", apart));
  endtask

  // port 0 stays idle after one message at position last_position, and ports 2 and 3 then contend with heads 100
  // and 130 commits later, so that the older head lies below that position modulo 128 and the younger one above it
  task automatic idle_port_base(int last_position, ref int next_tag);
    int start;
    int old_id;
    int young_id;
    longint old_leaves;
    longint young_leaves;
    spend_credits(4'b1100, next_tag);
    while (model.msg_count % 128 != last_position) begin
      push_snoop(4'b0010, 6'(next_tag % 48));
      next_tag++;
      wait_accepted(ingress_beats + ingress_queue.size(), 200, "messages ahead of an idle port");
    end
    start = int'(model.msg_count);
    push_snoop(4'b0001, 6'(next_tag % 48));
    next_tag++;
    for (int position = start + 1; position < start + 131; position++) begin
      if (position == start + 100) begin
        old_id = model.messages.size();
        push_write(4'b0100, 6'd60);
      end else if (position == start + 130) begin
        young_id = model.messages.size();
        push_write(4'b1000, 6'd61);
      end else begin
        push_snoop(4'b0010, 6'(next_tag % 48));
        next_tag++;
      end
      wait_accepted(ingress_beats + ingress_queue.size(), 200, "messages behind an idle port");
    end
    wait_cycles(30);
    credit_hold[2] = 0;
    credit_hold[3] = 0;
    wait_drained(2000, "idle port 0");
    old_leaves = model.messages[old_id].accept_cycle0 + longint'(model.messages[old_id].latency0[2]);
    young_leaves = model.messages[young_id].accept_cycle0 + longint'(model.messages[young_id].latency0[3]);
    if (old_leaves >= young_leaves) begin
      fail($sformatf("with port 0 idle, ports 2 and 3 got a credit in the same cycle and the message 30 commits younger left first (cycle %0d against %0d)",
                     young_leaves, old_leaves));
    end
  endtask

  // the head on held_port becomes the oldest when a head 65 commits older leaves the next port, so the base must
  // move up to it across the gap. heads 61 and 63 commits younger, within 64 of the new base, then contend for one
  // bank on the two other ports, where a base left at the departed head would put the younger first.
  task automatic base_after_gap(int held_port, ref int next_tag);
    int leaving_port;
    int old_port;
    int young_port;
    int start;
    int early_id;
    int old_id;
    int young_id;
    int spare;
    int waited;
    longint old_leaves;
    longint young_leaves;
    leaving_port = (held_port + 1) % PORTS;
    old_port = (held_port + 2) % PORTS;
    young_port = (held_port + 3) % PORTS;
    spend_credits(4'(1 << held_port) | 4'(1 << leaving_port), next_tag);

    // a head on the leaving port, 64 messages that complete on the old port, then the head on the held port
    start = int'(model.msg_count);
    early_id = model.messages.size();
    push_write(4'(1 << leaving_port), 6'd56);
    for (int i = 0; i < 64; i++) begin
      push_snoop(4'(1 << old_port), 6'(next_tag % 48));
      next_tag++;
    end
    waited = 0;
    while ((model.msg_count != start + 65 || model.open_messages() != 1) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    push_write(4'(1 << held_port), 6'd57);
    wait_accepted(ingress_beats + ingress_queue.size(), 200, "head behind a gap");
    wait_cycles(10);
    credit_hold[leaving_port] = 0;
    while (!model.messages[early_id].sent[leaving_port] && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end

    // the contending ports spend their credits, and the leaving port takes the messages up to the pair
    credit_hold[old_port] = 1;
    credit_hold[young_port] = 1;
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (p != old_port && p != young_port) begin
        continue;
      end
      spare = loaded_depth[p] - occupancy[p];
      for (int i = 0; i < spare; i++) begin
        push_snoop(4'(1 << p), 6'(next_tag % 48));
        next_tag++;
      end
    end
    while (model.msg_count < start + 126 && waited < 4000) begin
      if (ingress_queue.size() == 0) begin
        push_snoop(4'(1 << leaving_port), 6'(next_tag % 48));
        next_tag++;
      end
      @(posedge core_clk);
      waited++;
    end
    while ((occupancy[old_port] != loaded_depth[old_port] || occupancy[young_port] != loaded_depth[young_port])
           && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000 || model.msg_count != start + 126) begin
      fail($sformatf("bench: %0d messages behind a head on port %0d in %0d cycles, expected 126", model.msg_count - start,
                     held_port, waited));
    end
    old_id = model.messages.size();
    push_write(4'(1 << old_port), 6'd58);
    push_snoop(4'(1 << leaving_port), 6'(next_tag % 48));
    next_tag++;
    young_id = old_id + 2;
    push_write(4'(1 << young_port), 6'd59);
    wait_accepted(ingress_beats + ingress_queue.size(), 200, "pair behind a gap");
    wait_cycles(30);

    // one credit on both ports in the same cycle
    credit_hold[old_port] = 0;
    credit_hold[young_port] = 0;
    waited = 0;
    while ((!model.messages[old_id].left0[old_port] || !model.messages[young_id].left0[young_port]) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 100) begin
      fail($sformatf("with the oldest head on port %0d, flit 0 of the pair did not leave within 100 cycles", held_port));
    end else begin
      old_leaves = model.messages[old_id].accept_cycle0 + longint'(model.messages[old_id].latency0[old_port]);
      young_leaves = model.messages[young_id].accept_cycle0 + longint'(model.messages[young_id].latency0[young_port]);
      $display("base after a gap of 65 on port %0d: flit 0 left port %0d in cycle %0d and port %0d in cycle %0d", held_port,
               old_port, old_leaves, young_port, young_leaves);
      if (old_leaves >= young_leaves) begin
        fail($sformatf("with the oldest head on port %0d, ports %0d and %0d got a credit in the same cycle and the message 2 commits younger left first",
                       held_port, old_port, young_port));
      end
    end
    credit_hold[held_port] = 0;
    wait_drained(3000, "base after a gap");
  endtask

  // flit 1 of a write keeps its uncontended timing while ingress waits for the second beat of the next write
  task automatic flit_before_gap(int offset, int gap);
    int id;
    int latency;
    id = model.messages.size();
    push_write(4'b1111, 6'd54);
    push_write(4'b1111, 6'd55, offset, gap);
    wait_drained(2000, "write ahead of a gap");
    for (int p = 0; p < PORTS; p++) begin
      latency = model.messages[id].latency1[p];
      if (latency < 6 || latency > 8) begin
        fail($sformatf("flit 1 of message %0d left port %0d %0d cycles after acceptance while the next write waited %0d cycles for its second beat",
                       id, p, latency, gap));
      end
    end
  endtask

  // next tag in round-robin order among those whose completion was accepted two or more cycles ago, or with every
  // tag outstanding the next in plain order, which then waits on the tag hold
  function automatic logic [5:0] round_robin_tag();
    logic [5:0] tag;
    for (int i = 0; i < 64; i++) begin
      tag = 6'(feed_cursor + i);
      if (tag_uses[tag] == 0 && cycle - tag_freed[tag] >= 2) begin
        feed_cursor = int'(tag) + 1;
        tag_uses[tag]++;
        return tag;
      end
    end
    tag = 6'(feed_cursor);
    feed_cursor++;
    tag_uses[tag]++;
    return tag;
  endfunction

  // broadcast source that keeps a beat on offer in every cycle and picks each tag at most two beats ahead
  task automatic feed_ingress();
    while (feeding) begin
      while (ingress_queue.size() < 2) begin
        if (chance(feed_snoop_percent)) begin
          push_snoop(4'b1111, round_robin_tag());
        end else begin
          push_write(4'b1111, round_robin_tag());
        end
      end
      @(posedge core_clk);
    end
  endtask

  // full-rate broadcast on adapters of depth 64 that return each credit 2 cycles after its beat, then one port
  // holds its credits for a while, and the rate is taken 2,000 to 3,000 cycles after the stall
  task automatic stall_case(string name, int snoop_percent, int ack_delay, int port, int stall, inout int worst);
    int rate_before;
    int rate_after;
    int backlog;
    set_adapters(64, 2, 2, ack_delay, ack_delay);
    core_reset(RESET_NS);
    wait_links_up();
    load_depths();
    feed_snoop_percent = snoop_percent;
    feed_cursor = 0;
    feeding = 1;
    fork
      feed_ingress();
    join_none
    wait_cycles(50);
    measure_rate(1, rate_before);

    // stall
    backlog = 0;
    credit_hold[port] = 1;
    repeat (stall) begin
      @(posedge core_clk);
      if (model.copies_waiting(port) > backlog) begin
        backlog = model.copies_waiting(port);
      end
    end
    credit_hold[port] = 0;
    wait_cycles(1999);
    measure_rate(1, rate_after);
    $display("stagger case %s: queue depth %0d, %0d-cycle stall on port %0d (backlog %0d copies): %0d beats per 1,000 cycles before, after it ingress %0d, ports %0d %0d %0d %0d, worst %0d",
             name, queue_depth, stall, port, backlog, rate_before, block_rate[PORTS], block_rate[0], block_rate[1], block_rate[2],
             block_rate[3], rate_after);
    $display("stagger case %s: at the end of the window %0d messages open, copies waiting per port %0d %0d %0d %0d", name,
             model.open_messages(), model.copies_waiting(0), model.copies_waiting(1), model.copies_waiting(2),
             model.copies_waiting(3));

    // the stalled port's backlog shows which hold bound the stall, the queue-full hold at depth 32 or the tag hold
    // near 64, and so the depth of the queues
    if ((queue_depth == 64) != (backlog > 40)) begin
      fail($sformatf("stagger case %s: the stalled port's backlog reached %0d copies, which does not fit a queue depth of %0d",
                     name, backlog, queue_depth));
    end
    if (rate_before < 1000) begin
      fail($sformatf("stagger case %s moved %0d beats per 1,000 cycles before its stall", name, rate_before));
    end
    if (rate_after < 1000) begin
      fail($sformatf("stagger case %s moved %0d beats per 1,000 cycles from 2,000 to 3,000 cycles after a %0d-cycle stall on port %0d",
                     name, rate_after, stall, port));
    end
    worst = rate_before < worst ? rate_before : worst;
    worst = rate_after < worst ? rate_after : worst;
    feeding = 0;
    wait_drained(8000, $sformatf("stagger case %s", name));
    check_counters();
  endtask

  task automatic test_stagger();
    int rate;
    int worst_rate;
    longint start;
    int next_tag;
    set_adapters(24, 1, 1, 1, 2);
    start_up();
    next_tag = 0;
    oldest_first(1, 0, 126, next_tag);
    oldest_first(3, 2, 127, next_tag);
    oldest_first(0, 3, 60, next_tag);
    behind_filling_write(3, next_tag);
    behind_filling_write(0, next_tag);
    distant_heads(64, 0, 1, next_tag);
    distant_heads(128, 0, 1, next_tag);
    distant_heads(64, 1, 0, next_tag);
    distant_heads(128, 1, 0, next_tag);
    idle_port_base(40, next_tag);
    idle_port_base(100, next_tag);
    base_after_gap(0, next_tag);
    base_after_gap(2, next_tag);
    for (int offset = 0; offset < 3; offset++) begin
      flit_before_gap(offset, 12);
    end
    worst_rate = 1000;
    for (int phase = 0; phase < 2; phase++) begin
      start = ingress_beats;
      for (int i = 0; i < (phase == 0 ? 2300 : 4200); i++) begin
        if (phase == 0) begin
          push_write(4'b1111, 6'(i));
        end else begin
          push_snoop(4'b1111, 6'(i));
        end
      end
      wait_accepted(start + 300, 2000, "stagger warm-up");

      // port 0 first, then the others, overlapping
      for (int p = 0; p < PORTS; p++) begin
        credit_hold[p] = 1;
        wait_cycles(p == 0 ? 40 : 25);
        credit_hold[p] = 0;
        wait_cycles(p == 0 ? 200 : 60);
      end
      wait_cycles(600);
      measure_rate(2, rate);
      $display("stagger, %s: %0d beats per 1,000 cycles after the recovery window", phase == 0 ? "writes" : "snoops", rate);
      worst_rate = rate < worst_rate ? rate : worst_rate;
      wait_drained(8000, "staggered stalls");
    end
    if (worst_rate < 1000) begin
      fail($sformatf("after staggered credit stalls the rate stayed at %0d beats per 1,000 cycles", worst_rate));
    end
    check_counters();

    // one long stall, where the queue-full hold binds at depth 32 and the tag hold at depth 64
    if (queue_depth == 64) begin
      $display("stagger cases A and B: not run at a queue depth of 64, they need 32");
      stall_case("C", 0, 1, 0, 250, worst_rate);
    end else begin
      stall_case("A", 25, 1, 2, 126, worst_rate);
      stall_case("B", 0, 57, 1, 210, worst_rate);
      $display("stagger case C: not run at a queue depth of %0d, it needs 64", queue_depth);
    end
    $display("FIGURE stagger_flits_per_kcycle %0d", worst_rate);
    finish_test();
  endtask

  // with reset_edge set, the core reset falls on that edge and rises 52 edges later
  task automatic shift_session(int edges, int reset_edge);
    int expected;
    bit stitched;
    logic [PORTS+1:0] outputs;
    in_shift = 1;
    stitched = 0;
    test_clk = 0;
    #(20.0);
    scan_en = 1;
    scan_mode = 1;
    #(10.0);
    if (scan_phase !== 2'd0) begin
      fail($sformatf("scan_phase is %0d before the first test_clk edge", scan_phase));
    end
    #(5.0);
    expected = 0;

    // window of the shift power case, up to the core reset
    if (reset_edge > 0) begin
      $display("FIGURE shift_start_ns %0d", $rtoi($realtime));
    end
    for (int i = 0; i < edges; i++) begin
      if (i == reset_edge) begin
        $display("FIGURE shift_end_ns %0d", $rtoi($realtime));
      end
      test_clk = 1;
      scan_in = rand32();
      expected = (expected + 1) % 4;
      #(1.1);
      if (scan_phase !== 2'(expected)) begin
        fail($sformatf("scan_phase is %0d after test_clk edge %0d, expected %0d", scan_phase, i, expected));
      end
      stitched |= scan_out != '0;
      outputs = {ing_ready, cpl_valid, eg_valid};

      // every register is on a shift clock, so no output moves between rising edges
      #(TEST_PERIOD_NS / 2.0 - 1.1);
      test_clk = 0;
      #(TEST_PERIOD_NS / 2.0);
      if ({ing_ready, cpl_valid, eg_valid} !== outputs) begin
        fail($sformatf("in shift, ing_ready, cpl_valid and egN_valid went from %b to %b away from a test_clk rising edge (edge %0d)",
                       outputs, {ing_ready, cpl_valid, eg_valid}, i));
      end

      // the core reset on shift clocks, judged only while the chains are not stitched, since scan_out is tied low until then
      // and stitched registers shift instead of capture
      if (reset_edge < 0) begin
        continue;
      end
      if (i == reset_edge) begin
        core_rst_n = 0;
      end
      if (i == reset_edge + 40 && !stitched && {ing_ready, cpl_valid, eg_valid} !== '0) begin
        fail($sformatf("in shift, 40 test_clk edges into a core reset ing_ready, cpl_valid and egN_valid are %b",
                       {ing_ready, cpl_valid, eg_valid}));
      end
      if (i == reset_edge + 52) begin
        core_rst_n = 1;
      end
      if (i == reset_edge + 100 && !stitched && ing_ready !== 1'b1) begin
        fail("in shift, ing_ready did not rise within 48 test_clk edges of the core reset's release");
      end
    end
    if (reset_edge >= 0 && stitched) begin
      $display("shift: %0d test_clk edges, chains stitched, so the core reset on shift clocks was not judged", edges);
    end else if (reset_edge >= 0) begin
      $display("shift: %0d test_clk edges, chains not stitched, core reset judged on shift clocks", edges);
    end
    #(10.0);
    scan_mode = 0;
    #(1.0);
    if (scan_phase !== 2'd0) begin
      fail($sformatf("scan_phase is %0d after scan_mode fell", scan_phase));
    end
    #(10.0);
    scan_en = 0;
    scan_in = '0;
  endtask

  task automatic test_shift();
    set_adapters(32, 1, 1, 1, 2);
    start_up();
    for (int i = 0; i < 100; i++) begin
      push_write(4'b1111, 6'(i));
    end
    wait_drained(2000, "traffic before shift");
    check_counters();

    // the first shift stops on phase 2, the second must start from 0 again
    shift_session(22, -1);
    shift_session(2101, 2000);

    // both domains are reset after shift
    ring_checks_on = 0;
    ring_rst_n = 0;
    core_rst_n = 0;
    in_shift = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    core_rst_n = 1;
    ring_checks_on = 1;
    wait_links_up();
    load_depths();
    for (int i = 0; i < 200; i++) begin
      push_write(4'(rand_range(1, 15)), 6'(i));
      push_snoop(4'b1111, 6'(i + 32));
    end
    wait_drained(4000, "traffic after shift");
    check_counters();
    finish_test();
  endtask

  // main
  initial begin
    int seed;
    int latency_bound;
    string line_fault;
    real watchdog_us;
    model = new();
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    since_fall = 0;
    since_rise = 0;
    ring_since_fall = 0;
    ring_since_rise = 0;
    epoch = 0;
    in_shift = 0;
    test_clk = 0;
    ingress_beats = 0;
    first_accept = -1;
    acks_strict = 1;
    cpl_ready_percent = 100;
    cpl_hold_cycles = 0;
    cpl_waiting = 0;
    cpl_waited = 0;
    cpl_held_tag = '0;
    cpl_held_error = 0;
    completions_seen = 0;
    completions_error = 0;
    random_stall_permille = 0;
    stale_discarded = 0;
    stale_leaked = 0;
    total_messages = 0;
    total_malformed = 0;
    total_dropped = 0;
    total_spurious = 0;
    stray_inputs = 0;
    deep_stall_permille = 0;
    queue_depth = 32;
    void'($value$plusargs("queue_depth=%d", queue_depth));
    model.queue_depth = queue_depth;
    latency_bound = 8;
    void'($value$plusargs("latency_bound=%d", latency_bound));
    model.latency_bound = latency_bound;

    // a broken line model for the line check to catch (tb/line_check.mk), never used by the runs
    if ($value$plusargs("line_fault=%s", line_fault)) begin
      if (line_fault != "leak" && line_fault != "late") begin
        $display("BENCH FAIL: unknown line fault %s", line_fault);
        $finish;
      end
      model.line_fault = line_fault;
      $display("line model fault '%s' injected", line_fault);
    end
    measuring = 0;
    measure_cycles = 0;
    measure_blocks = 0;
    rate_min = 1000;
    measure_starved = 0;
    measure_ports = '1;
    ring_listening = 0;
    ring_listened = 0;
    ring_checks_on = 0;
    for (int p = 0; p < PORTS; p++) begin
      adapter_depth[p] = 32;
      loaded_depth[p] = 0;
      occupancy[p] = 0;
      last_release[p] = 0;
      credit_delay_min[p] = 1;
      credit_delay_max[p] = 1;
      credit_every[p] = 0;
      credit_hold[p] = 0;
      credit_stall_until[p] = 0;
      ack_delay_min[p] = 1;
      ack_delay_max[p] = 1;
      ack_hold[p] = 0;
      last_ack_ready[p] = 0;
      leak_stale[p] = 0;
      port_beats[p] = 0;
      snoop_beats[p] = 0;
      eg_ack_tag[p] = '0;
    end
    for (int i = 0; i <= PORTS; i++) begin
      block_beats[i] = 0;
      block_rate[i] = 0;
    end
    feeding = 0;
    feed_snoop_percent = 0;
    feed_cursor = 0;
    for (int t = 0; t < 64; t++) begin
      tag_uses[t] = 0;
      tag_freed[t] = -100;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    ing_valid = 0;
    ing_hdr = '0;
    ing_data = '0;
    ing_last = 0;
    cpl_ready = 0;
    eg_credit = '0;
    eg_ack_valid = '0;
    ring_rx_valid = 0;
    ring_rx_data = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    test_name = "broadcast";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, seed %0d, core_clk %.5f ns", test_name, seed, core_period_ns);

    watchdog_us = 150.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL %s: watchdog after %.0f us, %0d beats accepted, %s", test_name, watchdog_us, ingress_beats,
                 model.drain_check());
        $finish;
      end
    join_none

    case (test_name)
      "broadcast": test_broadcast();
      "mixed": test_mixed();
      "random": test_random();
      "slow_destination": test_slow_destination();
      "tag_reuse": test_tag_reuse();
      "malformed": test_malformed();
      "acks": test_acks();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "stagger": test_stagger();
      "shift": test_shift();
      "snoop_zero": test_snoop_zero();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
