const
  PORTS: 2;
  LINES: 4;
  TAGS: 2;
  SEQ_SIZE: 4;
  QUEUE_DEPTH: 2;
  ADAPTER_DEPTH: 2;
  GENERATIONS: 1;
  MALFORMED: false;
  MESSAGES: 3;

  -- Setting WRITE_KEEPS_BANK true gives the ingress write its bank whenever
  -- it has one to write, with the scheduler leaving that bank out, and setting
  -- GRANT_BY_SEQ_DIFFERENCE true grants by the modular sequence difference.
  -- Both reproduce counterexamples of the draft rules.
  WRITE_KEEPS_BANK: false;
  GRANT_BY_SEQ_DIFFERENCE: false;

  -- Setting DIRECTED_WRAP true starts port 0 without credit and port 1 with
  -- one, from every age base, and sends WRAP_MESSAGES snoops, each to one
  -- port with either tag, enough to wrap the sequence numbers behind a
  -- stalled head. Setting WRAP_WRITES true as well lets the source send
  -- writes to one port too, and four messages are then enough for flit 1 to
  -- wait for a read. Seven with writes do not finish in five minutes.
  DIRECTED_WRAP: false;
  WRAP_WRITES: false;
  WRAP_MESSAGES: WRAP_WRITES ? 4 : 7;

  -- data token of a snoop's flit 0 of zeros, kept apart from the empty token
  -- (0) of a released line
  ZERO_DATA: TAGS * GENERATIONS * 2 + 1;

type
  port_t: 0..PORTS-1;
  line_t: 0..LINES-1;
  word_t: 0..LINES/2-1;
  parity_t: 0..1;
  flit_t: 0..1;
  bank_t: 0..3;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQ_SIZE-1;
  mask_code_t: 1..3;
  count_t: 0..PORTS;
  credit_t: 0..ADAPTER_DEPTH;
  generation_t: 0..GENERATIONS-1;
  data_t: 0..ZERO_DATA;
  header_t: 0..TAGS*GENERATIONS;

  op_t: enum { WRITE, SNOOP, RESERVED };
  ingress_state_t: enum { HEAD, FLIT1, DROP_EXTRA };
  source_state_t: enum { SOURCE_HEAD, SOURCE_FLIT1, SOURCE_EXTRA };

  mask_t: array[port_t] of boolean;

  beat_t: record
    valid: boolean;
    op: op_t;
    mask: mask_t;
    tag: tag_t;
    last: boolean;
  end;

  entry_t: record
    line: line_t;
    last_flit: flit_t;
    seq: seq_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of entry_t;
  end;

  prefetch_t: record
    valid: boolean;
    line: line_t;
  end;

  -- read is the scheduler's request, which a write in the same cycle
  -- overrules in the rtl
  bank_command_t: record
    read: boolean;
    write: boolean;
    word: word_t;
    data: data_t;
  end;

  descriptor_command_t: record
    read: boolean;
    write: boolean;
    word: word_t;
    header: header_t;
  end;

  grant_stage_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
    last: boolean;
  end;

  egress_t: record
    valid: boolean;
    last: boolean;
    line: line_t;
    data: data_t;
    header: header_t;
  end;

  read_data_t: record
    valid: boolean;
    data: data_t;
  end;

  read_header_t: record
    valid: boolean;
    header: header_t;
  end;

  ack_t: record
    valid: boolean;
    tag: tag_t;
  end;

  tag_entry_t: record
    busy: boolean;
    pending: mask_t;
    sent: mask_t;
    cpl_error: boolean;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    cpl_error: boolean;
  end;

  order_t: record
    count: 0..TAGS;
    tag: array[0..TAGS-1] of tag_t;
  end;

  state_t: record
    -- ingress
    source: source_state_t;
    skid: beat_t;
    ingress: beat_t;
    ingress_state: ingress_state_t;
    fill_line: line_t;
    fill_tag: tag_t;
    parity: parity_t;
    source_tag: tag_t;
    messages_left: 0..(DIRECTED_WRAP ? WRAP_MESSAGES : MESSAGES);
    seq: seq_t;

    -- allocator and counts
    free: array[line_t] of boolean;
    prefetch: array[parity_t] of prefetch_t;
    count: array[line_t] of count_t;

    -- queues and scheduler
    queue: array[port_t] of queue_t;
    flit: array[port_t] of flit_t;
    credit: array[port_t] of credit_t;
    base: seq_t;

    -- memories
    bank_command: array[bank_t] of bank_command_t;
    bank_memory: array[bank_t] of array[word_t] of data_t;
    bank_out: array[bank_t] of read_data_t;
    bank_read: array[bank_t] of read_data_t;
    descriptor_command: array[parity_t] of descriptor_command_t;
    descriptor_memory: array[parity_t] of array[word_t] of header_t;
    descriptor_out: array[parity_t] of read_header_t;
    descriptor_read: array[parity_t] of read_header_t;

    -- egress ports
    stage: array[port_t] of array[1..3] of grant_stage_t;
    egress: array[port_t] of egress_t;
    egress_header: array[port_t] of header_t;
    credit_in: array[port_t] of boolean;
    ack_in: array[port_t] of ack_t;

    -- completions
    tag_table: array[tag_t] of tag_entry_t;
    completion: completion_t;

    -- adapters
    adapter_fill: array[port_t] of credit_t;
    delivered: array[port_t] of array[tag_t] of boolean;

    -- reference values
    generation: array[tag_t] of generation_t;
    live: array[tag_t] of boolean;
    kind: array[tag_t] of op_t;
    expect_error: array[tag_t] of boolean;
    order: array[port_t] of order_t;
    next_flit: array[port_t] of flit_t;
  end;

