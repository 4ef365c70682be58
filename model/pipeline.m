-- Context engine and sequence tracker pipeline, one rule per core cycle

const
  -- context table
  BANKS: 2;
  ROWS: 2;
  TAGS: 3;
  EPOCHS: 2;
  OFFSETS: 2;
  COUNT_MAX: 3;

  -- sequence tracker
  ENTRIES: 2;
  KEYS: 3;
  SEQ_MOD: 4;
  HALF: 2;
  WINDOW: 1;

  -- what one run checks (model/Makefile sets these)
  CONTEXT_PATH: 1;
  TRACKER_PATH: 0;
  HEADERS: 5;
  SEED_WRITES: 0;

  -- rule changes, 1 as adopted and 0 as first specified:
  -- a first frame (SOFi) restarts an entry whose first frame has been seen
  FIRST_FRAME_RESTART: 1;
  -- a command takes the OPEN row of another exchange once the row has been idle for the limit
  IDLE_TAKEOVER: 1;

  -- 1 lets the merge insert a pseudo-header while the bank rule holds a header
  SCRUB_WHILE_HELD: 0;

  -- longest hold, and longest once a pseudo-header was taken during the hold
  HOLD_LIMIT: 4;
  SCRUB_HOLD_LIMIT: 5;

  -- 0 is the design; any other value removes one mechanism
  BREAK: 0;

  -- row classes: bank 0 row 0 (two exchanges), bank 0 row 1, bank 1 row 0
  CLASSES: 1 + 2 * CONTEXT_PATH;
  KINDS: 4 + IDLE_TAKEOVER;
  ACTIONS8: 1 + (2 * KINDS - 1) * CONTEXT_PATH;
  ACTIONS6: 1 + (SEQ_MOD * 4 - 1) * TRACKER_PATH;
  ACTIONS4: 1 + KEYS * TRACKER_PATH;
  TICKS: ENTRIES * TRACKER_PATH;
  POSITIONS: 11;
  SCRUB_ROWS: BANKS * ROWS;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  tag_t: 0..TAGS-1;
  epoch_t: 0..EPOCHS-1;
  generation_t: 0..SEED_WRITES;
  offset_t: 0..OFFSETS-1;
  count_t: 0..COUNT_MAX;
  class_t: 0..CLASSES-1;
  member_t: 0..1;
  scrub_row_t: 0..SCRUB_ROWS;
  position_t: 1..POSITIONS;
  distance_t: 1..4;

  life_t: enum {EMPTY, OPEN, CLOSED};
  kind_t: enum {COMMAND, DATA, RESPONSE, BAD, IDLE_COMMAND};
  source_t: enum {BANK_DATA, STAGE9, WRITEBACK1, WRITEBACK2};

  context_t: record
    life: life_t;
    epoch: epoch_t;
    tag: tag_t;
    offset: offset_t;
    count: count_t;
    -- seed writes seen by the header that wrote it (checking only)
    generation: generation_t;
  end;

  update_t: record
    data: context_t;
    write: boolean;
  end;

  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  seqcnt_t: 0..SEQ_MOD-1;
  slot_t: 0..WINDOW-1;
  use_t: enum {UNTRACKED, MATCHED, ALLOCATED};
  vector_t: array[entry_t] of boolean;

  tracker_entry_t: record
    used: boolean;
    ended: boolean;
    first_seen: boolean;
    key: key_t;
    expected: seqcnt_t;
    seen: array[slot_t] of boolean;
  end;

  choice_t: record
    use: use_t;
    entry: entry_t;
  end;

  stage_t: record
    full: boolean;
    scrub: boolean;
    bank: bank_t;
    row: row_t;
    class: class_t;
    epoch: epoch_t;
    generation: generation_t;
    cycles: 0..8;

    -- context path
    same_row: array[distance_t] of boolean;
    source: source_t;
    forward: boolean;
    data: context_t;
    write: boolean;

    -- tracker path
    tracked: boolean;
    key: key_t;
    matches: vector_t;
    same_as_one: boolean;
    same_as_two: boolean;
    use: use_t;
    entry: entry_t;
  end;

var
  pipe: array[position_t] of stage_t;
  held: stage_t;
  held_cycles: 0..6;
  held_past_scrub: boolean;
  headers: 0..HEADERS;

  bank: array[bank_t] of array[row_t] of context_t;
  shadow: array[bank_t] of array[row_t] of context_t;
  epoch: epoch_t;
  generation: generation_t;
  scrubbing: boolean;
  scrub_row: scrub_row_t;

  tracker: array[entry_t] of tracker_entry_t;


