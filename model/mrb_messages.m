const
  PORTS: 2;
  LINES: 3;
  TAGS: 2;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  ADAPTER_DEPTH: 1;
  RESETS: 1;
  SPURIOUS_ACKS: 1;
  MESSAGES: 3;

  -- Setting STALE_ACK_ANY_TIME true lets an acknowledgment from before a core
  -- reset arrive after the reused tag's copy has left, which the adapters'
  -- reset rule excludes.
  STALE_ACK_ANY_TIME: false;

type
  port_t: 0..PORTS-1;
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  flit_t: 0..1;
  generation_t: 0..1;
  mask_code_t: 1..3;
  count_t: 0..PORTS;
  credit_t: 0..ADAPTER_DEPTH;

  op_t: enum { WRITE, SNOOP, RESERVED };
  beat_kind_t: enum { HEADER, DATA };
  ingress_state_t: enum { HEAD, FLIT1, DROP_BAD, DROP_EXTRA };
  source_state_t: enum { SOURCE_HEAD, SOURCE_FLIT1, SOURCE_EXTRA };

  mask_t: array[port_t] of boolean;

  token_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
    flit: flit_t;
  end;

  beat_t: record
    kind: beat_kind_t;
    op: op_t;
    mask: mask_t;
    tag: tag_t;
    last: boolean;
  end;

  ingress_channel_t: record
    count: 0..CHANNEL_DEPTH;
    beat: array[0..CHANNEL_DEPTH-1] of beat_t;
  end;

  entry_t: record
    line: line_t;
    last_flit: flit_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of entry_t;
  end;

  egress_beat_t: record
    last: boolean;
    data: token_t;
    tag: tag_t;
  end;

  egress_channel_t: record
    count: 0..CHANNEL_DEPTH;
    beat: array[0..CHANNEL_DEPTH-1] of egress_beat_t;
  end;

  tag_entry_t: record
    busy: boolean;
    pending: mask_t;
    sent: mask_t;
    cpl_error: boolean;
    presented: boolean;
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

  stale_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- network-on-chip side
  source: source_state_t;
  source_tag: tag_t;
  ingress_channel: ingress_channel_t;
  completion: completion_t;

  -- bridge
  ingress_state: ingress_state_t;
  fill_line: line_t;
  fill_tag: tag_t;
  free: array[line_t] of boolean;
  count: array[line_t] of count_t;
  memory: array[line_t] of array[flit_t] of token_t;
  queue: array[port_t] of queue_t;
  flit: array[port_t] of flit_t;
  credit: array[port_t] of credit_t;
  depth_loaded: array[port_t] of boolean;
  tag_table: array[tag_t] of tag_entry_t;

  -- adapters
  egress_channel: array[port_t] of egress_channel_t;
  adapter_fill: array[port_t] of credit_t;
  delivered: array[port_t] of array[tag_t] of boolean;
  acked: array[port_t] of array[tag_t] of boolean;
  stale: array[port_t] of stale_t;
  sent_since_reset: array[port_t] of boolean;

  -- reference values
  generation: array[tag_t] of generation_t;
  live: array[tag_t] of boolean;
  kind: array[tag_t] of op_t;
  expect_error: array[tag_t] of boolean;
  in_mask: array[tag_t] of mask_t;
  sent_headers: array[tag_t] of 0..2;
  order: array[port_t] of order_t;
  next_flit: array[port_t] of flit_t;
  resets_left: 0..RESETS;
  spurious_left: 0..SPURIOUS_ACKS;
  messages_left: 0..MESSAGES;
  next_tag: tag_t;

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

procedure clear_token(var token: token_t);
begin
  undefine token;
  token.valid := false;
end;

procedure ingress_pop();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < ingress_channel.count then
      ingress_channel.beat[i] := ingress_channel.beat[i + 1];
    else
      undefine ingress_channel.beat[i];
    end;
  end;
  undefine ingress_channel.beat[CHANNEL_DEPTH - 1];
  ingress_channel.count := ingress_channel.count - 1;
