-- Sequencer cycle by cycle

const
  CHUNKS: 3;
  BEATS: 3;
  FIFO_DEPTH: 2;
  PIPE_DEPTH: 2;
  OUTBUF_DEPTH: 3;
  VERDICT_DELAY: 3;
  PARITY_WINDOW: 2;
  RETRY_LIMIT: 2;
  FAULTS: 2;
  HOLD_AFTER_RETRY: true;
  REPLAY_FIRST: true;

type
  chunk_t: 0..CHUNKS - 1;
  chunk_count_t: 0..CHUNKS;
  beat_t: 0..BEATS - 1;
  beat_count_t: 0..BEATS;
  slot_t: 0..1;
  fifo_t: 0..FIFO_DEPTH - 1;
  pipe_t: 0..PIPE_DEPTH - 1;
  outbuf_t: 0..OUTBUF_DEPTH - 1;
  state_t: enum { FREE, OPEN, BUSY };
  verdict_t: enum { NONE, CLEAN, RETRY, FAILED };

  slot_r: record
    state: state_t;
    chunk: chunk_t;
    admitted: beat_count_t;
    replays: 0..3;
    queued: boolean;
    bad: boolean;
    timer: 0..VERDICT_DELAY;
    verdict: verdict_t;
    left: boolean;
    window: 0..PARITY_WINDOW;
  end;

  beat_r: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    bad: boolean;
  end;

var
  slots: array [slot_t] of slot_r;
  fifo: array [fifo_t] of beat_r;
  pipe: array [pipe_t] of beat_r;
  outbuf: array [outbuf_t] of beat_r;
  dma_chunk: chunk_count_t;
  dma_beat: beat_t;
  dma_slot: slot_t;
  admit_chunk: chunk_count_t;
  replay_active: boolean;
  replay_slot: slot_t;
  replay_beat: beat_t;
  staging_owner: array [slot_t] of chunk_t;
  sent_slot: slot_t;
  sent_beat: beat_t;
  sent_any: boolean;
  halted: boolean;
  faults: 0..FAULTS;

-- Table queries

function fifo_count(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i: fifo_t do
    if fifo[i].valid then n := n + 1; end;
  end;
  return n;
end;

function outbuf_count(): 0..OUTBUF_DEPTH;
var n: 0..OUTBUF_DEPTH;
begin
  n := 0;
  for i: outbuf_t do
    if outbuf[i].valid then n := n + 1; end;
  end;
  return n;
end;

function in_flight(): 0..PIPE_DEPTH + OUTBUF_DEPTH;
var n: 0..PIPE_DEPTH + OUTBUF_DEPTH;
begin
  n := outbuf_count();
  for i: pipe_t do
    if pipe[i].valid then n := n + 1; end;
  end;
  return n;
end;

function retrying(): boolean;
begin
  return exists s: slot_t do
    slots[s].state != FREE & (slots[s].queued | slots[s].replays > 0)
  end;
end;

function queued_slot_exists(): boolean;
begin
  return exists s: slot_t do slots[s].state = BUSY & slots[s].queued end;
end;

-- A chunk is in progress from its first admitted beat to its last
function chunk_in_progress(): boolean;
begin
  return exists s: slot_t do
    slots[s].state = OPEN & slots[s].admitted > 0 & slots[s].admitted < BEATS
  end;
end;

function open_slot_of(c: chunk_t): slot_t;
var found: slot_t;
begin
  found := 0;
  for s: slot_t do
    if slots[s].state = OPEN then
      if slots[s].chunk = c then found := s; end;
    end;
  end;
  return found;
end;

function chunk_is_open(c: chunk_t): boolean;
begin
  return exists s: slot_t do slots[s].state = OPEN & slots[s].chunk = c end;
end;

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.slot;
  undefine b.beat;
  undefine b.bad;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].chunk;
  undefine slots[s].admitted;
  undefine slots[s].replays;
  undefine slots[s].queued;
  undefine slots[s].bad;
  undefine slots[s].timer;
  undefine slots[s].verdict;
  undefine slots[s].left;
  undefine slots[s].window;
end;

procedure flag_pass(s: slot_t);
begin
  if slots[s].replays < RETRY_LIMIT then
    slots[s].verdict := RETRY;
    slots[s].queued := true;
  else
    slots[s].verdict := FAILED;
    halted := true;
  end;
