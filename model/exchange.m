-- Exchange and sequence rules, one frame at a time

const
  -- exchange 0 is a write from port A to port B (command, transfer ready, two data
  -- frames, response); exchange 1 is a read from port B to port A with one data
  -- frame and the same OX_ID
  EXCHANGES: 2;
  FRAMES: 5;
  SEQUENCES: 4;
  PAYLOAD: 1;
  OFFSET_MAX: 2;
  COUNT_MAX: 3;

  -- capture path between the ports and the block
  CHANNEL: 2;
  LOSSES: 1;
  REPEATS: 1;

  -- sequence tracker, scaled: 3-bit SEQ_CNT, window of 2 below expected
  ENTRIES: 2;
  SEQ_MOD: 8;
  HALF: 4;
  WINDOW: 2;

  -- 0 runs both exchanges once; 1 runs exchange 0 twice with one OX_ID, and not exchange 1
  SCENARIO: 0;

  -- rule changes, 1 as adopted and 0 as first specified:
  -- the tracker key holds the Exchange Context bit
  KEY_DIRECTION: 1;
  -- a first frame (SOFi) restarts an entry whose first frame has been seen
  FIRST_FRAME_RESTART: 1;
  -- an OPEN context idle for the limit can be taken, modelled as a close
  IDLE_CLOSE: 1;

  -- 0 is the design; any other value breaks one rule
  BREAK: 0;

  PORT_A: 1;
  PORT_B: 2;
  OX_ID: 1;

type
  exchange_t: 0..EXCHANGES-1;
  instance_t: 0..1;
  index_t: 0..FRAMES-1;
  sequence_t: 0..SEQUENCES-1;
  seqid_t: 0..1;
  seqcnt_t: 0..SEQ_MOD-1;
  slot_t: 0..WINDOW-1;
  port_t: PORT_A..PORT_B;
  row_t: 0..1;
  tag_t: 0..1;
  offset_t: 0..OFFSET_MAX;
  count_t: 0..COUNT_MAX;
  position_t: 0..CHANNEL-1;
  entry_t: 0..ENTRIES-1;

  life_t: enum {EMPTY, OPEN, CLOSED};
  iu_t: enum {COMMAND, TRANSFER_READY, DATA, RESPONSE};
  outcome_t: enum {NEW, HIT, COLLISION, NO_CONTEXT};
  sequence_flag_t: enum {IN_ORDER, OUT_OF_ORDER, RETRANSMITTED, UNTRACKED};

  frame_t: record
    full: boolean;
    exchange: exchange_t;
    instance: instance_t;
    index: index_t;
    seqid: seqid_t;
    seqcnt: seqcnt_t;
  end;

  -- what the block sees in the header
  header_t: record
    s_id: port_t;
    d_id: port_t;
    exchange_context: boolean;
    ox_id: 0..OX_ID;
    seqid: seqid_t;
    seqcnt: seqcnt_t;
    first: boolean;
    end_sequence: boolean;
    iu: iu_t;
    parameter: offset_t;
    payload: 0..PAYLOAD;
  end;

  context_t: record
    life: life_t;
    tag: tag_t;
    offset: offset_t;
    expected: seqcnt_t;
    seqid: seqid_t;
    count: count_t;
  end;

  tracker_key_t: record
    row: row_t;
    tag: tag_t;
    seqid: seqid_t;
    responder: boolean;
  end;

  tracker_entry_t: record
    used: boolean;
    ended: boolean;
    key: tracker_key_t;
    expected: seqcnt_t;
    seen: array[slot_t] of boolean;
    first_seen: boolean;
    -- the sequence that allocated or restarted it (checking only)
    owner_exchange: exchange_t;
    owner_instance: instance_t;
    owner_sequence: sequence_t;
    -- allocated by the first frame of its sequence to arrive
    history: boolean;
  end;

  port_state_t: record
    instance: instance_t;
    sent: 0..FRAMES;
    seqid: seqid_t;
    next_seqcnt: array[boolean] of seqcnt_t;
  end;