end;

procedure source_send(beat: beat_t);
begin
  ingress_channel.beat[ingress_channel.count] := beat;
  ingress_channel.count := ingress_channel.count + 1;
end;

procedure bridge_reset();
begin
  undefine fill_line;
  undefine fill_tag;
  ingress_state := HEAD;
  for l: line_t do
    free[l] := true;
    count[l] := 0;
    clear_token(memory[l][0]);
    clear_token(memory[l][1]);
  end;
  for p: port_t do
    undefine queue[p];
    queue[p].count := 0;
    flit[p] := 0;
    credit[p] := 0;
    depth_loaded[p] := false;
    undefine egress_channel[p];
    egress_channel[p].count := 0;
    adapter_fill[p] := 0;
    for t: tag_t do
      delivered[p][t] := false;
      acked[p][t] := false;
    end;
    undefine stale[p];
    stale[p].valid := false;
    sent_since_reset[p] := false;
    undefine order[p];
    order[p].count := 0;
    next_flit[p] := 0;
  end;
  for t: tag_t do
    tag_table[t].busy := false;
    tag_table[t].cpl_error := false;
    tag_table[t].presented := false;
    for p: port_t do
      tag_table[t].pending[p] := false;
      tag_table[t].sent[p] := false;
    end;
    live[t] := false;
    kind[t] := WRITE;
    expect_error[t] := false;
    for p: port_t do
      in_mask[t][p] := false;
    end;
    sent_headers[t] := 0;
  end;
  source := SOURCE_HEAD;
  undefine source_tag;
  undefine ingress_channel;
  ingress_channel.count := 0;
  undefine completion;
  completion.valid := false;
end;

procedure take_ack(p: port_t; tag: tag_t; genuine: boolean);
begin
  if tag_table[tag].busy & tag_table[tag].pending[p] & tag_table[tag].sent[p] then
    assert genuine "acknowledgment taken for a copy that was not delivered";
    tag_table[tag].pending[p] := false;
  else
    assert !genuine "acknowledgment of a delivered copy counted as spurious";
  end;
end;

startstate
begin
  bridge_reset();
  for t: tag_t do
    generation[t] := 0;
  end;
  resets_left := RESETS;
  spurious_left := SPURIOUS_ACKS;
  messages_left := MESSAGES;
  next_tag := 0;
end;

-- network-on-chip source
-- tags are used in turn, which is enough to reach the tag hold
ruleset op: op_t; mask_code: mask_code_t; tag: tag_t; last: boolean do
  rule "source sends a header"
    source = SOURCE_HEAD & ingress_channel.count < CHANNEL_DEPTH & messages_left > 0 & tag = next_tag &
    (op = RESERVED -> mask_code = 1)
  ==>
  var
    beat: beat_t;
  begin
    beat.kind := HEADER;
    beat.op := op;
    beat.tag := tag;
    beat.last := last;
    for p: port_t do
      beat.mask[p] := mask_bit(mask_code, p);
    end;
    source_send(beat);
    messages_left := messages_left - 1;
    next_tag := (next_tag + 1) % TAGS;
    sent_headers[tag] := sent_headers[tag] + 1;
    if !last then
      if op = WRITE then
        source := SOURCE_FLIT1;
      else
        source := SOURCE_EXTRA;
      end;
      source_tag := tag;
    end;
  end;
end;

ruleset last: boolean do
  rule "source sends flit 1"
    source = SOURCE_FLIT1 & ingress_channel.count < CHANNEL_DEPTH
  ==>
  var
    beat: beat_t;
  begin
    undefine beat;
    beat.kind := DATA;
    beat.last := last;
    source_send(beat);
    if last then
      source := SOURCE_HEAD;
      undefine source_tag;
    else
      source := SOURCE_EXTRA;
    end;
  end;