end;

startstate "reset"
begin
  for s: slot_t do
    free_slot(s);
    undefine staging_owner[s];
  end;
  for i: fifo_t do clear_beat(fifo[i]); end;
  for i: pipe_t do clear_beat(pipe[i]); end;
  for i: outbuf_t do clear_beat(outbuf[i]); end;
  dma_chunk := 0;
  dma_beat := 0;
  undefine dma_slot;
  admit_chunk := 0;
  replay_active := false;
  undefine replay_slot;
  undefine replay_beat;
  undefine sent_slot;
  undefine sent_beat;
  sent_any := false;
  halted := false;
  faults := 0;
end;

-- One clock cycle. The inputs are the DMA's valid, upstream's valid, dn_ready and a fault.
ruleset dma_valid: boolean; up_valid: boolean; dn_ready: boolean; fault: 0..2 do
rule "cycle"
  !halted
==>
var
  head: beat_r;
  entering: beat_r;
  admitted: beat_r;
  s: slot_t;
  free_found: boolean;
  credit: boolean;
  done: boolean;
begin

  -- Send the head of the output buffer
  if dn_ready & outbuf[0].valid then
    head := outbuf[0];
    if sent_any & head.slot = sent_slot & head.beat != 0 then
      assert head.beat = sent_beat + 1 "beats of one pass leave in order";
    else
      assert head.beat = 0 "a pass starts at its first beat";
    end;
    sent_any := true;
    sent_slot := head.slot;
    sent_beat := head.beat;
    if fault = 2 & faults < FAULTS then
      faults := faults + 1;
      if slots[head.slot].verdict = NONE then
        slots[head.slot].bad := true;
      elsif slots[head.slot].verdict = CLEAN then
        flag_pass(head.slot);
      end;
    end;
    if head.beat = BEATS - 1 then
      slots[head.slot].left := true;
      slots[head.slot].window := PARITY_WINDOW;
    end;
    for i: outbuf_t do
      if i < OUTBUF_DEPTH - 1 then
        outbuf[i] := outbuf[i + 1];
      end;
    end;
    clear_beat(outbuf[OUTBUF_DEPTH - 1]);
  end;

  -- Count down verdicts and parity windows
  for t: slot_t do
    if slots[t].state = BUSY | slots[t].state = OPEN then
      if slots[t].timer > 0 then
        slots[t].timer := slots[t].timer - 1;
        if slots[t].timer = 0 then
          if slots[t].bad then
            flag_pass(t);
          else
            slots[t].verdict := CLEAN;
          end;
        end;
      elsif slots[t].left & slots[t].window > 0 then
        slots[t].window := slots[t].window - 1;
      end;
    end;
  end;

  -- Move the lane pipeline and write the output buffer
  entering := pipe[PIPE_DEPTH - 1];
  for i: pipe_t do
    if i > 0 then
      pipe[PIPE_DEPTH - i] := pipe[PIPE_DEPTH - i - 1];
    end;
  end;
  clear_beat(pipe[0]);
  if entering.valid then
    assert outbuf_count() < OUTBUF_DEPTH "a credit covers every beat";
    done := false;
    for i: outbuf_t do
      if !done & !outbuf[i].valid then
        outbuf[i] := entering;
        done := true;
      end;
    end;
    if entering.beat = BEATS - 1 then
      slots[entering.slot].timer := VERDICT_DELAY;
    end;
  end;

  -- Admit one beat into the lanes
  credit := in_flight() < OUTBUF_DEPTH;
  clear_beat(admitted);
  if replay_active then
    if credit then
      assert staging_owner[replay_slot] = slots[replay_slot].chunk "a replay reads its own chunk";
      admitted.valid := true;
      admitted.slot := replay_slot;
      admitted.beat := replay_beat;
      admitted.bad := false;
      if replay_beat = BEATS - 1 then
        replay_active := false;
        undefine replay_slot;
        undefine replay_beat;
      else
        replay_beat := replay_beat + 1;
      end;
    end;
  -- A replay waits for its chunk's earlier pass to leave, so the pass's last beat is not
  -- mistaken for the replay's.
  elsif queued_slot_exists()
        & !chunk_in_progress()
        & (REPLAY_FIRST | admit_chunk = CHUNKS | !chunk_is_open(admit_chunk))
        & (forall t: slot_t do !(slots[t].state = BUSY & slots[t].queued & !slots[t].left) end) then
    done := false;
    for t: slot_t do
      if !done & slots[t].state = BUSY & slots[t].queued then
        slots[t].queued := false;
        slots[t].replays := slots[t].replays + 1;
        slots[t].verdict := NONE;
        slots[t].bad := false;
        slots[t].left := false;
        slots[t].window := 0;
        replay_active := true;
        replay_slot := t;
        replay_beat := 0;
        done := true;
      end;
    end;
  elsif admit_chunk < CHUNKS & credit & fifo[0].valid then
    if chunk_is_open(admit_chunk) & (up_valid | admit_chunk = 0) then
      s := open_slot_of(admit_chunk);
      assert fifo[0].slot = s "the FIFO head belongs to the admitted chunk";
      admitted := fifo[0];
      for i: fifo_t do
        if i < FIFO_DEPTH - 1 then
          fifo[i] := fifo[i + 1];
        end;
      end;
      clear_beat(fifo[FIFO_DEPTH - 1]);
      slots[s].admitted := slots[s].admitted + 1;
      if slots[s].admitted = BEATS then
        slots[s].state := BUSY;
        admit_chunk := admit_chunk + 1;
      end;
    end;
  end;
  if admitted.valid then
    if fault = 1 & faults < FAULTS then
      faults := faults + 1;
      slots[admitted.slot].bad := true;
    end;
    pipe[0] := admitted;
  end;

  -- Take a local beat from the DMA, opening a chunk on its first beat
  -- dma_ready is low during a replay, so staging never sees a read and a write in one cycle.
  if dma_valid & !replay_active & dma_chunk < CHUNKS & fifo_count() < FIFO_DEPTH then
    if dma_beat = 0 then
      free_found := false;
      if !(HOLD_AFTER_RETRY & retrying()) then
        for t: slot_t do
          if !free_found & slots[t].state = FREE then
            free_found := true;
            dma_slot := t;
          end;
        end;
      end;
      if free_found then
        slots[dma_slot].state := OPEN;
        slots[dma_slot].chunk := dma_chunk;
        slots[dma_slot].admitted := 0;
        slots[dma_slot].replays := 0;
        slots[dma_slot].queued := false;
        slots[dma_slot].bad := false;
        slots[dma_slot].timer := 0;
        slots[dma_slot].verdict := NONE;
        slots[dma_slot].left := false;
        slots[dma_slot].window := 0;
      end;
    else
      free_found := true;
    end;
    if free_found then
      staging_owner[dma_slot] := dma_chunk;
      done := false;
      for i: fifo_t do
        if !done & !fifo[i].valid then
          fifo[i].valid := true;
          fifo[i].slot := dma_slot;
          fifo[i].beat := dma_beat;
          fifo[i].bad := false;
          done := true;
        end;
      end;
      if dma_beat = BEATS - 1 then
        dma_beat := 0;
        dma_chunk := dma_chunk + 1;
        undefine dma_slot;
      else
        dma_beat := dma_beat + 1;
      end;
    end;
  end;

  -- Give back slots whose final verdict is out and whose window has passed
  for t: slot_t do
    if slots[t].state = BUSY then
      if (slots[t].verdict = CLEAN | slots[t].verdict = FAILED)
         & slots[t].left & slots[t].window = 0 & !slots[t].queued then
        free_slot(t);
      end;
    end;
  end;

end;
end;

-- Stop once a chunk has failed, for software to restart the ring
rule "halted"
  halted
==>
begin
end;

-- Properties

invariant "a slot is given back only after its final verdict"
  forall t: slot_t do
    slots[t].state = FREE -> !(replay_active & replay_slot = t)
  end;

invariant "the FIFO holds beats of open chunks only"
  forall i: fifo_t do
    fifo[i].valid -> slots[fifo[i].slot].state = OPEN
  end;

invariant "beats in flight belong to held slots"
  (forall i: pipe_t do pipe[i].valid -> slots[pipe[i].slot].state != FREE end)
  & (forall i: outbuf_t do outbuf[i].valid -> slots[outbuf[i].slot].state != FREE end);

liveness "every chunk is finished"
  halted
  | (dma_chunk = CHUNKS & admit_chunk = CHUNKS & !replay_active
     & (forall t: slot_t do slots[t].state = FREE end));
