package mrb_ref_model;

  localparam int PORTS = 4;
  localparam int TAGS = 64;
  localparam int LINES = 512;
  localparam int HIGHEST_LINE = 2 * TAGS + 1;

  typedef enum int {
    FRAME_HEAD,
    FRAME_FLIT1,
    FRAME_DROP_BAD,
    FRAME_DROP_EXTRA
  } frame_state_t;

  typedef struct {
    logic [63:0] hdr;
    logic [255:0] data0;
    logic [255:0] data1;
    bit have_data1;
    bit write;
    bit malformed;
    bit error;
    logic [3:0] mask;
    logic [5:0] tag;
    logic [3:0] sent;
    logic [3:0] acked;
    bit completed;
    bit unheld;
    longint accept_cycle0;
    longint accept_cycle1;
    bit uncontended0;
    bit uncontended1;
    logic [3:0] left0;
    logic [3:0] left1;
    logic [3:0][7:0] latency0;
    logic [3:0][7:0] latency1;
    int line;
    bit line_held;
  } message_t;

  typedef struct {
    int id;
    int beat;
  } watched_t;

  class bridge_model;

    message_t messages[$];
    int open_by_tag[TAGS][$];
    int expect_copies[PORTS][$];

    frame_state_t frame_state;
    int filling;

    // copy in progress on each port
    int copy_id[PORTS];
    int copy_beat[PORTS];

    longint msg_count;
    longint malformed_count;
    longint dropped_count;
    longint spurious_count[PORTS];
    longint beat_count[PORTS];
    longint completions;
    int last_latency[PORTS][2];
    int stacked;
    longint bound_checks;
    int queue_depth;
    int latency_bound;
    watched_t watched[$];

    // line allocator as seen from the ports
    int line_owner[LINES];
    int prefetch[2];
    longint refill_due[2];
    int commit_parity;
    int commit_waiting[$];
    int lines_held;
    int lines_held_peak;
    int highest_line;
    longint lines_taken;
    longint now;
    string line_fault;
    string line_problems[$];

    function new();
      queue_depth = 32;
      latency_bound = 8;
      lines_held_peak = 0;
      highest_line = -1;
      lines_taken = 0;
      now = 0;
      line_fault = "";
      reset();
    endfunction

    function void reset();
      messages.delete();
      for (int t = 0; t < TAGS; t++) begin
        open_by_tag[t].delete();
      end
      for (int p = 0; p < PORTS; p++) begin
        expect_copies[p].delete();
        copy_id[p] = -1;
        copy_beat[p] = 0;
        spurious_count[p] = 0;
        beat_count[p] = 0;
        last_latency[p][0] = -1;
        last_latency[p][1] = -1;
      end
      frame_state = FRAME_HEAD;
      filling = -1;
      msg_count = 0;
      malformed_count = 0;
      dropped_count = 0;
      completions = 0;
      stacked = 0;
      bound_checks = 0;
      watched.delete();
      for (int l = 0; l < LINES; l++) begin
        line_owner[l] = -1;
      end
      prefetch[0] = 0;
      prefetch[1] = 1;
      refill_due[0] = -1;
      refill_due[1] = -1;
      commit_parity = 0;
      commit_waiting.delete();
      lines_held = 0;
      line_problems.delete();
    endfunction

    static function bit is_malformed(logic [63:0] hdr, bit last);
      logic [1:0] opcode;
      opcode = hdr[11:10];
      if (opcode[1]) begin
        return 1;
      end
      if (hdr[3:0] == 4'd0) begin
        return 1;
      end
      if (opcode == 2'd1 && !last) begin
        return 1;
      end
      if (opcode == 2'd0 && last) begin
        return 1;
      end
      return 0;
    endfunction

    // a replica queue may be full, counting copies still in the egress pipeline
    function bit queue_near_full();
      for (int p = 0; p < PORTS; p++) begin
        if (expect_copies[p].size() + 6 >= queue_depth) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // no message other than the given one still has a beat to leave on any port
    function bit others_sent(int id);
      for (int p = 0; p < PORTS; p++) begin
        if (copy_id[p] >= 0 && copy_id[p] != id) begin
          return 0;
        end
        foreach (expect_copies[p][i]) begin
          if (expect_copies[p][i] != id) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // a beat stays uncontended while every port of its mask has a credit
    function void watch(int id, int beat);
      watched_t entry;
      entry.id = id;
      entry.beat = beat;
      watched.push_back(entry);
    endfunction

    function void watch_credits(logic [3:0] credit_ok);
      watched_t kept[$];
      int id;
      foreach (watched[i]) begin
        id = watched[i].id;
        if ((messages[id].mask & ~credit_ok) != 4'd0) begin
          if (watched[i].beat == 0) begin
            messages[id].uncontended0 = 0;
          end else begin
            messages[id].uncontended1 = 0;
          end
        end else if ((watched[i].beat == 0 ? messages[id].left0 : messages[id].left1) != messages[id].mask) begin
          kept.push_back(watched[i]);
        end
      end
      watched = kept;
    endfunction

    // new message in ingress order, returns its id
    function int open_message(logic [63:0] hdr, logic [255:0] data, bit malformed, longint cycle);
      message_t message;
      message.hdr = hdr;
      message.data0 = data;
      message.data1 = '0;
      message.have_data1 = 0;
      message.write = (hdr[11:10] == 2'd0);
      message.malformed = malformed;
      message.error = malformed;
      message.mask = malformed ? 4'd0 : hdr[3:0];
      message.tag = hdr[9:4];
      message.sent = 4'd0;
      message.acked = 4'd0;
      message.completed = 0;
      message.unheld = (stacked == 0 && open_by_tag[hdr[9:4]].size() == 0 && !queue_near_full());
      message.accept_cycle0 = cycle;
      message.accept_cycle1 = -1;
      message.uncontended0 = 0;
      message.uncontended1 = 0;
      message.left0 = 4'd0;
      message.left1 = 4'd0;
      message.latency0 = '1;
      message.latency1 = '1;
      message.line = -1;
      message.line_held = 0;
      if (open_by_tag[hdr[9:4]].size() != 0) begin
        stacked++;
      end
      messages.push_back(message);
      open_by_tag[hdr[9:4]].push_back(messages.size() - 1);
      commit_waiting.push_back(messages.size() - 1);
      commit_in_order();
      return messages.size() - 1;
    endfunction

    // headers issue in ingress order, each once no older message of its tag is open. a line is taken at issue,
    // one cycle after acceptance when nothing holds the header, and the prefetch register of its parity refills
    // one cycle later from the lines free at that time, so the refill waits for the releases of that cycle.
    function void commit_in_order();
      int id;
      while (commit_waiting.size() != 0) begin
        id = commit_waiting[0];
        if (open_by_tag[messages[id].tag][0] != id) begin
          return;
        end
        void'(commit_waiting.pop_front());
        if (!messages[id].malformed) begin
          take_line(id);
        end
      end
    endfunction

    function void take_line(int id);
      int line;
      line = prefetch[commit_parity];
      if (refill_due[commit_parity] >= 0) begin
        line_problems.push_back($sformatf("line model: message %0d issued before the prefetch register of parity %0d refilled",
                                          id, commit_parity));
        return;
      end
      if (line < 0) begin
        line_problems.push_back($sformatf("no free line of parity %0d for message %0d", commit_parity, id));
        return;
      end
      messages[id].line = line;
      messages[id].line_held = 1;
      line_owner[line] = id;
      lines_held++;
      lines_taken++;

      // each bound is reported where it is first crossed
      if (lines_held == TAGS + 1) begin
        line_problems.push_back($sformatf("%0d lines hold data after message %0d took line %0d, more than the %0d tags",
                                          lines_held, id, line, TAGS));
      end
      if (line > HIGHEST_LINE && highest_line <= HIGHEST_LINE) begin
        line_problems.push_back($sformatf("message %0d took line %0d, above line %0d that the lowest free line of a parity can reach",
                                          id, line, HIGHEST_LINE));
      end
      if (lines_held > lines_held_peak) begin
        lines_held_peak = lines_held;
      end
      if (line > highest_line) begin
        highest_line = line;
      end
      prefetch[commit_parity] = -1;
      refill_due[commit_parity] = now + 1;
      commit_parity ^= 1;
    endfunction

    // the leak fault forgets to return the line to the bitmap
    function void release_line(int id);
      if (!messages[id].line_held) begin
        return;
      end
      messages[id].line_held = 0;
      if (line_fault != "leak") begin
        line_owner[messages[id].line] = -1;
        lines_held--;
      end
    endfunction

    // once a cycle, after the egress beats and before the ingress beat of that cycle
    function string tick(longint cycle);
      string problem;
      now = cycle;
      for (int q = 0; q < 2; q++) begin
        if (refill_due[q] >= 0 && refill_due[q] <= cycle) begin
          refill_due[q] = -1;
          for (int l = q; l < LINES; l += 2) begin
            if (line_owner[l] < 0) begin
              prefetch[q] = l;
              break;
            end
          end
        end
      end
      if (line_problems.size() == 0) begin
        return "";
      end
      problem = line_problems.pop_front();
      return problem;
    endfunction

    // one accepted ingress beat, with credit_ok marking the ports that certainly have a credit
    function void ingress_beat(logic [63:0] hdr, logic [255:0] data, bit last, longint cycle, logic [3:0] credit_ok);
      int id;
      bit quiet;
      case (frame_state)
        FRAME_HEAD: begin
          if (is_malformed(hdr, last)) begin
            id = open_message(hdr, data, 1, cycle);
            malformed_count++;
            if (!last) begin
              frame_state = FRAME_DROP_BAD;
            end
          end else begin
            // a header behind a tag hold waits for the completion, which the latency rule does not cover
            quiet = others_sent(-1);
            id = open_message(hdr, data, 0, cycle);
            msg_count++;
            messages[id].uncontended0 = messages[id].unheld && quiet && (hdr[3:0] & ~credit_ok) == 4'd0;
            if (messages[id].uncontended0) begin
              watch(id, 0);
            end
            for (int p = 0; p < PORTS; p++) begin
              if (hdr[p]) begin
                expect_copies[p].push_back(id);
              end
            end
            if (messages[id].write) begin
              filling = id;
              frame_state = FRAME_FLIT1;
            end
          end
        end
        FRAME_FLIT1: begin
          messages[filling].data1 = data;
          messages[filling].have_data1 = 1;
          messages[filling].accept_cycle1 = cycle;
          messages[filling].uncontended1 = messages[filling].unheld && stacked == 0 && others_sent(filling)
                                           && (messages[filling].mask & ~credit_ok) == 4'd0;
          if (messages[filling].uncontended1) begin
            watch(filling, 1);
          end
          if (!last) begin
            messages[filling].error = 1;
            frame_state = FRAME_DROP_EXTRA;
          end else begin
            frame_state = FRAME_HEAD;
          end
          filling = -1;
        end
        FRAME_DROP_BAD: begin
          if (last) begin
            frame_state = FRAME_HEAD;
          end
        end
        FRAME_DROP_EXTRA: begin
          dropped_count++;
          if (last) begin
            frame_state = FRAME_HEAD;
          end
        end
      endcase
    endfunction

    // message of the snoop copy that the next beat on port p belongs to, or -1
    function int snoop_copy(int p);
      int id;
      if (copy_id[p] >= 0 || expect_copies[p].size() == 0) begin
        return -1;
      end
      id = expect_copies[p][0];
      return messages[id].write ? -1 : id;
    endfunction

    // one egress beat on port p, with an empty string when it matches
    function string egress_beat(int p, logic [63:0] hdr, logic [255:0] data, bit last, longint cycle, output bit copy_done);
      int id;
      int latency;
      string late;
      late = "";
      copy_done = 0;
      beat_count[p]++;
      if (copy_id[p] < 0) begin
        if (expect_copies[p].size() == 0) begin
          return $sformatf("port %0d sent a beat with header %h but no copy was expected", p, hdr);
        end
        id = expect_copies[p][0];
        copy_id[p] = id;
        copy_beat[p] = 0;
        if (open_by_tag[messages[id].tag][0] != id) begin
          return $sformatf("port %0d sent message %0d (tag %0d) before the completion of an older message with that tag was accepted",
                           p, id, messages[id].tag);
        end
      end
      id = copy_id[p];
      if (hdr !== messages[id].hdr) begin
        return $sformatf("port %0d beat %0d of message %0d: header %h, expected %h", p, copy_beat[p], id, hdr, messages[id].hdr);
      end
      latency = int'(cycle - (copy_beat[p] == 0 ? messages[id].accept_cycle0 : messages[id].accept_cycle1));
      last_latency[p][copy_beat[p]] = latency;
      if (copy_beat[p] == 0) begin
        messages[id].latency0[p] = latency > 255 ? 8'd255 : 8'(latency);
      end else begin
        messages[id].latency1[p] = latency > 255 ? 8'd255 : 8'(latency);
      end
      if (copy_beat[p] == 0) begin
        messages[id].left0[p] = 1;
        if (messages[id].uncontended0 && messages[id].left0 == messages[id].mask) begin
          late = uncontended_verdict(id, 0);
        end
      end else begin
        messages[id].left1[p] = 1;
        if (messages[id].uncontended1 && messages[id].left1 == messages[id].mask) begin
          late = uncontended_verdict(id, 1);
        end
      end
      if (messages[id].write) begin
        if (copy_beat[p] == 0) begin
          if (last) begin
            return $sformatf("port %0d: write message %0d has egN_last on its first beat", p, id);
          end
          if (data !== messages[id].data0) begin
            return $sformatf("port %0d: data flit 0 of message %0d is %h, expected %h", p, id, data, messages[id].data0);
          end
          copy_beat[p] = 1;
          return late;
        end
        if (!messages[id].have_data1) begin
          return $sformatf("port %0d sent flit 1 of message %0d before ingress accepted it", p, id);
        end
        if (!last) begin
          return $sformatf("port %0d: write message %0d lacks egN_last on its second beat", p, id);
        end
        if (data !== messages[id].data1) begin
          return $sformatf("port %0d: data flit 1 of message %0d is %h, expected %h", p, id, data, messages[id].data1);
        end
      end else if (!last) begin
        return $sformatf("port %0d: snoop message %0d lacks egN_last", p, id);
      end
      void'(expect_copies[p].pop_front());
      copy_id[p] = -1;
      copy_beat[p] = 0;
      messages[id].sent[p] = 1;
      copy_done = 1;
      if (messages[id].sent == messages[id].mask && line_fault != "late") begin
        release_line(id);
      end
      return late;
    endfunction

    // an uncontended beat has left every port of its mask, within 6 to latency_bound cycles of acceptance
    function string uncontended_verdict(int id, int beat);
      int latency;
      for (int p = 0; p < PORTS; p++) begin
        if (!messages[id].mask[p]) begin
          continue;
        end
        latency = beat == 0 ? messages[id].latency0[p] : messages[id].latency1[p];
        bound_checks++;
        if (latency < 6 || latency > latency_bound) begin
          return $sformatf("uncontended beat %0d of message %0d left port %0d %0d cycles after acceptance; the bound is 6 to %0d",
                           beat, id, p, latency, latency_bound);
        end
      end
      return "";
    endfunction

    // the message that an acknowledgment or completion of this tag refers to
    function int current(logic [5:0] tag);
      if (open_by_tag[tag].size() == 0) begin
        return -1;
      end
      return open_by_tag[tag][0];
    endfunction

    // an acknowledgment on port p, which the block must take when this returns 1
    function bit ack(int p, logic [5:0] tag);
      int id;
      id = current(tag);
      if (id >= 0) begin
        if (!messages[id].malformed && messages[id].mask[p] && messages[id].sent[p] && !messages[id].acked[p]) begin
          messages[id].acked[p] = 1;
          return 1;
        end
      end
      spurious_count[p]++;
      return 0;
    endfunction

    function bit complete(int id);
      return messages[id].malformed || (messages[id].acked == messages[id].mask);
    endfunction

    // an accepted completion, with an empty string when it is expected
    function string completion(logic [5:0] tag, bit error);
      int id;
      string late;
      late = "";
      id = current(tag);
      if (id < 0) begin
        return $sformatf("completion of tag %0d, which has no open message", tag);
      end
      if (!complete(id)) begin
        return $sformatf("completion of tag %0d (message %0d) before every port acknowledged: mask %b, acked %b",
                         tag, id, messages[id].mask, messages[id].acked);
      end
      if (error != messages[id].error) begin
        return $sformatf("completion of tag %0d (message %0d) has cpl_error %0d, expected %0d", tag, id, error, messages[id].error);
      end
      if (messages[id].line_held) begin
        late = $sformatf("completion of tag %0d (message %0d) while its line %0d still holds data", tag, id, messages[id].line);
      end
      if (line_fault == "late") begin
        release_line(id);
      end
      messages[id].completed = 1;
      void'(open_by_tag[tag].pop_front());
      if (open_by_tag[tag].size() != 0) begin
        stacked--;
      end
      completions++;
      commit_in_order();
      return late;
    endfunction

    // messages accepted and not yet completed
    function int open_messages();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++) begin
        count += open_by_tag[t].size();
      end
      return count;
    endfunction

    function int copies_waiting(int p);
      return expect_copies[p].size();
    endfunction

    // everything accepted has left and completed
    function string drain_check();
      for (int p = 0; p < PORTS; p++) begin
        if (expect_copies[p].size() != 0 || copy_id[p] >= 0) begin
          return $sformatf("port %0d still owes %0d copies (first: message %0d)", p, expect_copies[p].size(),
                           expect_copies[p].size() != 0 ? expect_copies[p][0] : copy_id[p]);
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (open_by_tag[t].size() != 0) begin
          return $sformatf("tag %0d has %0d messages without a completion (first: message %0d, mask %b, sent %b, acked %b)",
                           t, open_by_tag[t].size(), open_by_tag[t][0], messages[open_by_tag[t][0]].mask,
                           messages[open_by_tag[t][0]].sent, messages[open_by_tag[t][0]].acked);
        end
      end
      if (frame_state != FRAME_HEAD) begin
        return "ingress ended in the middle of a message";
      end
      return "";
    endfunction

  endclass

endpackage