-- Row classes and exchanges

function class_bank(c: class_t): bank_t;
begin
  if c = 2 then
    return 1;
  end;
  return 0;
end;

function class_row(c: class_t): row_t;
begin
  if c = 1 then
    return 1;
  end;
  return 0;
end;

function class_members(c: class_t): 1..2;
begin
  if c = 0 then
    return 2;
  end;
  return 1;
end;

function exchange_tag(c: class_t; member: member_t): tag_t;
begin
  if c = 0 & member = 1 then
    return 1;
  end;
  if c = 1 then
    return 2;
  end;
  return 0;
end;

function kind_of(n: 0..KINDS-1): kind_t;
begin
  switch n
  case 0:
    return COMMAND;
  case 1:
    return DATA;
  case 2:
    return RESPONSE;
  case 3:
    return BAD;
  end;
  return IDLE_COMMAND;
end;


-- Stage records

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.full := false;
end;

procedure clear_tracker_path(var s: stage_t);
begin
  undefine s.tracked;
  undefine s.key;
  undefine s.matches;
  undefine s.same_as_one;
  undefine s.same_as_two;
  undefine s.use;
  undefine s.entry;
end;

function frame_at(p: position_t): boolean;
begin
  return pipe[p].full & !pipe[p].scrub;
end;

function tracked_at(p: position_t): boolean;
begin
  return pipe[p].full & !pipe[p].scrub & pipe[p].tracked;
end;

function uses(p: position_t; e: entry_t): boolean;
begin
  return tracked_at(p) & pipe[p].use != UNTRACKED & pipe[p].entry = e;
end;

function writes(p: position_t): boolean;
begin
  return pipe[p].full & pipe[p].write;
end;


-- Context update, one header at a time

function context_update(current: context_t; scrub: boolean; header_epoch: epoch_t;
                        header_generation: generation_t; tag: tag_t; frame_kind: kind_t): update_t;
var
  result: update_t;
  match: boolean;
  taken: boolean;
begin
  result.data := current;
  result.write := false;

  -- scrubber pseudo-header
  if scrub then
    if current.epoch != header_epoch then
      undefine result.data;
      result.data.life := EMPTY;
      result.data.epoch := header_epoch;
      result.write := true;
    end;
    return result;
  end;

  -- a frame with a bad CRC or end code writes nothing
  if frame_kind = BAD then
    return result;
  end;

  match := current.life != EMPTY & current.epoch = header_epoch & current.tag = tag;

  if frame_kind = COMMAND | frame_kind = IDLE_COMMAND then
    taken := current.life != OPEN | current.epoch != header_epoch | frame_kind = IDLE_COMMAND;
    if match | taken then
      result.data.life := OPEN;
      result.data.epoch := header_epoch;
      result.data.tag := tag;
      result.data.offset := 0;
      result.data.count := 1;
      result.data.generation := header_generation;
      result.write := true;
    end;
  elsif match then
    if current.count < COUNT_MAX then
      result.data.count := current.count + 1;
    end;
    if frame_kind = DATA then
      result.data.offset := (current.offset + 1) % OFFSETS;
    else
      result.data.life := CLOSED;
    end;
    result.write := true;
  end;
  return result;
end;

-- what stage 9 holds for a header that writes nothing
function unwritten(header_epoch: epoch_t): context_t;
var
  c: context_t;
begin
  undefine c;
  c.life := EMPTY;
  c.epoch := header_epoch;
  return c;
end;


-- Sequence tracker, one header at a time

function choose(matches: vector_t; free: vector_t; ended: vector_t): choice_t;
var
  choice: choice_t;
begin
  choice.use := UNTRACKED;
  undefine choice.entry;
  for e: entry_t do
    if matches[e] then
      assert choice.use = UNTRACKED "two entries match one key";
      choice.use := MATCHED;
      choice.entry := e;
    end;
  end;
  if choice.use = MATCHED then
    return choice;
  end;
  for e: entry_t do
    if free[e] & choice.use = UNTRACKED then
      choice.use := ALLOCATED;
      choice.entry := e;
    end;
  end;
  if choice.use = ALLOCATED then
    return choice;
  end;
  for e: entry_t do
    if ended[e] & choice.use = UNTRACKED then
      choice.use := ALLOCATED;
      choice.entry := e;
    end;
  end;
  return choice;