end;

rule "source starts a new burst"
  messages_left = 0 & ingress_channel.count = 0 & source = SOURCE_HEAD & !completion.valid &
  forall t: tag_t do !live[t] end &
  forall p: port_t do depth_loaded[p] & credit[p] = ADAPTER_DEPTH end
==>
begin
  messages_left := MESSAGES;
  next_tag := 0;
  for t: tag_t do
    generation[t] := 0;
  end;
end;

rule "source sends an extra beat"
  source = SOURCE_EXTRA & ingress_channel.count < CHANNEL_DEPTH
==>
var
  beat: beat_t;
begin
  undefine beat;
  beat.kind := DATA;
  beat.last := true;
  source_send(beat);
  source := SOURCE_HEAD;
  undefine source_tag;
end;

rule "source accepts a completion"
  completion.valid
==>
var
  tag: tag_t;
begin
  tag := completion.tag;
  assert live[tag] & sent_headers[tag] > 0 "completion with no message outstanding";
  assert completion.cpl_error = expect_error[tag] "cpl_error differs from the message";
  for p: port_t do
    assert !tag_table[tag].pending[p] "completion before every acknowledgment";
  end;
  sent_headers[tag] := sent_headers[tag] - 1;
  live[tag] := false;
  kind[tag] := WRITE;
  expect_error[tag] := false;
  for p: port_t do
    in_mask[tag][p] := false;
    acked[p][tag] := false;
  end;
  tag_table[tag].busy := false;
  tag_table[tag].presented := false;
  tag_table[tag].cpl_error := false;
  for p: port_t do
    tag_table[tag].sent[p] := false;
  end;
  undefine completion;
  completion.valid := false;
end;

-- ingress: every beat at the channel head is handled in every state or fails
rule "ingress receives a beat"
  ingress_channel.count > 0 &
  !(ingress_state = HEAD & ingress_channel.beat[0].kind = HEADER & tag_table[ingress_channel.beat[0].tag].busy)
==>
var
  beat: beat_t;
  malformed: boolean;
  empty: boolean;
  held: boolean;
  line: line_t;
  found: boolean;
