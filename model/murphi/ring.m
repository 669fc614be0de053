-- Ring of units and links at chunk level

const
  UNITS: 2;
  ROUNDS: 2;
  CAPACITY: 2;
  RETRY_LIMIT: 2;
  FAULTS: 2;
  HOLD_AFTER_RETRY: true;
  REPLAY_FIRST: true;
  FAULTY_UNITS: 2;

type
  unit_t: 0..UNITS - 1;
  seq_t: 0..UNITS * ROUNDS - 1;
  count_t: 0..UNITS * ROUNDS;
  slot_t: 0..1;
  entry_t: 0..CAPACITY - 1;
  phase_t: enum { FREE, OPEN, RUN, OUT };
  verdict_t: enum { NONE, CLEAN, RETRY, FAILED };

  slot_r: record
    phase: phase_t;
    seq: seq_t;
    verdict: verdict_t;
    replays: 0..3;
    queued: boolean;
    bad: boolean;
  end;

  entry_r: record
    used: boolean;
    seq: seq_t;
    good: boolean;
    bad: boolean;
  end;

  unit_r: record
    next_open: count_t;
    next_start: count_t;
    slots: array [slot_t] of slot_r;
    halted: boolean;
  end;

var
  units: array [unit_t] of unit_r;
  links: array [unit_t] of array [entry_t] of entry_r;
  next_out: array [unit_t] of count_t;
  faults: 0..FAULTS;

-- Ring helpers

function step_of(seq: seq_t): unit_t;
begin
  return seq % UNITS;
end;

function upstream_of(u: unit_t): unit_t;
begin
  return (u + UNITS - 1) % UNITS;
end;

function is_running(u: unit_t): boolean;
begin
  return exists s: slot_t do units[u].slots[s].phase = RUN end;
end;

function has_queued(u: unit_t): boolean;
begin
  return exists s: slot_t do units[u].slots[s].phase != FREE & units[u].slots[s].queued end;
end;

function has_open(u: unit_t): boolean;
begin
  return exists s: slot_t do units[u].slots[s].phase = OPEN end;
end;

-- A retried chunk holds back newer chunks until it gives back its slot, because a
-- parity error in a replay's window can still ask for another replay.
function is_retrying(u: unit_t): boolean;
begin
  return exists s: slot_t do
    units[u].slots[s].phase != FREE
    & (units[u].slots[s].queued | units[u].slots[s].replays > 0)
  end;
end;

-- An older chunk that has no retry behind it is still in its parity window
function waits_older(u: unit_t; s: slot_t): boolean;
begin
  return exists t: slot_t do
    t != s
    & (units[u].slots[t].phase = RUN | units[u].slots[t].phase = OUT)
    & units[u].slots[t].seq < units[u].slots[s].seq
    & units[u].slots[t].replays = 0
    & !units[u].slots[t].queued
    & (units[u].slots[t].verdict = NONE | units[u].slots[t].verdict = CLEAN)
  end;
end;

function link_has(u: unit_t; seq: seq_t; want_good: boolean): boolean;
begin
  return exists e: entry_t do
    links[u][e].used & links[u][e].seq = seq & (!want_good | links[u][e].good)
  end;
end;

function link_full(u: unit_t): boolean;
begin
  return forall e: entry_t do links[u][e].used end;
end;

procedure clear_entry(u: unit_t; e: entry_t);
begin
  links[u][e].used := false;
  undefine links[u][e].seq;
  undefine links[u][e].good;
  undefine links[u][e].bad;
end;

procedure drop_chunk(u: unit_t; seq: seq_t);
begin
  for e: entry_t do
    if links[u][e].used then
      if links[u][e].seq = seq then
        clear_entry(u, e);
      end;
    end;
  end;
end;

procedure free_slot(u: unit_t; s: slot_t);
begin
  units[u].slots[s].phase := FREE;
  undefine units[u].slots[s].seq;
  undefine units[u].slots[s].verdict;
  undefine units[u].slots[s].replays;
  undefine units[u].slots[s].queued;
  undefine units[u].slots[s].bad;
end;

-- Judge a finished pass
procedure judge(u: unit_t; s: slot_t);
begin
  if units[u].slots[s].bad then
    drop_chunk(u, units[u].slots[s].seq);
    if units[u].slots[s].replays < RETRY_LIMIT then
      units[u].slots[s].verdict := RETRY;
      units[u].slots[s].queued := true;
    else
      units[u].slots[s].verdict := FAILED;
      units[u].halted := true;
    end;
  else
    units[u].slots[s].verdict := CLEAN;
  end;
end;

startstate "reset"
begin
  for u: unit_t do
    units[u].next_open := 0;
    units[u].next_start := 0;
    units[u].halted := false;
    for s: slot_t do
      free_slot(u, s);
    end;
    for e: entry_t do
      clear_entry(u, e);
    end;
    next_out[u] := 0;
  end;
  faults := 0;
end;