var
  -- ports
  port: array[exchange_t] of port_state_t;
  continuous: boolean;
  shared_row: boolean;

  -- capture path
  channel: array[position_t] of frame_t;
  losses: 0..LOSSES;
  repeats: 0..REPEATS;

  -- the block
  contexts: array[row_t] of context_t;
  tracker: array[entry_t] of tracker_entry_t;

  -- one-exchange-at-a-time reference and what really happened
  reference: array[exchange_t] of context_t;
  row_owner: array[row_t] of 0..EXCHANGES;
  delivered: array[exchange_t] of array[instance_t] of array[index_t] of boolean;
  clean: array[exchange_t] of array[instance_t] of boolean;
  sequence_seqid: array[exchange_t] of array[instance_t] of array[sequence_t] of seqid_t;
  interleaved: array[exchange_t] of array[instance_t] of array[sequence_t] of boolean;
  refused: array[exchange_t] of array[instance_t] of boolean;
  finished: boolean;


-- Exchange shapes

function frames_of(x: exchange_t): 3..5;
begin
  if x = 0 then
    return 5;
  end;
  return 3;
end;

function instances_of(x: exchange_t): 1..2;
begin
  if x = 0 & SCENARIO = 1 then
    return 2;
  end;
  return 1;
end;

function iu_of(x: exchange_t; i: index_t): iu_t;
begin
  if i = 0 then
    return COMMAND;
  end;
  if i = frames_of(x) - 1 then
    return RESPONSE;
  end;
  if x = 0 & i = 1 then
    return TRANSFER_READY;
  end;
  return DATA;
end;

-- the frame comes from the responder
function from_responder(x: exchange_t; i: index_t): boolean;
begin
  switch iu_of(x, i)
  case COMMAND:
    return false;
  case DATA:
    return x = 1;
  end;
  return true;
end;

function sequence_of(x: exchange_t; i: index_t): sequence_t;
begin
  if x = 0 & i >= 3 then
    return i - 1;
  end;
  return i;
end;

function first_of(x: exchange_t; i: index_t): boolean;
begin
  return i = 0 | sequence_of(x, i) != sequence_of(x, i - 1);
end;

function last_of(x: exchange_t; i: index_t): boolean;
begin
  return i = frames_of(x) - 1 | sequence_of(x, i) != sequence_of(x, i + 1);
end;

function data_before(x: exchange_t; i: index_t): offset_t;
var
  bytes: offset_t;
begin
  bytes := 0;
  for j: index_t do
    if j < i & iu_of(x, j) = DATA then
      bytes := bytes + PAYLOAD;
    end;
  end;
  return bytes;
end;

function originator(x: exchange_t): port_t;
begin
  if x = 0 then
    return PORT_A;
  end;
  return PORT_B;
end;

function responder(x: exchange_t): port_t;
begin
  if x = 0 then
    return PORT_B;
  end;
  return PORT_A;
end;

function sender(x: exchange_t; i: index_t): port_t;
begin
  if from_responder(x, i) then
    return responder(x);
  end;
  return originator(x);
end;

function header_of(f: frame_t): header_t;
var
  h: header_t;
begin
  h.exchange_context := from_responder(f.exchange, f.index);
  if h.exchange_context then
    h.s_id := responder(f.exchange);
    h.d_id := originator(f.exchange);
  else
    h.s_id := originator(f.exchange);
    h.d_id := responder(f.exchange);
  end;
  h.ox_id := OX_ID;
  h.seqid := f.seqid;
  h.seqcnt := f.seqcnt;
  h.first := first_of(f.exchange, f.index);
  h.end_sequence := last_of(f.exchange, f.index);
  h.iu := iu_of(f.exchange, f.index);
  h.parameter := 0;
  h.payload := 0;
  if h.iu = DATA then
    h.parameter := data_before(f.exchange, f.index);
    h.payload := PAYLOAD;
  end;
  return h;
end;


-- Exchange key and the abstract hash

-- the exchange whose key the header carries
function key_exchange(h: header_t): exchange_t;
var
  orig: port_t;
  resp: port_t;
  swap: port_t;