begin
  beat := ingress_channel.beat[0];
  switch ingress_state
  case HEAD:
    assert beat.kind = HEADER "data beat where a header was expected";
    empty := forall p: port_t do !beat.mask[p] end;
    malformed := beat.op = RESERVED | empty | (beat.op = SNOOP & !beat.last) | (beat.op = WRITE & beat.last);
    if malformed then
      ingress_pop();
      assert !live[beat.tag] "malformed message issued on a live tag";
      tag_table[beat.tag].busy := true;
      tag_table[beat.tag].cpl_error := true;
      live[beat.tag] := true;
      kind[beat.tag] := RESERVED;
      expect_error[beat.tag] := true;
      for q: port_t do
        in_mask[beat.tag][q] := false;
      end;
      if !beat.last then
        ingress_state := DROP_BAD;
      end;
    else
      held := false;
      for p: port_t do
        if beat.mask[p] & queue[p].count = QUEUE_DEPTH then
          held := true;
        end;
      end;
      -- a line is taken only here, at a valid commit
      found := false;
      for l: line_t do
        if !found & free[l] then
          found := true;
          line := l;
        end;
      end;
      if !held & found then
        ingress_pop();
        assert count[line] = 0 "line allocated while a port still has to send it";
        assert !live[beat.tag] "message issued on a live tag";
        free[line] := false;
        generation[beat.tag] := 1 - generation[beat.tag];
        live[beat.tag] := true;
        kind[beat.tag] := beat.op;
        expect_error[beat.tag] := false;
        in_mask[beat.tag] := beat.mask;
        for q: port_t do
          acked[q][beat.tag] := false;
        end;
        memory[line][0].valid := true;
        memory[line][0].tag := beat.tag;
        memory[line][0].generation := generation[beat.tag];
        memory[line][0].flit := 0;
        tag_table[beat.tag].busy := true;
        tag_table[beat.tag].pending := beat.mask;
        tag_table[beat.tag].cpl_error := false;
        for p: port_t do
          tag_table[beat.tag].sent[p] := false;
          if beat.mask[p] then
            count[line] := count[line] + 1;
            queue[p].entry[queue[p].count].line := line;
            if beat.op = WRITE then
              queue[p].entry[queue[p].count].last_flit := 1;
            else
              queue[p].entry[queue[p].count].last_flit := 0;
            end;
            queue[p].count := queue[p].count + 1;
            order[p].tag[order[p].count] := beat.tag;
            order[p].count := order[p].count + 1;
          end;
        end;
        if beat.op = WRITE then
          ingress_state := FLIT1;
          fill_line := line;
          fill_tag := beat.tag;
        end;
      end;
    end;

  case FLIT1:
    assert beat.kind = DATA "header where flit 1 was expected";
    ingress_pop();
    memory[fill_line][1].valid := true;
    memory[fill_line][1].tag := fill_tag;
    memory[fill_line][1].generation := generation[fill_tag];
    memory[fill_line][1].flit := 1;
    if beat.last then
      ingress_state := HEAD;
    else
      tag_table[fill_tag].cpl_error := true;
      expect_error[fill_tag] := true;
      ingress_state := DROP_EXTRA;
    end;
    undefine fill_line;
    undefine fill_tag;

  case DROP_BAD:
    assert beat.kind = DATA "header inside a malformed message";
    ingress_pop();
    if beat.last then
      ingress_state := HEAD;
    end;

  case DROP_EXTRA:
    assert beat.kind = DATA "header inside the extra beats of a write";
    ingress_pop();
    if beat.last then
      ingress_state := HEAD;
    end;
  end;
end;