end;

function live_choice(key: key_t): choice_t;
var
  matches: vector_t;
  free: vector_t;
  ended: vector_t;
begin
  for e: entry_t do
    matches[e] := tracker[e].used & tracker[e].key = key;
    free[e] := !tracker[e].used;
    ended[e] := tracker[e].used & tracker[e].ended;
  end;
  return choose(matches, free, ended);
end;

function start_entry(key: key_t; seqcnt: seqcnt_t; end_sequence: boolean; first: boolean): tracker_entry_t;
var
  t: tracker_entry_t;
begin
  t.used := true;
  t.ended := end_sequence;
  t.first_seen := first;
  t.key := key;
  t.expected := (seqcnt + 1) % SEQ_MOD;
  for i: slot_t do
    t.seen[i] := false;
  end;
  t.seen[seqcnt % WINDOW] := true;
  return t;
end;

function sequence_update(old: tracker_entry_t; seqcnt: seqcnt_t; end_sequence: boolean;
                         first: boolean): tracker_entry_t;
var
  t: tracker_entry_t;
  ahead: 0..SEQ_MOD-1;
  behind: 0..SEQ_MOD-1;
begin
  t := old;
  ahead := (seqcnt + SEQ_MOD - t.expected) % SEQ_MOD;
  behind := (t.expected + SEQ_MOD - seqcnt) % SEQ_MOD;

  -- first frame of a new sequence with the same SEQ_ID
  if FIRST_FRAME_RESTART = 1 & first & t.first_seen then
    return start_entry(t.key, seqcnt, end_sequence, true);
  end;

  if ahead < HALF then
    -- at or ahead of the expected count
    if t.ended then
      return start_entry(t.key, seqcnt, end_sequence, first);
    end;
    for i: 0..SEQ_MOD-1 do
      if i < ahead & i < WINDOW then
        t.seen[(t.expected + i) % WINDOW] := false;
      end;
    end;
    t.seen[seqcnt % WINDOW] := true;
    t.expected := (seqcnt + 1) % SEQ_MOD;
    t.ended := end_sequence;
  elsif behind <= WINDOW then
    -- inside the window: late or retransmitted
    t.seen[seqcnt % WINDOW] := true;
    t.ended := t.ended | end_sequence;
  else
    -- older than the window
    if t.ended then
      return start_entry(t.key, seqcnt, end_sequence, first);
    end;
    t.ended := end_sequence;
  end;
  t.first_seen := t.first_seen | first;
  return t;
end;

function lowest(set: vector_t): choice_t;
var
  choice: choice_t;
begin
  choice.use := UNTRACKED;
  undefine choice.entry;
  for e: entry_t do
    if set[e] & choice.use = UNTRACKED then
      choice.use := ALLOCATED;
      choice.entry := e;
    end;
  end;
  return choice;
end;


startstate "after reset"
begin
  for p: position_t do
    clear_stage(pipe[p]);
  end;
  clear_stage(held);
  held_cycles := 0;
  held_past_scrub := false;
  headers := HEADERS;

  -- the reset pass leaves every row empty in epoch 0
  for b: bank_t do
    for r: row_t do
      undefine bank[b][r];
      bank[b][r].life := EMPTY;
      bank[b][r].epoch := 0;
    end;
  end;
  shadow := bank;
  epoch := 0;
  generation := 0;
  scrubbing := false;
  scrub_row := 0;

  for e: entry_t do
    undefine tracker[e];
    tracker[e].used := false;
  end;
end;


-- One core cycle. A header's bank and row are chosen at the merge, but its exchange and
-- kind only at stage 8, its tracker key at stage 4 and its SEQ_CNT, End_Sequence and SOF
-- only at stage 6, where each is first used; this keeps the state count down without losing
-- a case. An age tick cannot free an entry that stage 6 writes in the same cycle or wrote
-- in the cycle before, since that write cleared its age.
ruleset offer: 0..CLASSES; seed: 0..SEED_WRITES; action8: 0..ACTIONS8-1; action6: 0..ACTIONS6-1;
        action4: 0..ACTIONS4-1; tick: 0..TICKS do
rule "core cycle"
  (offer = 0 | (!held.full & headers > 0))
  & (seed = 0 | (seed = 1 & generation < SEED_WRITES & (BREAK = 8 | !scrubbing)))
  & (action8 = 0 | (frame_at(8) & action8 / KINDS < class_members(pipe[8].class)))
  & (action6 = 0 | tracked_at(6))
  & (action4 = 0 | frame_at(4))
  & (tick = 0 | (tracker[tick-1].used & !uses(6, tick-1) & !uses(7, tick-1)))