begin
  if h.exchange_context then
    orig := h.d_id;
    resp := h.s_id;
  else
    orig := h.s_id;
    resp := h.d_id;
  end;
  if BREAK = 1 & orig > resp then
    swap := orig;
    orig := resp;
    resp := swap;
  end;
  assert h.ox_id = OX_ID "header of an unknown exchange";
  if orig = PORT_A & resp = PORT_B then
    return 0;
  end;
  assert orig = PORT_B & resp = PORT_A "header of an unknown exchange";
  return 1;
end;

function row_of(x: exchange_t): row_t;
begin
  if x = 1 & !shared_row then
    return 1;
  end;
  return 0;
end;

function tag_of(x: exchange_t): tag_t;
begin
  return x;
end;


-- Frame ordering in the capture path

function frame_code(f: frame_t): 0..255;
begin
  if !f.full then
    return 255;
  end;
  return ((f.exchange * 2 + f.instance) * FRAMES + f.index) * 2 + f.seqid;
end;

procedure sort_channel();
var
  t: frame_t;
begin
  for i: position_t do
    for j: position_t do
      if i < j & frame_code(channel[j]) < frame_code(channel[i]) then
        t := channel[i];
        channel[i] := channel[j];
        channel[j] := t;
      end;
    end;
  end;
end;

-- forget what no later frame can be checked against
procedure settle();
begin
  for x: exchange_t do
    for i: instance_t do
      if (i < port[x].instance | (i = port[x].instance & port[x].sent = frames_of(x)))
         & !exists k: position_t do channel[k].full & channel[k].exchange = x & channel[k].instance = i end then
        for j: index_t do
          delivered[x][i][j] := true;
        end;
        refused[x][i] := false;
        for q: sequence_t do
          undefine sequence_seqid[x][i][q];
          interleaved[x][i][q] := false;
        end;
      end;
    end;
  end;
end;

procedure remove_frame(k: position_t);
begin
  undefine channel[k];
  channel[k].full := false;
  sort_channel();
  settle();
end;


-- Context update

procedure context_rules(h: header_t; row: row_t; tag: tag_t; var outcome: outcome_t; var offset_error: boolean);
var
  c: context_t;
  match: boolean;
begin
  c := contexts[row];
  match := c.life != EMPTY & c.tag = tag;
  if BREAK = 2 then
    match := c.life != EMPTY;
  end;
  offset_error := false;

  switch c.life
  case EMPTY, OPEN, CLOSED:
    if h.iu = COMMAND then
      if match | c.life != OPEN | BREAK = 3 then
        c.life := OPEN;
        c.tag := tag;
        c.offset := 0;
        c.expected := (h.seqcnt + 1) % SEQ_MOD;
        c.seqid := h.seqid;
        c.count := 1;
        outcome := NEW;
      else
        outcome := COLLISION;
      end;
    elsif !match then
      outcome := NO_CONTEXT;
    else
      switch h.iu
      case TRANSFER_READY, DATA, RESPONSE:
        outcome := HIT;
        if c.count < COUNT_MAX then
          c.count := c.count + 1;
        end;
        c.seqid := h.seqid;
        c.expected := (h.seqcnt + 1) % SEQ_MOD;
        if h.iu = DATA then
          offset_error := h.parameter != c.offset;
          c.offset := h.parameter + h.payload;
        end;
        if h.iu = RESPONSE then
          c.life := CLOSED;
        end;
      else
        error "information unit that no context rule covers";
      end;
    end;
  else
    error "context state that no rule covers";
  end;

  if outcome = NEW | outcome = HIT then
    contexts[row] := c;
  end;
end;

-- the same rules on the exchange itself, with no hash or tag
procedure reference_rules(x: exchange_t; h: header_t);
var
  c: context_t;
  row: row_t;
  mine: boolean;
  other: 0..EXCHANGES;