-- egress ports
ruleset p: port_t do
  rule "port sends a beat"
    queue[p].count > 0 & credit[p] > 0 & egress_channel[p].count < CHANNEL_DEPTH &
    !(flit[p] = 1 & ingress_state = FLIT1 & queue[p].entry[0].line = fill_line)
  ==>
  var
    head: entry_t;
    beat: egress_beat_t;
  begin
    head := queue[p].entry[0];
    assert count[head.line] > 0 & !free[head.line] "port reads a line it does not own";
    beat.data := memory[head.line][flit[p]];
    beat.last := flit[p] = head.last_flit;
    beat.tag := memory[head.line][0].tag;
    credit[p] := credit[p] - 1;
    egress_channel[p].beat[egress_channel[p].count] := beat;
    egress_channel[p].count := egress_channel[p].count + 1;
    if beat.last then
      for i: 0..QUEUE_DEPTH-2 do
        queue[p].entry[i] := queue[p].entry[i + 1];
      end;
      undefine queue[p].entry[QUEUE_DEPTH - 1];
      queue[p].count := queue[p].count - 1;
      flit[p] := 0;
      tag_table[beat.tag].sent[p] := true;
      sent_since_reset[p] := true;
      count[head.line] := count[head.line] - 1;
      if count[head.line] = 0 then
        free[head.line] := true;
        clear_token(memory[head.line][0]);
        clear_token(memory[head.line][1]);
      end;
    else
      flit[p] := 1;
    end;
  end;

  rule "first write of the depth register"
    !depth_loaded[p]
  ==>
  begin
    depth_loaded[p] := true;
    credit[p] := ADAPTER_DEPTH;
  end;

  rule "adapter receives a beat"
    egress_channel[p].count > 0
  ==>
  var
    beat: egress_beat_t;
    tag: tag_t;
  begin
    beat := egress_channel[p].beat[0];
    for i: 0..CHANNEL_DEPTH-2 do
      egress_channel[p].beat[i] := egress_channel[p].beat[i + 1];
    end;
    undefine egress_channel[p].beat[CHANNEL_DEPTH - 1];
    egress_channel[p].count := egress_channel[p].count - 1;

    assert order[p].count > 0 "copy with no message outstanding on the port";
    tag := order[p].tag[0];
    if kind[tag] = WRITE then
      assert beat.data.valid & beat.data.tag = tag & beat.data.generation = generation[tag] & beat.data.flit = next_flit[p] "data of another message or flit";
      assert beat.last = (next_flit[p] = 1) "egN_last on the wrong beat of a write";
    else
      assert beat.last & next_flit[p] = 0 "snoop copy of more than one beat";
    end;
    assert adapter_fill[p] < ADAPTER_DEPTH "beat sent without a credit";
    adapter_fill[p] := adapter_fill[p] + 1;
    if beat.last then
      for i: 0..TAGS-2 do
        if i + 1 < order[p].count then
          order[p].tag[i] := order[p].tag[i + 1];
        else
          undefine order[p].tag[i];
        end;
      end;
      undefine order[p].tag[TAGS - 1];
      order[p].count := order[p].count - 1;
      next_flit[p] := 0;
      delivered[p][tag] := true;
    else
      next_flit[p] := 1;
    end;
  end;

  rule "adapter returns a credit"
    adapter_fill[p] > 0
  ==>
  begin
    adapter_fill[p] := adapter_fill[p] - 1;
    credit[p] := credit[p] + 1;
  end;

  ruleset tag: tag_t do
    rule "adapter acknowledges a copy"
      delivered[p][tag]
    ==>
    begin
      delivered[p][tag] := false;
      acked[p][tag] := true;
      take_ack(p, tag, true);
    end;

    -- early, duplicate and unknown acknowledgments
    rule "spurious acknowledgment"
      spurious_left > 0 &
      (!live[tag] | !in_mask[tag][p] | !tag_table[tag].sent[p] | acked[p][tag])
    ==>
    begin
      spurious_left := spurious_left - 1;
      take_ack(p, tag, false);
    end;

    rule "acknowledgment from before the core reset"
      stale[p].valid & stale[p].tag = tag & (STALE_ACK_ANY_TIME | !sent_since_reset[p])
    ==>
    begin
      undefine stale[p];
      stale[p].valid := false;
      take_ack(p, tag, false);
    end;
  end;
end;

-- completions
ruleset tag: tag_t do
  rule "completion offered"
    !completion.valid & tag_table[tag].busy & !tag_table[tag].presented &
    forall p: port_t do !tag_table[tag].pending[p] end
  ==>
  begin
    completion.valid := true;
    completion.tag := tag;
    completion.cpl_error := tag_table[tag].cpl_error;
    tag_table[tag].presented := true;
  end;
end;

-- core reset with the network-on-chip port and the adapters
ruleset stale_port: port_t; stale_tag: tag_t; keep_stale: boolean do
  rule "core reset"
    resets_left > 0 & (!keep_stale -> stale_port = 0 & stale_tag = 0)
  ==>
  begin
    resets_left := resets_left - 1;
    bridge_reset();
    if keep_stale then
      stale[stale_port].valid := true;
      stale[stale_port].tag := stale_tag;
    end;
  end;
end;

-- ownership
invariant "queued line is owned"
  forall p: port_t do
    forall i: 0..QUEUE_DEPTH-1 do
      i < queue[p].count -> (count[queue[p].entry[i].line] > 0 & !free[queue[p].entry[i].line])
    end
  end;

invariant "owned line is not free"
  forall l: line_t do
    count[l] > 0 -> !free[l]
  end;

invariant "credits conserved"
  forall p: port_t do
    depth_loaded[p] -> credit[p] + egress_channel[p].count + adapter_fill[p] = ADAPTER_DEPTH
  end;

invariant "one outstanding message per tag"
  forall t: tag_t do
    tag_table[t].busy = live[t]
  end;
