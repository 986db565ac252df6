package mrb_ref_model;

  localparam int PORTS = 4;
  localparam int TAGS = 64;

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
    longint accept_cycle[2];
  } message_t;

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
    int worst_latency;
    int last_latency[PORTS][2];

    function new();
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
      worst_latency = 0;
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
      message.accept_cycle[0] = cycle;
      message.accept_cycle[1] = -1;
      messages.push_back(message);
      open_by_tag[hdr[9:4]].push_back(messages.size() - 1);
      return messages.size() - 1;
    endfunction

    // one accepted ingress beat
    function void ingress_beat(logic [63:0] hdr, logic [255:0] data, bit last, longint cycle);
      int id;
      case (frame_state)
        FRAME_HEAD: begin
          if (is_malformed(hdr, last)) begin
            id = open_message(hdr, data, 1, cycle);
            malformed_count++;
            if (!last) begin
              frame_state = FRAME_DROP_BAD;
            end
          end else begin
            id = open_message(hdr, data, 0, cycle);
            msg_count++;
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
          messages[filling].accept_cycle[1] = cycle;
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

    // one egress beat on port p; returns an empty string when it matches
    function string egress_beat(int p, logic [63:0] hdr, logic [255:0] data, bit last, longint cycle, output bit copy_done);
      int id;
      int latency;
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
      latency = int'(cycle - messages[id].accept_cycle[copy_beat[p]]);
      last_latency[p][copy_beat[p]] = latency;
      if (messages[id].write) begin
        if (copy_beat[p] == 0) begin
          if (last) begin
            return $sformatf("port %0d: write message %0d has egN_last on its first beat", p, id);
          end
          if (data !== messages[id].data0) begin
            return $sformatf("port %0d: data flit 0 of message %0d is %h, expected %h", p, id, data, messages[id].data0);
          end
          copy_beat[p] = 1;
          return "";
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
      return "";
    endfunction

    // the message that an acknowledgment or completion of this tag refers to
    function int current(logic [5:0] tag);
      if (open_by_tag[tag].size() == 0) begin
        return -1;
      end
      return open_by_tag[tag][0];
    endfunction

    // an acknowledgment on port p; returns 1 when the block must take it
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

    // an accepted completion; returns an empty string when it is expected
    function string completion(logic [5:0] tag, bit error);
      int id;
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
      messages[id].completed = 1;
      void'(open_by_tag[tag].pop_front());
      completions++;
      return "";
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

    // tags whose oldest open message could have been issued
    function int busy_tags();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++) begin
        if (open_by_tag[t].size() != 0) begin
          count++;
        end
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