begin
  row := row_of(x);
  c := reference[x];
  mine := row_owner[row] = x & c.life != EMPTY;
  other := row_owner[row];
  if h.iu = COMMAND then
    if mine | other = EXCHANGES | (other != x & reference[other].life != OPEN) then
      c.life := OPEN;
      c.tag := tag_of(x);
      c.offset := 0;
      c.expected := (h.seqcnt + 1) % SEQ_MOD;
      c.seqid := h.seqid;
      c.count := 1;
      row_owner[row] := x;
      reference[x] := c;
    end;
  elsif mine then
    if c.count < COUNT_MAX then
      c.count := c.count + 1;
    end;
    c.seqid := h.seqid;
    c.expected := (h.seqcnt + 1) % SEQ_MOD;
    if h.iu = DATA then
      c.offset := h.parameter + h.payload;
    end;
    if h.iu = RESPONSE then
      c.life := CLOSED;
    end;
    reference[x] := c;
  end;
end;


-- Sequence tracker

function start_entry(k: tracker_key_t; h: header_t; f: frame_t; fresh: boolean): tracker_entry_t;
var
  t: tracker_entry_t;
begin
  t.used := true;
  t.ended := h.end_sequence;
  t.key := k;
  t.expected := (h.seqcnt + 1) % SEQ_MOD;
  for i: slot_t do
    t.seen[i] := false;
  end;
  t.seen[h.seqcnt % WINDOW] := true;
  t.first_seen := h.first;
  t.owner_exchange := f.exchange;
  t.owner_instance := f.instance;
  t.owner_sequence := sequence_of(f.exchange, f.index);
  t.history := fresh;
  return t;
end;

procedure tracker_rules(h: header_t; row: row_t; tag: tag_t; f: frame_t; fresh: boolean;
                        var flag: sequence_flag_t; var entry: 0..ENTRIES; var continued: boolean);
var
  k: tracker_key_t;
  t: tracker_entry_t;
  ahead: seqcnt_t;
  behind: seqcnt_t;
  e: 0..ENTRIES;
begin
  k.row := row;
  k.tag := tag;
  k.seqid := h.seqid;
  k.responder := false;
  if KEY_DIRECTION = 1 then
    k.responder := h.exchange_context;
  end;

  -- match, else the lowest free entry, else the lowest ended one
  continued := false;
  e := ENTRIES;
  for i: entry_t do
    if tracker[i].used & tracker[i].key = k then
      e := i;
    end;
  end;
  if e = ENTRIES then
    for i: entry_t do
      if !tracker[i].used & e = ENTRIES then
        e := i;
      end;
    end;
    if e = ENTRIES then
      for i: entry_t do
        if tracker[i].ended & e = ENTRIES then
          e := i;
        end;
      end;
    end;
    entry := e;
    if e = ENTRIES then
      flag := UNTRACKED;
      return;
    end;
    tracker[e] := start_entry(k, h, f, fresh);
    flag := IN_ORDER;
    return;
  end;

  entry := e;
  t := tracker[e];
  continued := t.owner_exchange = f.exchange & t.owner_instance = f.instance
               & t.owner_sequence = sequence_of(f.exchange, f.index) & t.history;
  ahead := (h.seqcnt + SEQ_MOD - t.expected) % SEQ_MOD;
  behind := (t.expected + SEQ_MOD - h.seqcnt) % SEQ_MOD;
  flag := IN_ORDER;

  if FIRST_FRAME_RESTART = 1 & h.first & t.first_seen then
    -- first frame of a new sequence that reuses the SEQ_ID
    t := start_entry(k, h, f, fresh);
  elsif ahead < HALF then
    if t.ended then
      t := start_entry(k, h, f, fresh);
    else
      if ahead > 0 then
        flag := OUT_OF_ORDER;
      end;
      for i: 0..SEQ_MOD-1 do
        if i < ahead & i < WINDOW then
          t.seen[(t.expected + i) % WINDOW] := false;
        end;
      end;
      t.seen[h.seqcnt % WINDOW] := true;
      t.expected := (h.seqcnt + 1) % SEQ_MOD;
      t.ended := h.end_sequence;
    end;
  elsif behind <= WINDOW then
    if t.seen[h.seqcnt % WINDOW] then
      flag := RETRANSMITTED;
    else
      flag := OUT_OF_ORDER;
    end;
    t.seen[h.seqcnt % WINDOW] := true;
    t.ended := t.ended | h.end_sequence;
  elsif t.ended then
    t := start_entry(k, h, f, fresh);
  else
    flag := RETRANSMITTED;
    t.ended := h.end_sequence;
  end;
  if h.first then
    t.first_seen := true;
  end;
  tracker[e] := t;