==>
var
  candidate: stage_t;
  release: boolean;
  conflict: boolean;
  scrub_take: boolean;

  read_data: context_t;
  chosen: context_t;
  input: context_t;
  result: update_t;
  header_epoch: epoch_t;
  tag: tag_t;
  write8: boolean;
  write9: boolean;
  write10: boolean;
  same_row: array[distance_t] of boolean;
  b: bank_t;
  r: row_t;

  reference: choice_t;
  own: choice_t;
  one_ahead: vector_t;
  two_ahead: vector_t;
  expire: vector_t;
  hits: vector_t;
  live: vector_t;
  ended: vector_t;
  free: vector_t;
  snapshot_matches: vector_t;
  snapshot_one: boolean;
  snapshot_two: boolean;
  any_hit: boolean;
  any_free: boolean;
  ended6: boolean;
  seqcnt6: seqcnt_t;
  end6: boolean;
  first6: boolean;
begin
  undefine read_data;
  undefine chosen;
  undefine result;
  undefine own;
  undefine snapshot_matches;
  undefine snapshot_one;
  undefine snapshot_two;
  ended6 := false;
  write8 := false;
  write9 := writes(9);
  write10 := writes(10);

  if TRACKER_PATH = 1 then

    -- stage 4: key compare with every entry and with the two headers ahead
    if frame_at(4) & action4 > 0 then
      for e: entry_t do
        snapshot_matches[e] := tracker[e].used & tracker[e].key = action4 - 1;
      end;
      snapshot_one := tracked_at(5) & pipe[5].key = action4 - 1;
      snapshot_two := tracked_at(6) & pipe[6].key = action4 - 1;
    end;

    -- stage 5: correct the match vector for the entries written by stages 7 and 6 and for
    -- this cycle's age tick; free and ENDED come from the entries as they are now
    any_hit := false;
    any_free := false;
    if tracked_at(5) then
      for e: entry_t do
        one_ahead[e] := BREAK != 10 & uses(6, e);
        two_ahead[e] := BREAK != 9 & uses(7, e);
        expire[e] := BREAK != 12 & tick > 0 & tick - 1 = e;
        hits[e] := (pipe[5].matches[e] & tracker[e].used & !expire[e] & !one_ahead[e] & !two_ahead[e])
                   | (two_ahead[e] & !one_ahead[e] & pipe[5].same_as_two)
                   | (one_ahead[e] & pipe[5].same_as_one);
        live[e] := (tracker[e].used & !expire[e]) | one_ahead[e];
        ended[e] := false;
        if tracker[e].used & live[e] & !one_ahead[e] then
          ended[e] := tracker[e].ended;
        end;
        free[e] := !live[e];
        any_hit := any_hit | hits[e];
        any_free := any_free | free[e];
      end;
    end;

    -- stage 6: read the entry, flag, write
    if tracked_at(6) then
      seqcnt6 := action6 / 4;
      end6 := (action6 / 2) % 2 = 1;
      first6 := action6 % 2 = 1;
      reference := live_choice(pipe[6].key);
      assert pipe[6].use = reference.use & (pipe[6].use = UNTRACKED | pipe[6].entry = reference.entry)
        "tracker entry differs from the one-at-a-time choice";
      switch pipe[6].use
      case MATCHED:
        tracker[pipe[6].entry] := sequence_update(tracker[pipe[6].entry], seqcnt6, end6, first6);
      case ALLOCATED:
        tracker[pipe[6].entry] := start_entry(pipe[6].key, seqcnt6, end6, first6);
      end;
      if pipe[6].use != UNTRACKED then
        ended6 := tracker[pipe[6].entry].ended;
      end;
    end;

    -- stage 5: match, else the lowest free entry, else the lowest ENDED one, where the entry
    -- of stage 6 counts as ENDED when its write leaves it so
    if tracked_at(5) then
      if any_hit then
        own := choose(hits, free, ended);
      elsif any_free then
        own := lowest(free);
      else
        if ended6 & BREAK != 11 then
          for e: entry_t do
            ended[e] := ended[e] | one_ahead[e];
          end;
        end;
        own := lowest(ended);
      end;
    end;

    -- age 15 frees an idle entry after the stage-6 write
    if tick > 0 then
      undefine tracker[tick-1];
      tracker[tick-1].used := false;
    end;
  end;

  if CONTEXT_PATH = 1 then

    -- stage 5: read; a write-back to the same bank takes the port
    if pipe[5].full then
      if writes(9) & pipe[9].bank = pipe[5].bank then
        if pipe[9].row != pipe[5].row then
          error "bank read and write-back of another row in one cycle";
        end;
      end;
      read_data := bank[pipe[5].bank][pipe[5].row];
    end;

    -- stage 9: write-back
    if pipe[9].full then
      assert pipe[9].cycles = 8 "header not at write-back 8 cycles after stage 1";
      if pipe[9].write then
        bank[pipe[9].bank][pipe[9].row] := pipe[9].data;
      end;
    end;

    -- stage 7: newest copy
    if pipe[7].full then
      switch pipe[7].source
      case STAGE9:
        chosen := pipe[9].data;
      case WRITEBACK1:
        chosen := pipe[10].data;
      case WRITEBACK2:
        chosen := pipe[11].data;
      else
        chosen := pipe[7].data;
      end;
    end;

    -- stage 8: update, checked against the one-at-a-time table
    if pipe[8].full then
      input := pipe[8].data;
      if pipe[8].forward then
        input := pipe[9].data;
      end;
      b := pipe[8].bank;
      r := pipe[8].row;
      assert input = shadow[b][r] "update does not see the newest copy of its row";

      -- a header compares and writes with the epoch in force when it was hashed
      header_epoch := pipe[8].epoch;
      if BREAK = 7 & !pipe[8].scrub then
        header_epoch := epoch;
      end;
      assert input.life = EMPTY | input.epoch != header_epoch | input.generation = pipe[8].generation
        "header sees a context from before a seed write as current";

      tag := 0;
      if !pipe[8].scrub then
        tag := exchange_tag(pipe[8].class, action8 / KINDS);
      end;
      result := context_update(input, pipe[8].scrub, header_epoch, pipe[8].generation,
                               tag, kind_of(action8 % KINDS));
      if pipe[8].scrub & result.write & input.life != EMPTY then
        assert input.generation != generation "scrubber erases a context of the current epoch";
      end;
      if result.write then
        shadow[b][r] := result.data;
      else
        result.data := unwritten(header_epoch);
      end;
      write8 := result.write;
    end;

    -- stage 4: compare with stages 5 to 8
    for d: distance_t do
      same_row[d] := pipe[4].full & pipe[4+d].full
                     & pipe[4+d].bank = pipe[4].bank & pipe[4+d].row = pipe[4].row;
    end;
  end;

  -- end of a scrub pass: its last pseudo-header is at write-back
  if scrub_row = SCRUB_ROWS & pipe[9].full & pipe[9].scrub
     & pipe[9].bank = BANKS - 1 & pipe[9].row = ROWS - 1 then
    scrubbing := false;
    scrub_row := 0;
  end;

  -- merge: the bank rule holds a header whose read would meet a write-back
  clear_stage(candidate);
  release := false;
  if held.full then
    candidate := held;
  elsif offer > 0 then
    candidate.full := true;
    candidate.scrub := false;
    candidate.class := offer - 1;
    candidate.bank := class_bank(offer - 1);
    candidate.row := class_row(offer - 1);
    candidate.epoch := epoch;
    candidate.generation := generation;
    headers := headers - 1;
  end;
  if candidate.full then
    conflict := pipe[4].full & pipe[4].bank = candidate.bank & pipe[4].row != candidate.row;
    if conflict & BREAK != 5 then
      held := candidate;
      held_cycles := held_cycles + 1;
      if held_past_scrub then
        assert held_cycles <= SCRUB_HOLD_LIMIT "header held longer than the bank rule allows";
      else
        assert held_cycles <= HOLD_LIMIT "header held longer than the bank rule allows";
      end;
    else
      release := true;
      clear_stage(held);
      held_cycles := 0;
      held_past_scrub := false;
    end;
  end;

  -- scrubber: one row per pseudo-header in a cycle with no release, never two cycles in a
  -- row and never in the cycle of a seed write
  scrub_take := scrubbing & scrub_row < SCRUB_ROWS & !release & seed = 0
                & !(pipe[1].full & pipe[1].scrub) & (SCRUB_WHILE_HELD = 1 | !held.full);
  if scrub_take then
    clear_stage(candidate);
    candidate.full := true;
    candidate.scrub := true;
    candidate.bank := scrub_row % BANKS;
    candidate.row := scrub_row / BANKS;
    candidate.epoch := epoch;
    candidate.generation := generation;
    conflict := pipe[4].full & pipe[4].bank = candidate.bank & pipe[4].row != candidate.row;
    if !conflict | BREAK = 5 then
      release := true;
      scrub_row := scrub_row + 1;
      if held.full then
        held_past_scrub := true;
      end;
    end;
  end;

  -- hash-seed write: new epoch, scrub pass from the first row
  if seed = 1 then
    epoch := (epoch + 1) % EPOCHS;
    generation := generation + 1;
    scrubbing := true;
    scrub_row := 0;
  end;

  -- clock edge
  for p := POSITIONS to 2 by -1 do
    pipe[p] := pipe[p-1];
    if pipe[p].full & p <= 9 then
      pipe[p].cycles := pipe[p].cycles + 1;
    end;
  end;
  clear_stage(pipe[1]);
  if release then
    pipe[1] := candidate;
    pipe[1].cycles := 0;
  end;

  -- stage 5 registers
  if pipe[5].full & CONTEXT_PATH = 1 then
    pipe[5].same_row := same_row;
  end;
  if pipe[5].full & !pipe[5].scrub & TRACKER_PATH = 1 then
    pipe[5].tracked := action4 > 0;
    if action4 > 0 then
      pipe[5].key := action4 - 1;
      pipe[5].matches := snapshot_matches;
      pipe[5].same_as_one := snapshot_one;
      pipe[5].same_as_two := snapshot_two;
    end;
  end;

  -- stage 6 registers
  if pipe[6].full then
    pipe[6].data := read_data;
    undefine pipe[6].matches;
    undefine pipe[6].same_as_one;
    undefine pipe[6].same_as_two;
    if !pipe[6].scrub & TRACKER_PATH = 1 & pipe[6].tracked then
      pipe[6].use := own.use;
      if own.use != UNTRACKED then
        pipe[6].entry := own.entry;
      end;
    end;
  end;

  -- stage 7 registers: nearest header ahead that writes, 2 to 4 ahead
  if pipe[7].full & CONTEXT_PATH = 1 then
    pipe[7].source := BANK_DATA;
    if BREAK != 4 & pipe[7].same_row[4] & (write10 | BREAK = 6) then
      pipe[7].source := WRITEBACK2;
    end;
    if BREAK != 3 & pipe[7].same_row[3] & (write9 | BREAK = 6) then
      pipe[7].source := WRITEBACK1;
    end;
    if BREAK != 2 & pipe[7].same_row[2] & (write8 | BREAK = 6) then
      pipe[7].source := STAGE9;
    end;
    for d: distance_t do
      if d > 1 then
        undefine pipe[7].same_row[d];
      end;
    end;
  end;

  -- stage 8 registers: forward from the header one ahead when it writes
  if pipe[8].full & CONTEXT_PATH = 1 then
    pipe[8].data := chosen;
    pipe[8].forward := BREAK != 1 & pipe[8].same_row[1] & (write8 | BREAK = 6);
    undefine pipe[8].same_row;
    undefine pipe[8].source;
    clear_tracker_path(pipe[8]);
  end;
  if CONTEXT_PATH = 0 then
    clear_stage(pipe[8]);
  end;

  -- stage 9 and write-back registers
  if pipe[9].full then
    pipe[9].data := result.data;
    pipe[9].write := result.write;
    undefine pipe[9].forward;
    undefine pipe[9].class;
    undefine pipe[9].epoch;
    undefine pipe[9].generation;
  end;
  if pipe[10].full then
    undefine pipe[10].bank;
    undefine pipe[10].row;
    undefine pipe[10].scrub;
    undefine pipe[10].cycles;
  end;
  if pipe[11].full then
    undefine pipe[11].write;
  end;
end;
end;


-- Invariants

invariant "bank equals the one-at-a-time table"
  CONTEXT_PATH = 0 | forall b: bank_t do forall r: row_t do
    bank[b][r] = shadow[b][r]
    | (pipe[9].full & pipe[9].write & pipe[9].bank = b & pipe[9].row = r)
  end end;

invariant "no two tracker entries hold one key"
  forall e: entry_t do forall f: entry_t do
    e = f | !tracker[e].used | !tracker[f].used | tracker[e].key != tracker[f].key
  end end;
