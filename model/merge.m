-- Merge, bank rule and scrubber of the context pipeline, one rule per core cycle

const
  BANKS: 2;
  ROWS: 2;
  POSITIONS: 9;
  SCRUB_ROWS: BANKS * ROWS;

  -- longest hold, and longest once a pseudo-header was taken during the hold
  HOLD_LIMIT: 4;
  SCRUB_HOLD_LIMIT: 5;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  position_t: 1..POSITIONS;
  scrub_row_t: 0..SCRUB_ROWS;

  stage_t: record
    full: boolean;
    scrub: boolean;
    bank: bank_t;
    row: row_t;
  end;

var
  pipe: array[position_t] of stage_t;
  held: stage_t;
  held_cycles: 0..7;
  held_past_scrub: boolean;
  scrubbing: boolean;
  scrub_row: scrub_row_t;


procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.full := false;
end;


startstate "after reset"
begin
  for p: position_t do
    clear_stage(pipe[p]);
  end;
  clear_stage(held);
  held_cycles := 0;
  held_past_scrub := false;
  scrubbing := false;
  scrub_row := 0;
end;


-- One core cycle. Any row may be offered in any cycle without a held header, and software
-- may write the seed in any cycle outside a scrub pass, without end.
ruleset offer: 0..BANKS*ROWS; seed: 0..1 do
rule "core cycle"
  (offer = 0 | !held.full)
  & (seed = 0 | !scrubbing)
==>
var
  candidate: stage_t;
  release: boolean;
  conflict: boolean;
  scrub_take: boolean;
begin

  -- bank port: stage-5 read against the stage-9 write-back, whether or not it writes
  if pipe[5].full & pipe[9].full & pipe[5].bank = pipe[9].bank & pipe[5].row != pipe[9].row then
    error "bank read and write-back of another row in one cycle";
  end;

  -- end of a scrub pass: its last pseudo-header is at write-back
  if scrub_row = SCRUB_ROWS & pipe[9].full & pipe[9].scrub
     & pipe[9].bank = BANKS - 1 & pipe[9].row = ROWS - 1 then
    scrubbing := false;
    scrub_row := 0;
  end;

  -- merge
  clear_stage(candidate);
  release := false;
  if held.full then
    candidate := held;
  elsif offer > 0 then
    candidate.full := true;
    candidate.scrub := false;
    candidate.bank := (offer - 1) % BANKS;
    candidate.row := (offer - 1) / BANKS;
  end;
  if candidate.full then
    conflict := pipe[4].full & pipe[4].bank = candidate.bank & pipe[4].row != candidate.row;
    if conflict then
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

  -- scrubber, also while a header is held
  scrub_take := scrubbing & scrub_row < SCRUB_ROWS & !release & seed = 0
                & !(pipe[1].full & pipe[1].scrub);
  if scrub_take then
    clear_stage(candidate);
    candidate.full := true;
    candidate.scrub := true;
    candidate.bank := scrub_row % BANKS;
    candidate.row := scrub_row / BANKS;
    conflict := pipe[4].full & pipe[4].bank = candidate.bank & pipe[4].row != candidate.row;
    if !conflict then
      release := true;
      scrub_row := scrub_row + 1;
      if held.full then
        held_past_scrub := true;
      end;
    end;
  end;

  -- hash-seed write
  if seed = 1 then
    scrubbing := true;
    scrub_row := 0;
  end;

  -- clock edge
  for p := POSITIONS to 2 by -1 do
    pipe[p] := pipe[p-1];
  end;
  clear_stage(pipe[1]);
  if release then
    pipe[1] := candidate;
  end;
end;
end;