end;


-- Checks on one frame

procedure check_frame(f: frame_t; h: header_t; outcome: outcome_t; offset_error: boolean;
                      flag: sequence_flag_t; entry: 0..ENTRIES; continued: boolean; repeat_frame: boolean);
var
  x: exchange_t;
  i: instance_t;
  own_sequence: boolean;
  later_seen: boolean;
  earlier_missing: boolean;
begin
  x := f.exchange;
  i := f.instance;

  -- ownership: the block's table equals the per-exchange one
  for r: row_t do
    if row_owner[r] = EXCHANGES then
      assert contexts[r].life = EMPTY "row written by no exchange";
    else
      assert contexts[r] = reference[row_owner[r]] "row differs from its exchange's own context";
    end;
  end;

  -- a clean exchange is recorded without error flags and with its real offset
  if clean[x][i] & !refused[x][i] then
    if h.iu = COMMAND then
      assert outcome = NEW "clean command not recorded as new";
    else
      assert outcome = HIT "clean frame finds no context";
    end;
    assert !offset_error "clean data frame flagged with an offset error";
    assert contexts[row_of(x)].offset = data_before(x, f.index) + h.payload "context offset differs from the data sent";
    assert contexts[row_of(x)].expected = (h.seqcnt + 1) % SEQ_MOD "expected SEQ_CNT differs from the frame's";
  end;

  -- an earlier run of the exchange shares its tracker keys
  if clean[x][i] & (i = 0 | clean[x][0]) then
    assert flag = IN_ORDER | flag = UNTRACKED "clean frame flagged by the sequence tracker";
  end;

  -- flags of the sequence tracker against what really happened
  own_sequence := false;
  if entry < ENTRIES then
    own_sequence := tracker[entry].owner_exchange = x & tracker[entry].owner_instance = i
                    & tracker[entry].owner_sequence = sequence_of(x, f.index);
  end;
  later_seen := false;
  earlier_missing := false;
  for j: index_t do
    if j < frames_of(x) & sequence_of(x, j) = sequence_of(x, f.index) then
      if j > f.index & delivered[x][i][j] then
        later_seen := true;
      end;
      if j < f.index & !delivered[x][i][j] then
        earlier_missing := true;
      end;
    end;
  end;
  if interleaved[x][i][sequence_of(x, f.index)] then
    return;
  end;
  if own_sequence then
    if flag = RETRANSMITTED then
      assert repeat_frame "frame flagged retransmitted on its first arrival";
    end;
    if flag = OUT_OF_ORDER & tracker[entry].history then
      assert !repeat_frame & (later_seen | earlier_missing) "frame flagged out of order in order";
    end;
  end;

  -- and the flags that the tracker owes, while it follows the sequence
  if continued then
    if repeat_frame & !(FIRST_FRAME_RESTART = 1 & h.first) then
      assert flag = RETRANSMITTED "repeated frame not flagged";
    end;
    if !repeat_frame & later_seen then
      assert flag = OUT_OF_ORDER "late frame not flagged";
    end;
  end;
end;


-- Deliver one frame to the block

procedure deliver(k: position_t; keep: boolean);
var
  f: frame_t;
  h: header_t;
  x: exchange_t;
  i: instance_t;
  key: exchange_t;
  outcome: outcome_t;
  offset_error: boolean;
  flag: sequence_flag_t;
  entry: 0..ENTRIES;
  continued: boolean;
  fresh: boolean;
  earlier: boolean;
  repeat_frame: boolean;
  in_order: boolean;