var
  s: state_t;

function data_token(tag: tag_t; generation: generation_t; flit: flit_t): data_t;
begin
  return 1 + (tag * GENERATIONS + generation) * 2 + flit;
end;

function header_token(tag: tag_t; generation: generation_t): header_t;
begin
  return 1 + tag * GENERATIONS + generation;
end;

function mask_bit(code: mask_code_t; p: port_t): boolean;
var
  value: 0..3;
begin
  value := code;
  if p = 1 then
    value := value / 2;
  end;
  return value % 2 = 1;
end;

function bank_of(line: line_t; flit: flit_t): bank_t;
begin
  return (line % 2) * 2 + flit;
end;

-- draft rule, strictly older by the difference modulo the sequence size
function seq_older(older: seq_t; younger: seq_t): boolean;
var
  difference: seq_t;
begin
  difference := (younger - older + SEQ_SIZE) % SEQ_SIZE;
  return difference > 0 & difference <= SEQ_SIZE / 2;
end;

-- true when head q is ahead of head p, measured from the base register
function ahead(p: port_t; p_seq: seq_t; q: port_t; q_seq: seq_t; base: seq_t): boolean;
begin
  if (p_seq < base) = (q_seq < base) then
    return q_seq < p_seq | (q_seq = p_seq & q < p);
  else
    return p_seq < base;
  end;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure queue_pop(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;
  if queue.count = 0 then
    undefine queue.entry[0];
  end;
end;

procedure order_pop(var order: order_t);
begin
  for i: 0..TAGS-2 do
    if i + 1 < order.count then
      order.tag[i] := order.tag[i + 1];
    else
      undefine order.tag[i];
    end;
  end;
  undefine order.tag[TAGS - 1];
  order.count := order.count - 1;
end;

function head_bank(p: port_t): bank_t;
begin
  return bank_of(s.queue[p].entry[0].line, s.flit[p]);
end;

-- head valid, a credit, and not flit 1 of the line being filled
function wants(p: port_t): boolean;
begin
  if s.queue[p].count = 0 | s.credit[p] = 0 then
    return false;
  end;
  return !(s.ingress_state = FLIT1 & s.queue[p].entry[0].line = s.fill_line & s.flit[p] = 1);
end;

function slot_bank(): bank_t;
begin
  if s.ingress_state = FLIT1 then
    return bank_of(s.fill_line, 1);
  end;
  return s.parity * 2;
end;

function slot_wanted(): boolean;
begin
  return exists p: port_t do wants(p) & head_bank(p) = slot_bank() end;
end;

function header_hold(): boolean;
begin
  return s.tag_table[s.ingress.tag].busy | !s.prefetch[s.parity].valid |
    exists p: port_t do s.ingress.mask[p] & s.queue[p].count = QUEUE_DEPTH end;
end;

function quiescent(): boolean;
begin
  return !s.ingress.valid & !s.skid.valid & !s.completion.valid &
    forall t: tag_t do !s.live[t] end &
    forall p: port_t do
      s.credit[p] = ADAPTER_DEPTH & s.adapter_fill[p] = 0 & !s.ack_in[p].valid &
      forall i: 1..3 do !s.stage[p][i].valid end & !s.egress[p].valid
    end &
    forall b: bank_t do !s.bank_command[b].read & !s.bank_command[b].write & !s.bank_out[b].valid & !s.bank_read[b].valid end &
    forall k: parity_t do s.prefetch[k].valid end;
end;

procedure clock(beat: beat_t; credit_code: 0..3; ack: ack_t; ack_port: port_t; cpl_ready: boolean);
var
  n: state_t;
  consumed: boolean;
  hold: boolean;
  pending: boolean;
  wanted: boolean;
  waiting: boolean;
  write_valid: boolean;
  write_bank: bank_t;
  write_word: word_t;
  write_data: data_t;
  write_header_valid: boolean;
  write_header: header_t;
  line: line_t;
  tag: tag_t;
  head: entry_t;
  want: array[port_t] of boolean;
  grant: array[port_t] of boolean;
  bank: array[port_t] of bank_t;
  read_valid: array[bank_t] of boolean;
  read_line: array[bank_t] of line_t;
  stage: grant_stage_t;
  out: egress_t;
  expected: tag_t;
  decremented: array[line_t] of boolean;
  found: boolean;
  first: boolean;
  restart: boolean;
begin
  n := s;
  write_valid := false;
  write_header_valid := false;
  consumed := false;
  waiting := false;

  -- scheduler requests
  pending := s.ingress.valid & ((s.ingress_state = HEAD & s.ingress.op != RESERVED) | s.ingress_state = FLIT1);
  wanted := false;
  for p: port_t do
    grant[p] := false;
    undefine bank[p];
    if s.queue[p].count > 0 then
      bank[p] := head_bank(p);
    end;
    want[p] := wants(p);
    if WRITE_KEEPS_BANK & pending & want[p] & bank[p] = slot_bank() then
      want[p] := false;
    end;
    if want[p] & bank[p] = slot_bank() then
      wanted := true;
    end;
  end;

  -- issue stage, where a write waits while a head wants its bank
  if s.ingress.valid then
    switch s.ingress_state
    case HEAD:
      tag := s.ingress.tag;
      if s.ingress.op = RESERVED then
        if !s.tag_table[tag].busy then
          consumed := true;
          n.tag_table[tag].busy := true;
          for p: port_t do
            n.tag_table[tag].pending[p] := false;
            n.tag_table[tag].sent[p] := false;
          end;
          n.tag_table[tag].cpl_error := true;
          assert !s.live[tag] "malformed message issued on a live tag";
          n.live[tag] := true;
          n.expect_error[tag] := true;
          n.kind[tag] := RESERVED;
        end;
      else
        hold := header_hold();
        waiting := !hold & wanted;
        if !hold & !wanted then
          consumed := true;
          line := s.prefetch[s.parity].line;
          assert s.count[line] = 0 "line allocated while a port still has to send it";
          n.prefetch[s.parity].valid := false;
          undefine n.prefetch[s.parity].line;
          n.parity := 1 - s.parity;
          n.count[line] := 0;
          for p: port_t do
            if s.ingress.mask[p] then
              n.count[line] := n.count[line] + 1;
            end;
          end;
          n.tag_table[tag].busy := true;
          n.tag_table[tag].pending := s.ingress.mask;
          for p: port_t do
            n.tag_table[tag].sent[p] := false;
          end;
          n.tag_table[tag].cpl_error := false;

          assert !s.live[tag] "message issued on a live tag";
          n.live[tag] := true;
          n.generation[tag] := (s.generation[tag] + 1) % GENERATIONS;
          n.kind[tag] := s.ingress.op;
          n.expect_error[tag] := false;

          -- a snoop writes a flit 0 of zeros
          write_valid := true;
          write_bank := slot_bank();
          write_word := line / 2;
          write_data := ZERO_DATA;
          write_header_valid := true;
          write_header := header_token(tag, n.generation[tag]);
          n.seq := (s.seq + 1) % SEQ_SIZE;
          if s.ingress.op = WRITE then
            write_data := data_token(tag, n.generation[tag], 0);
            n.ingress_state := FLIT1;
            n.fill_line := line;
            n.fill_tag := tag;
          end;
        end;
      end;

    case FLIT1:
      waiting := wanted;
      if !wanted then
        consumed := true;
        line := s.fill_line;
        tag := s.fill_tag;
        write_valid := true;
        write_bank := slot_bank();
        write_word := line / 2;
        write_data := data_token(tag, s.generation[tag], 1);
        if s.ingress.last then
          n.ingress_state := HEAD;
          undefine n.fill_line;
          undefine n.fill_tag;
        else
          n.tag_table[tag].cpl_error := true;
          n.expect_error[tag] := true;
          n.ingress_state := DROP_EXTRA;
          undefine n.fill_line;
          undefine n.fill_tag;
        end;
      end;

    case DROP_EXTRA:
      consumed := true;
      if s.ingress.last then
        n.ingress_state := HEAD;
      end;
    end;
  end;

  -- New burst once the bridge is quiescent. Parity and tag are reset because
  -- both are symmetric in the model. The sequence counter and the base are
  -- shifted together to put the counter at 0, which changes no grant because
  -- the age rule orders heads by their distance from the base.
  restart := s.messages_left = 0 & quiescent();
  if restart then
    n.messages_left := MESSAGES;
    n.parity := 0;
    n.source_tag := 0;
  end;

  -- skid and ingress registers
  if consumed then
    n.ingress := s.skid;
    clear_beat(n.skid);
  end;
  if beat.valid then
    assert !s.skid.valid "beat offered while ing_ready is low";
    if !n.ingress.valid then
      n.ingress := beat;
    else
      n.skid := beat;
    end;
    switch s.source
    case SOURCE_HEAD:
      n.messages_left := s.messages_left - 1;
      if !DIRECTED_WRAP then
        n.source_tag := (s.source_tag + 1) % TAGS;
      end;
      if beat.op = WRITE then
        n.source := SOURCE_FLIT1;
      end;
    case SOURCE_FLIT1:
      if beat.last then
        n.source := SOURCE_HEAD;
      else
        n.source := SOURCE_EXTRA;
      end;
    case SOURCE_EXTRA:
      n.source := SOURCE_HEAD;
    end;
  end;

  -- grants
  if GRANT_BY_SEQ_DIFFERENCE then
    for p: port_t do
      if want[p] then
        grant[p] := true;
        for q: port_t do
          if q != p & want[q] & bank[q] = bank[p] then
            if seq_older(s.queue[q].entry[0].seq, s.queue[p].entry[0].seq) then
              grant[p] := false;
            end;
          end;
        end;
      end;
    end;
  else
    -- oldest first per bank, the same (line, flit) shares the grant
    for p: port_t do
      if want[p] then
        grant[p] := true;
        for q: port_t do
          if want[q] & bank[q] = bank[p] & s.queue[q].entry[0].line != s.queue[p].entry[0].line &
             ahead(p, s.queue[p].entry[0].seq, q, s.queue[q].entry[0].seq, s.base) then
            grant[p] := false;
          end;
        end;
      end;
    end;
  end;

  -- age base
  for p: port_t do
    if s.queue[p].count > 0 then
      first := true;
      for q: port_t do
        if s.queue[q].count > 0 & ahead(p, s.queue[p].entry[0].seq, q, s.queue[q].entry[0].seq, s.base) then
          first := false;
        end;
      end;
      if first then
        n.base := s.queue[p].entry[0].seq;
      end;
    end;
  end;

  for b: bank_t do
    read_valid[b] := false;
    undefine read_line[b];
  end;
  for p: port_t do
    if grant[p] then
      head := s.queue[p].entry[0];
      if read_valid[bank[p]] then
        assert read_line[bank[p]] = head.line "two lines granted on one bank";
      end;
      read_valid[bank[p]] := true;
      read_line[bank[p]] := head.line;
    end;
  end;
  assert !waiting | read_valid[slot_bank()] "write waits without a read on its bank";

  -- credits and queue pops
  for p: port_t do
    n.credit[p] := s.credit[p];
    if grant[p] then
      assert s.credit[p] > 0 "grant without a credit";
      n.credit[p] := n.credit[p] - 1;
    end;
    if s.credit_in[p] then
      n.credit[p] := n.credit[p] + 1;
    end;

    undefine stage;
    stage.valid := false;
    if grant[p] then
      head := s.queue[p].entry[0];
      stage.valid := true;
      stage.bank := bank[p];
      stage.line := head.line;
      stage.last := s.flit[p] = head.last_flit;
      if stage.last then
        queue_pop(n.queue[p]);
        n.flit[p] := 0;
      else
        n.flit[p] := 1;
      end;
    end;
    n.stage[p][3] := s.stage[p][2];
    n.stage[p][2] := s.stage[p][1];
    n.stage[p][1] := stage;
  end;

  -- queue pushes
  if consumed & s.ingress_state = HEAD & s.ingress.op != RESERVED then
    for p: port_t do
      if s.ingress.mask[p] then
        n.queue[p].entry[n.queue[p].count].line := line;
        n.queue[p].entry[n.queue[p].count].seq := s.seq;
        if s.ingress.op = WRITE then
          n.queue[p].entry[n.queue[p].count].last_flit := 1;
        else
          n.queue[p].entry[n.queue[p].count].last_flit := 0;
        end;
        n.queue[p].count := n.queue[p].count + 1;
        n.order[p].tag[n.order[p].count] := tag;
        n.order[p].count := n.order[p].count + 1;
      end;
    end;
  end;

  -- bank and descriptor command registers
  for b: bank_t do
    undefine n.bank_command[b];
    n.bank_command[b].read := read_valid[b];
    n.bank_command[b].write := false;
    if read_valid[b] then
      n.bank_command[b].word := read_line[b] / 2;
    end;
  end;
  for k: parity_t do
    undefine n.descriptor_command[k];
    n.descriptor_command[k].read := read_valid[k * 2];
    n.descriptor_command[k].write := false;
    if read_valid[k * 2] then
      n.descriptor_command[k].word := read_line[k * 2] / 2;
    end;
  end;
  if write_valid then
    n.bank_command[write_bank].write := true;
    n.bank_command[write_bank].word := write_word;
    n.bank_command[write_bank].data := write_data;
  end;
  if write_header_valid then
    n.descriptor_command[write_bank / 2].write := true;
    n.descriptor_command[write_bank / 2].word := write_word;
    n.descriptor_command[write_bank / 2].header := write_header;
  end;

  -- sram edges and read registers
  for b: bank_t do
    undefine n.bank_out[b];
    n.bank_out[b].valid := false;
    if s.bank_command[b].write then
      n.bank_memory[b][s.bank_command[b].word] := s.bank_command[b].data;
    elsif s.bank_command[b].read then
      n.bank_out[b].valid := true;
      n.bank_out[b].data := s.bank_memory[b][s.bank_command[b].word];
    end;
    n.bank_read[b] := s.bank_out[b];
  end;
  for k: parity_t do
    undefine n.descriptor_out[k];
    n.descriptor_out[k].valid := false;
    if s.descriptor_command[k].write then
      n.descriptor_memory[k][s.descriptor_command[k].word] := s.descriptor_command[k].header;
    elsif s.descriptor_command[k].read then
      n.descriptor_out[k].valid := true;
      n.descriptor_out[k].header := s.descriptor_memory[k][s.descriptor_command[k].word];
    end;
    n.descriptor_read[k] := s.descriptor_out[k];
  end;

  -- crossbar into the egress registers
  for p: port_t do
    undefine out;
    out.valid := false;
    if s.egress[p].valid & s.egress[p].last then
      undefine n.egress_header[p];
    end;
    stage := s.stage[p][3];
    if stage.valid then
      assert s.bank_read[stage.bank].valid "egress load from an idle bank read register";
      out.valid := true;
      out.last := stage.last;
      out.line := stage.line;
      out.data := s.bank_read[stage.bank].data;
      if stage.bank % 2 = 0 then
        assert s.descriptor_read[stage.bank / 2].valid "egress load from an idle descriptor read register";
        n.egress_header[p] := s.descriptor_read[stage.bank / 2].header;
      end;
      out.header := n.egress_header[p];
    end;
    n.egress[p] := out;
  end;

  -- egress beats, counts and sent bits
  for l: line_t do
    decremented[l] := false;
  end;
  for p: port_t do
    out := s.egress[p];
    if out.valid then
      assert s.order[p].count > 0 "beat with no message outstanding on the port";
      expected := s.order[p].tag[0];
      assert out.header = header_token(expected, s.generation[expected]) "header of another message or out of order";
      if s.kind[expected] = WRITE then
        assert out.data = data_token(expected, s.generation[expected], s.next_flit[p]) "data of another message or flit";
        assert out.last = (s.next_flit[p] = 1) "egN_last on the wrong beat of a write";
      else
        assert out.data = ZERO_DATA "snoop beat with data other than zero";
        assert out.last & s.next_flit[p] = 0 "snoop copy of more than one beat";
      end;
      assert s.adapter_fill[p] < ADAPTER_DEPTH "beat sent without a credit";
      n.adapter_fill[p] := n.adapter_fill[p] + 1;

      if out.last then
        order_pop(n.order[p]);
        n.next_flit[p] := 0;
        n.delivered[p][expected] := true;
        n.tag_table[expected].sent[p] := true;
        assert n.count[out.line] > 0 "count decremented below zero";
        n.count[out.line] := n.count[out.line] - 1;
        decremented[out.line] := true;
      else
        n.next_flit[p] := 1;
      end;
    end;
  end;

  -- line release, free in the next cycle
  for l: line_t do
    if decremented[l] & n.count[l] = 0 then
      n.free[l] := true;
      n.bank_memory[bank_of(l, 0)][l / 2] := 0;
      n.bank_memory[bank_of(l, 1)][l / 2] := 0;
      n.descriptor_memory[l % 2][l / 2] := 0;
    end;
  end;

  -- allocator prefetch
  for k: parity_t do
    if !s.prefetch[k].valid then
      found := false;
      for l: line_t do
        if !found & l % 2 = k & s.free[l] then
          found := true;
          n.prefetch[k].valid := true;
          n.prefetch[k].line := l;
          n.free[l] := false;
        end;
      end;
    end;
  end;

  -- acknowledgments
  for p: port_t do
    if s.ack_in[p].valid then
      tag := s.ack_in[p].tag;
      assert s.tag_table[tag].busy & s.tag_table[tag].pending[p] & s.tag_table[tag].sent[p] "acknowledgment of a delivered copy not taken";
      n.tag_table[tag].pending[p] := false;
    end;
    undefine n.ack_in[p];
    n.ack_in[p].valid := false;
  end;
  if ack.valid then
    n.delivered[ack_port][ack.tag] := false;
    n.ack_in[ack_port] := ack;
  end;

  -- adapter credits
  for p: port_t do
    n.credit_in[p] := false;
    if (p = 0 & credit_code % 2 = 1) | (p = 1 & credit_code / 2 = 1) then
      n.adapter_fill[p] := n.adapter_fill[p] - 1;
      n.credit_in[p] := true;
    end;
  end;

  -- completion channel
  if s.completion.valid & cpl_ready then
    tag := s.completion.tag;
    assert s.live[tag] "completion of a tag that was not issued";
    assert s.completion.cpl_error = s.expect_error[tag] "cpl_error differs from the message";
    n.live[tag] := false;
    n.kind[tag] := WRITE;
    n.expect_error[tag] := false;
    n.tag_table[tag].busy := false;
    n.tag_table[tag].cpl_error := false;
    for p: port_t do
      n.tag_table[tag].sent[p] := false;
    end;
    undefine n.completion;
    n.completion.valid := false;
  end;
  if !s.completion.valid then
    found := false;
    for t: tag_t do
      if !found & s.tag_table[t].busy & forall p: port_t do !s.tag_table[t].pending[p] end then
        found := true;
        n.completion.valid := true;
        n.completion.tag := t;
        n.completion.cpl_error := s.tag_table[t].cpl_error;
      end;
    end;
  end;

  if restart then
    n.base := (n.base - n.seq + SEQ_SIZE) % SEQ_SIZE;
    n.seq := 0;
  end;

  s := n;
end;

procedure start(base: seq_t);
begin
  undefine s;
  s.source := SOURCE_HEAD;
  clear_beat(s.skid);
  clear_beat(s.ingress);
  s.ingress_state := HEAD;
  s.parity := 0;
  s.source_tag := 0;
  s.messages_left := MESSAGES;
  s.seq := 0;
  s.base := base;
  for l: line_t do
    s.free[l] := true;
    s.count[l] := 0;
  end;
  for k: parity_t do
    s.prefetch[k].valid := false;
    s.descriptor_command[k].read := false;
    s.descriptor_command[k].write := false;
    s.descriptor_out[k].valid := false;
    s.descriptor_read[k].valid := false;
    for w: word_t do
      s.descriptor_memory[k][w] := 0;
    end;
  end;
  for b: bank_t do
    s.bank_command[b].read := false;
    s.bank_command[b].write := false;
    s.bank_out[b].valid := false;
    s.bank_read[b].valid := false;
    for w: word_t do
      s.bank_memory[b][w] := 0;
    end;
  end;
  for p: port_t do
    s.queue[p].count := 0;
    s.flit[p] := 0;
    s.credit[p] := ADAPTER_DEPTH;
    for i: 1..3 do
      s.stage[p][i].valid := false;
    end;
    s.egress[p].valid := false;
    s.credit_in[p] := false;
    s.ack_in[p].valid := false;
    s.adapter_fill[p] := 0;
    for t: tag_t do
      s.delivered[p][t] := false;
    end;
    s.order[p].count := 0;
    s.next_flit[p] := 0;
  end;
  for t: tag_t do
    s.tag_table[t].busy := false;
    for p: port_t do
      s.tag_table[t].pending[p] := false;
      s.tag_table[t].sent[p] := false;
    end;
    s.tag_table[t].cpl_error := false;
    s.generation[t] := 0;
    s.live[t] := false;
    s.kind[t] := WRITE;
    s.expect_error[t] := false;
  end;
  s.completion.valid := false;

  if DIRECTED_WRAP then
    s.messages_left := WRAP_MESSAGES;
    s.credit[0] := 0;
    s.adapter_fill[0] := ADAPTER_DEPTH;
    s.credit[1] := 1;
    s.adapter_fill[1] := ADAPTER_DEPTH - 1;
  end;
end;

ruleset base: 0..(DIRECTED_WRAP ? SEQ_SIZE-1 : 0) do
  startstate
    start(base);
  end;
end;

-- one rule per combination of port inputs in a cycle
function beat_of(choice: 0..14): beat_t;
var
  beat: beat_t;
  code: 0..11;
begin
  undefine beat;
  beat.valid := choice != 0;
  if choice = 0 then
    return beat;
  end;
  switch s.source
  case SOURCE_HEAD:
    if choice <= 12 then
      code := choice - 1;
      if code < 6 then
        beat.op := WRITE;
        beat.last := false;
      else
        beat.op := SNOOP;
        beat.last := true;
      end;
      beat.tag := DIRECTED_WRAP ? code % 2 : s.source_tag;
      for p: port_t do
        beat.mask[p] := mask_bit((code / 2) % 3 + 1, p);
      end;
    else
      beat.op := RESERVED;
      beat.last := true;
      beat.tag := s.source_tag;
      for p: port_t do
        beat.mask[p] := p = 0;
      end;
    end;
  case SOURCE_FLIT1:
    beat.last := choice = 1;
  case SOURCE_EXTRA:
    beat.last := true;
  end;
  return beat;
end;

function beat_allowed(choice: 0..14): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if s.skid.valid then
    return false;
  end;
  switch s.source
  case SOURCE_HEAD:
    if DIRECTED_WRAP then
      return s.messages_left > 0 & ((choice >= 7 & choice <= 10) | (WRAP_WRITES & choice <= 4));
    end;
    return s.messages_left > 0 & ((choice <= 12 & choice % 2 = 1) | (MALFORMED & choice = 13));
  case SOURCE_FLIT1:
    return choice = 1 | (MALFORMED & choice = 2);
  case SOURCE_EXTRA:
    return choice = 1;
  end;
  return false;
end;

-- the directed start is taken again once its messages have completed
rule "restart"
  DIRECTED_WRAP & s.messages_left = 0 & quiescent()
==>
begin
  start((s.base - s.seq + SEQ_SIZE) % SEQ_SIZE);
end;

ruleset beat_choice: 0..14; credit_code: 0..3; ack_choice: 0..PORTS*TAGS do
  rule "core_clk"
    !(DIRECTED_WRAP & s.messages_left = 0 & quiescent()) &
    beat_allowed(beat_choice) &
    (credit_code % 2 = 1 -> s.adapter_fill[0] > 0) &
    (credit_code / 2 = 1 -> s.adapter_fill[1] > 0) &
    (ack_choice > 0 -> s.delivered[(ack_choice - 1) / TAGS][(ack_choice - 1) % TAGS])
  ==>
  var
    ack: ack_t;
  begin
    undefine ack;
    ack.valid := ack_choice > 0;
    if ack.valid then
      ack.tag := (ack_choice - 1) % TAGS;
    end;
    clock(beat_of(beat_choice), credit_code, ack, (ack_choice + PORTS * TAGS - 1) / TAGS % PORTS, true);
  end;
end;

-- ownership
invariant "queued line is owned"
  forall p: port_t do
    forall i: 0..QUEUE_DEPTH-1 do
      i < s.queue[p].count -> (s.count[s.queue[p].entry[i].line] > 0 & !s.free[s.queue[p].entry[i].line])
    end
  end;

invariant "line in flight is owned"
  forall p: port_t do
    forall i: 1..3 do
      s.stage[p][i].valid -> s.count[s.stage[p][i].line] > 0
    end
  end;

invariant "owned line is neither free nor prefetched"
  forall l: line_t do
    s.count[l] > 0 -> (!s.free[l] & forall k: parity_t do !(s.prefetch[k].valid & s.prefetch[k].line = l) end)
  end;

-- a write overrules a read in the rtl, so the two must never meet
invariant "no read and write in one bank command register"
  forall b: bank_t do !(s.bank_command[b].read & s.bank_command[b].write) end;

invariant "no read and write in one descriptor command register"
  forall k: parity_t do !(s.descriptor_command[k].read & s.descriptor_command[k].write) end;

-- credits are conserved
invariant "credits conserved"
  forall p: port_t do
    s.credit[p] + s.adapter_fill[p] + (s.credit_in[p] ? 1 : 0) + (s.egress[p].valid ? 1 : 0) +
    (s.stage[p][1].valid ? 1 : 0) + (s.stage[p][2].valid ? 1 : 0) + (s.stage[p][3].valid ? 1 : 0) = ADAPTER_DEPTH
  end;

-- Reach of the age rule and of the write's wait. Rumur fails on a cover that
-- is not hit, so each is vacuous outside the start that reaches it.
cover "two lines on one bank with equal sequence numbers, both with credit"
  !DIRECTED_WRAP | WRAP_WRITES |
  forall p: port_t do s.queue[p].count > 0 & s.credit[p] > 0 end &
  s.queue[0].entry[0].line != s.queue[1].entry[0].line &
  bank_of(s.queue[0].entry[0].line, s.flit[0]) = bank_of(s.queue[1].entry[0].line, s.flit[1]) &
  s.queue[0].entry[0].seq = s.queue[1].entry[0].seq;

cover "two lines on one bank half the sequence space apart, both with credit"
  !DIRECTED_WRAP | WRAP_WRITES |
  forall p: port_t do s.queue[p].count > 0 & s.credit[p] > 0 end &
  s.queue[0].entry[0].line != s.queue[1].entry[0].line &
  bank_of(s.queue[0].entry[0].line, s.flit[0]) = bank_of(s.queue[1].entry[0].line, s.flit[1]) &
  (s.queue[0].entry[0].seq - s.queue[1].entry[0].seq + SEQ_SIZE) % SEQ_SIZE = SEQ_SIZE / 2;

cover "heads on both sides of the base"
  !DIRECTED_WRAP | WRAP_WRITES |
  forall p: port_t do s.queue[p].count > 0 end &
  (s.queue[0].entry[0].seq < s.base) != (s.queue[1].entry[0].seq < s.base);

cover "header waits for a read on its bank"
  !DIRECTED_WRAP |
  s.ingress.valid & s.ingress_state = HEAD & s.ingress.op != RESERVED & !header_hold() & slot_wanted();

cover "flit 1 waits for a read on its bank"
  !(DIRECTED_WRAP & WRAP_WRITES) |
  s.ingress.valid & s.ingress_state = FLIT1 & slot_wanted();