ruleset u: unit_t; s: slot_t do

  -- Open a chunk with its first local beat
  rule "open"
    units[u].next_open < UNITS * ROUNDS
    & !units[u].halted
    & units[u].slots[s].phase = FREE
    & (!HOLD_AFTER_RETRY | !is_retrying(u))
  ==>
  begin
    units[u].slots[s].phase := OPEN;
    units[u].slots[s].seq := units[u].next_open;
    units[u].slots[s].verdict := NONE;
    units[u].slots[s].replays := 0;
    units[u].slots[s].queued := false;
    units[u].slots[s].bad := false;
    units[u].next_open := units[u].next_open + 1;
  end;

  -- Sent the pass's last beat into the link
  rule "send"
    units[u].slots[s].phase = RUN
    & (units[u].slots[s].verdict = RETRY
       | units[u].slots[s].verdict = FAILED
       | !link_full(u))
  ==>
  var placed: boolean;
  begin
    if units[u].slots[s].verdict = NONE | units[u].slots[s].verdict = CLEAN then
      placed := false;
      for e: entry_t do
        if !placed & !links[u][e].used then
          links[u][e].used := true;
          links[u][e].seq := units[u].slots[s].seq;
          links[u][e].good := false;
          links[u][e].bad := units[u].slots[s].bad;
          placed := true;
        end;
      end;
    end;
    units[u].slots[s].phase := OUT;
  end;

  -- Verdict of the pass, at most 15 cycles after its last beat entered the lanes
  rule "verdict"
    (units[u].slots[s].phase = RUN | units[u].slots[s].phase = OUT)
    & units[u].slots[s].verdict = NONE
  ==>
  begin
    judge(u, s);
  end;

  -- Start a replay from the hold slot and staging bank
  rule "replay"
    units[u].slots[s].phase = OUT
    & units[u].slots[s].queued
    & !is_running(u)
    & (REPLAY_FIRST | !has_open(u))
  ==>
  begin
    units[u].slots[s].phase := RUN;
    units[u].slots[s].queued := false;
    units[u].slots[s].replays := units[u].slots[s].replays + 1;
    units[u].slots[s].verdict := NONE;
    units[u].slots[s].bad := false;
  end;

  -- Inject a fault into a pass in the lanes
  rule "lane fault"
    units[u].slots[s].phase = RUN
    & units[u].slots[s].verdict = NONE
    & !units[u].slots[s].bad
    & u < FAULTY_UNITS
    & faults < FAULTS
  ==>
  begin
    units[u].slots[s].bad := true;
    faults := faults + 1;
  end;

  -- Parity error after a clean verdict, before the slot is given back
  rule "parity fault"
    units[u].slots[s].phase = OUT
    & units[u].slots[s].verdict = CLEAN
    & u < FAULTY_UNITS
    & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    units[u].slots[s].bad := true;
    judge(u, s);
  end;

  -- Give back the slot once the parity window has passed
  -- The window has a fixed length, so an older chunk on its first pass is given back first.
  rule "release"
    units[u].slots[s].phase = OUT
    & (units[u].slots[s].verdict = CLEAN | units[u].slots[s].verdict = FAILED)
    & !waits_older(u, s)
  ==>
  begin
    if units[u].slots[s].verdict = CLEAN then
      for e: entry_t do
        if links[u][e].used then
          if links[u][e].seq = units[u].slots[s].seq then
            links[u][e].good := true;
          end;
        end;
      end;
    end;
    free_slot(u, s);
  end;

  -- Admit the oldest opened chunk into the lanes
  rule "start"
    units[u].slots[s].phase = OPEN
    & units[u].slots[s].seq = units[u].next_start
    & !is_running(u)
    & !(REPLAY_FIRST & has_queued(u))
    & (step_of(units[u].slots[s].seq) = 0
       | (link_has(upstream_of(u), units[u].slots[s].seq - 1, true)
          & next_out[upstream_of(u)] = units[u].slots[s].seq - 1))
  ==>
  begin
    if step_of(units[u].slots[s].seq) != 0 then
      drop_chunk(upstream_of(u), units[u].slots[s].seq - 1);
      next_out[upstream_of(u)] := units[u].slots[s].seq;
    end;
    units[u].slots[s].phase := RUN;
    units[u].next_start := units[u].next_start + 1;
  end;

end;

-- Take the fully reduced chunk out of the reduce ring, in ring order
ruleset u: unit_t; e: entry_t do
  rule "deliver reduced"
    links[u][e].used
    & links[u][e].good
    & step_of(links[u][e].seq) = UNITS - 1
    & links[u][e].seq = next_out[u]
  ==>
  begin
    next_out[u] := links[u][e].seq + 1;
    clear_entry(u, e);
  end;
end;

-- Stop at the end of the run, or when a unit halts for software
rule "finished"
  (exists u: unit_t do units[u].halted end)
  | (forall u: unit_t do
       units[u].next_start = UNITS * ROUNDS
       & (forall s: slot_t do units[u].slots[s].phase = FREE end)
       & (forall e: entry_t do !links[u][e].used end)
     end)
==>
begin
end;

-- Properties

invariant "a bad sum never reaches the next unit"
  forall u: unit_t do
    forall e: entry_t do
      links[u][e].used -> !(links[u][e].good & links[u][e].bad)
    end
  end;

invariant "one chunk in the lanes"
  forall u: unit_t do
    !(units[u].slots[0].phase = RUN & units[u].slots[1].phase = RUN)
  end;

invariant "a slot holds one chunk"
  forall u: unit_t do
    (units[u].slots[0].phase != FREE & units[u].slots[1].phase != FREE)
    -> units[u].slots[0].seq != units[u].slots[1].seq
  end;

invariant "chunks start in ring order"
  forall u: unit_t do
    forall s: slot_t do
      units[u].slots[s].phase = OPEN -> units[u].slots[s].seq >= units[u].next_start
    end
  end;

invariant "a link holds one copy of a chunk"
  forall u: unit_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & links[u][e].used & links[u][f].used) -> links[u][e].seq != links[u][f].seq
      end
    end
  end;