begin
  f := channel[k];
  h := header_of(f);
  x := f.exchange;
  i := f.instance;

  -- both directions of one exchange carry one key
  key := key_exchange(h);
  assert key = x "frame carries the key of another exchange";

  -- what really happened
  repeat_frame := delivered[x][i][f.index];
  in_order := !repeat_frame;
  for j: index_t do
    if j < f.index & !delivered[x][i][j] then
      in_order := false;
    end;
  end;
  -- frames of two runs of one exchange that interleave
  if i = 0 & instances_of(x) = 2 then
    if exists j: index_t do delivered[x][1][j] end then
      in_order := false;
      clean[x][1] := false;
    end;
  end;
  if i = 1 then
    if exists c: position_t do channel[c].full & channel[c].exchange = x & channel[c].instance = 0 end then
      in_order := false;
    end;
  end;
  if !in_order then
    clean[x][i] := false;
  end;
  -- two sequences of one sender with one SEQ_ID whose frames interleave
  for a: instance_t do
    for j: index_t do
      if j < frames_of(x) & (a != i | sequence_of(x, j) != sequence_of(x, f.index)) then
        if !isundefined(sequence_seqid[x][a][sequence_of(x, j)])
           & from_responder(x, j) = from_responder(x, f.index) then
          if sequence_seqid[x][a][sequence_of(x, j)] = f.seqid then
            earlier := a < i | (a = i & sequence_of(x, j) < sequence_of(x, f.index));
            if (earlier & !delivered[x][a][j]) | (!earlier & delivered[x][a][j]) then
              interleaved[x][a][sequence_of(x, j)] := true;
              interleaved[x][i][sequence_of(x, f.index)] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  fresh := true;
  for j: index_t do
    if j < frames_of(x) & sequence_of(x, j) = sequence_of(x, f.index) & delivered[x][i][j] then
      fresh := false;
    end;
  end;

  delivered[x][i][f.index] := true;

  -- the block, and the reference on the true exchange
  context_rules(h, row_of(key), tag_of(key), outcome, offset_error);
  tracker_rules(h, row_of(key), tag_of(key), f, fresh, flag, entry, continued);
  reference_rules(x, h);
  if h.iu = COMMAND & outcome = COLLISION then
    refused[x][i] := true;
  end;

  check_frame(f, h, outcome, offset_error, flag, entry, continued, repeat_frame);

  if !keep then
    remove_frame(k);
  end;
end;


startstate "after reset"
begin
  undefine port;
  for x: exchange_t do
    port[x].instance := 0;
    port[x].sent := 0;
    port[x].next_seqcnt[false] := 0;
    port[x].next_seqcnt[true] := 0;
  end;
  continuous := false;
  shared_row := false;

  for k: position_t do
    undefine channel[k];
    channel[k].full := false;
  end;
  losses := 0;
  repeats := 0;

  for r: row_t do
    undefine contexts[r];
    contexts[r].life := EMPTY;
    row_owner[r] := EXCHANGES;
  end;
  for x: exchange_t do
    undefine reference[x];
    reference[x].life := EMPTY;
  end;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].used := false;
  end;

  for x: exchange_t do
    for i: instance_t do
      for j: index_t do
        delivered[x][i][j] := false;
      end;
      clean[x][i] := true;
      refused[x][i] := false;
      for q: sequence_t do
        undefine sequence_seqid[x][i][q];
        interleaved[x][i][q] := false;
      end;
    end;
  end;
  finished := false;

  -- exchange 1 takes no part in the reuse scenario
  if SCENARIO = 1 then
    port[1].sent := frames_of(1);
  end;
end;


-- Hash and SEQ_CNT choices

rule "both exchanges hash to one row" SCENARIO = 0 & !shared_row & port[0].sent = 0 & port[1].sent = 0 ==>
begin
  shared_row := true;
end;

rule "ports use a continuously increasing SEQ_CNT" SCENARIO = 1 & !continuous & port[0].sent = 0 & port[0].instance = 0 ==>
begin
  continuous := true;
end;


-- Ports

-- a new sequence takes a SEQ_ID that no open sequence of its sender uses
function seqid_free(x: exchange_t; s: seqid_t): boolean;
var
  other: exchange_t;
  last: index_t;
begin
  other := 1 - x;
  if port[other].sent = 0 then
    return true;
  end;
  last := port[other].sent - 1;
  if last_of(other, last) then
    return true;
  end;
  return sender(other, last) != sender(x, port[x].sent) | port[other].seqid != s;
end;

ruleset x: exchange_t; s: seqid_t do
rule "port sends the next frame"
  !finished & port[x].sent < frames_of(x)
  & exists k: position_t do !channel[k].full end
  & ((first_of(x, port[x].sent) & seqid_free(x, s)) | (!first_of(x, port[x].sent) & s = 0))
==>
var
  f: frame_t;
  placed: boolean;
  responder_side: boolean;
begin
  if first_of(x, port[x].sent) then
    port[x].seqid := s;
    sequence_seqid[x][port[x].instance][sequence_of(x, port[x].sent)] := s;
  end;

  responder_side := from_responder(x, port[x].sent);
  if first_of(x, port[x].sent) & !continuous then
    port[x].next_seqcnt[responder_side] := 0;
  end;

  f.full := true;
  f.exchange := x;
  f.instance := port[x].instance;
  f.index := port[x].sent;
  f.seqid := port[x].seqid;
  f.seqcnt := port[x].next_seqcnt[responder_side];
  port[x].next_seqcnt[responder_side] := (f.seqcnt + 1) % SEQ_MOD;
  port[x].sent := port[x].sent + 1;

  placed := false;
  for k: position_t do
    if !channel[k].full & !placed then
      channel[k] := f;
      placed := true;
    end;
  end;
  sort_channel();
end;
end;

rule "exchange 0 is reused with the same OX_ID"
  port[0].sent = frames_of(0) & port[0].instance + 1 < instances_of(0)
==>
begin
  port[0].instance := 1;
  port[0].sent := 0;
  port[0].next_seqcnt[false] := 0;
  port[0].next_seqcnt[true] := 0;
  undefine port[0].seqid;
end;


-- Capture path

ruleset k: position_t do
rule "block receives a frame"
  channel[k].full & (k = 0 | frame_code(channel[k]) != frame_code(channel[k-1]))
==>
begin
  deliver(k, false);
end;

rule "block receives a frame that arrives again later"
  channel[k].full & repeats < REPEATS
==>
begin
  repeats := repeats + 1;
  deliver(k, true);
end;

rule "frame is lost"
  channel[k].full & losses < LOSSES
==>
begin
  losses := losses + 1;
  clean[channel[k].exchange][channel[k].instance] := false;
  remove_frame(k);
end;
end;

-- A command of another exchange may take an OPEN row once it has been idle for the limit.
-- The limit is longer than any gap inside a live exchange, so we close the row at some
-- point after its exchange has ended, and the next command takes it as a CLOSED row.
ruleset r: row_t do
rule "idle context is closed"
  IDLE_CLOSE = 1 & contexts[r].life = OPEN & row_owner[r] < EXCHANGES
  & port[row_owner[r]].sent = frames_of(row_owner[r])
  & !exists k: position_t do channel[k].full & channel[k].exchange = row_owner[r] end
==>
begin
  contexts[r].life := CLOSED;
  reference[row_owner[r]].life := CLOSED;
end;
end;

rule "all exchanges complete"
  !finished
  & forall x: exchange_t do port[x].sent = frames_of(x) & port[x].instance = instances_of(x) - 1 end
  & forall k: position_t do !channel[k].full end
  & (IDLE_CLOSE = 0 | forall r: row_t do contexts[r].life != OPEN end)
==>
begin
  for r: row_t do
    assert contexts[r].life != OPEN "row stays open after its exchange has ended";
  end;
  finished := true;
end;

rule "idle after the last exchange" finished ==>
begin
  finished := true;
end;
