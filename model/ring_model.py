# Kelvin-ARU sequencer model

from dataclasses import dataclass, field

CLEAN = 0
RETRY = 1
REPLAY_CLEAN = 2
FAILED = 3
UNCHECKED = 4
PARITY_RETRY = 5
PARITY_FAILED = 6

CODE_NAMES = ["CLEAN", "RETRY", "REPLAY_CLEAN", "FAILED", "UNCHECKED",
              "PARITY_RETRY", "PARITY_FAILED"]

VERDICT_LATENCY = 15
PORT_LATENCY = 5
PARITY_WINDOW = 8
FIFO_DEPTH = 4
SLOTS = 2


@dataclass
class Chunk:
    """One chunk as the DMA delivers it, with the faults it will meet.

    lane_faults holds the pass numbers (0 is the first pass) whose lane sums
    are wrong. A staging fault makes every replay wrong. parity_faults maps a
    pass to "before" or "after" its verdict. upstream_from is the first cycle
    at which its upstream beats can arrive, and None if they never do."""
    size: int = 128
    lane_faults: set = field(default_factory=set)
    staging_fault: bool = False
    parity_faults: dict = field(default_factory=dict)
    unchecked: bool = False
    order_error: bool = False
    framing_error: bool = False
    upstream_from: int = 0


@dataclass
class Event:
    cycle: int
    code: int
    chunk_id: int
    error: int
    sequence: int


@dataclass
class Pass:
    """One pass of a chunk through the lanes, as the downstream port sees it."""
    sequence: int
    chunk_id: int
    replay: int
    start: int
    verdict: Event = None
    parity: Event = None
    drained: int = None
    window_closed: bool = False


class OpenChunk:
    def __init__(self, sequence, chunk, chunk_id, step, slot, index, limit):
        self.sequence = sequence
        self.chunk = chunk
        self.chunk_id = chunk_id
        self.step = step
        self.slot = slot
        self.index = index
        self.limit = limit
        self.local_beats = 0
        self.admitted = 0
        self.replays = 0
        self.retried = False
        self.final = False
        self.passes = []


class Sequencer:
    def __init__(self, chunks, ring_size=2, ring_pos=0, start_round=0,
                 retry_limit=1, restart_when_idle=False):
        self.pending = list(chunks)
        self.ring_size = ring_size
        self.ring_pos = ring_pos
        self.start_round = start_round
        self.retry_limit = retry_limit
        self.restart_when_idle = restart_when_idle

        self.round = start_round
        self.step = 0
        self.opened = 0
        self.slots = [None] * SLOTS
        self.in_progress = []
        self.replay_queue = []
        self.replay = None
        self.halted = False
        self.timers = []
        self.events = []
        self.passes = []
        self.log = []
        self.cycle = 0

    # Ring order

    def next_chunk_id(self):
        index = (self.ring_pos - self.step) % self.ring_size
        chunk_id = (self.round << 3) | index
        step = self.step
        self.step += 1
        if self.step == self.ring_size:
            self.step = 0
            self.round = (self.round + 1) % 32
        return chunk_id, step

    def restart(self):
        self.halted = False
        self.round = self.start_round
        self.step = 0
        self.note("restart")

    # Bookkeeping

    def note(self, text):
        self.log.append("%5d %s" % (self.cycle, text))

    def idle(self):
        return (all(s is None for s in self.slots) and not self.replay_queue
                and self.replay is None and not self.in_progress)

    def at(self, delay, kind, chunk, number):
        self.timers.append((self.cycle + delay, kind, chunk, number))

    def send(self, chunk, code, number):
        error = 0
        if chunk.step != 0 and code not in (PARITY_RETRY, PARITY_FAILED):
            error = (chunk.chunk.framing_error << 1) | chunk.chunk.order_error
        event = Event(self.cycle, code, chunk.chunk_id, error, chunk.sequence)
        self.events.append(event)
        self.note("event %s chunk %02x pass %d" % (CODE_NAMES[code],
                                                   chunk.chunk_id, number))
        return event

    def retry_or_fail(self, chunk, retry_code, fail_code):
        chunk.retried = True
        if chunk.replays >= chunk.limit:
            chunk.final = True
            self.halted = True
            return fail_code
        self.replay_queue.append(chunk)
        return retry_code

    def start_pass(self, chunk, number):
        record = Pass(chunk.sequence, chunk.chunk_id, number,
                      self.cycle + PORT_LATENCY)
        chunk.passes.append(record)
        self.passes.append(record)

    def end_pass(self, chunk, number):
        self.at(VERDICT_LATENCY, "verdict", chunk, number)
        if chunk.chunk.parity_faults.get(number) == "after":
            self.at(VERDICT_LATENCY + 2, "parity", chunk, number)
        else:
            self.at(PORT_LATENCY, "drained", chunk, number)

    # Timed work

    def verdict(self, chunk, number):
        faults = chunk.chunk
        bad_lanes = number in faults.lane_faults or (
            number > 0 and faults.staging_fault)
        if faults.parity_faults.get(number) == "before":
            code = self.retry_or_fail(chunk, RETRY, FAILED)
        elif faults.unchecked:
            chunk.final = True
            code = UNCHECKED
        elif bad_lanes:
            code = self.retry_or_fail(chunk, RETRY, FAILED)
        else:
            chunk.final = True
            code = REPLAY_CLEAN if number > 0 else CLEAN
        chunk.passes[number].verdict = self.send(chunk, code, number)
        self.release(chunk)

    def parity_after_verdict(self, chunk, number):
        # A pass already flagged is replayed anyway, so it gets no second event.
        if chunk.final and chunk.passes[number].verdict.code != FAILED:
            chunk.final = False
            code = self.retry_or_fail(chunk, PARITY_RETRY, PARITY_FAILED)
            chunk.passes[number].parity = self.send(chunk, code, number)
        self.drained(chunk, number)

    def drained(self, chunk, number):
        chunk.passes[number].drained = self.cycle
        self.at(PARITY_WINDOW, "window", chunk, number)

    def window(self, chunk, number):
        chunk.passes[number].window_closed = True
        self.release(chunk)

    def release(self, chunk):
        last = chunk.passes[-1]
        if chunk.final and last.window_closed and last.replay == chunk.replays:
            self.slots[chunk.slot] = None
            self.note("release slot %d chunk %02x" % (chunk.slot,
                                                      chunk.chunk_id))

    def run_timers(self):
        due = [t for t in self.timers if t[0] == self.cycle]
        self.timers = [t for t in self.timers if t[0] != self.cycle]
        order = {"verdict": 0, "parity": 1, "drained": 2, "window": 3}
        for _, kind, chunk, number in sorted(due, key=lambda t: order[t[1]]):
            if kind == "verdict":
                self.verdict(chunk, number)
            elif kind == "parity":
                self.parity_after_verdict(chunk, number)
            elif kind == "drained":
                self.drained(chunk, number)
            else:
                self.window(chunk, number)

    # Lanes

    def admit(self):
        head = self.in_progress[0] if self.in_progress else None

        # start a queued replay
        if self.replay is None and self.replay_queue:
            if head is None or head.admitted == 0:
                chunk = self.replay_queue.pop(0)
                chunk.replays += 1
                self.replay = [chunk, 0]
                self.note("replay %d of chunk %02x" % (chunk.replays,
                                                       chunk.chunk_id))

        # send one replay beat
        if self.replay is not None:
            chunk, sent = self.replay
            if sent == 0:
                self.start_pass(chunk, chunk.replays)
            self.replay[1] += 1
            if self.replay[1] == chunk.chunk.size:
                self.end_pass(chunk, chunk.replays)
                self.replay = None
            return

        # send one first-pass beat
        if head is None or head.local_beats <= head.admitted:
            return
        upstream = head.chunk.upstream_from
        if head.step != 0 and (upstream is None or self.cycle < upstream):
            return
        if head.admitted == 0:
            self.start_pass(head, 0)
        head.admitted += 1
        if head.admitted == head.chunk.size:
            self.end_pass(head, 0)
            self.in_progress.pop(0)

    # DMA

    def may_open(self):
        if not self.pending or self.halted or self.replay is not None:
            return False
        if self.replay_queue:
            return False
        return not any(c is not None and c.retried and not c.final
                       for c in self.slots)

    def deliver(self):
        if self.replay is not None:
            return
        buffered = sum(c.local_beats - c.admitted for c in self.in_progress)
        if buffered >= FIFO_DEPTH:
            return
        filling = [c for c in self.in_progress
                   if c.local_beats < c.chunk.size]
        if filling:
            filling[0].local_beats += 1
            return

        # open a new chunk
        free = [s for s in range(SLOTS) if self.slots[s] is None]
        if not free or not self.may_open():
            return
        chunk_id, step = self.next_chunk_id()
        chunk = OpenChunk(self.opened, self.pending.pop(0), chunk_id, step,
                          free[0], self.opened % 128, self.retry_limit)
        self.opened += 1
        self.slots[chunk.slot] = chunk
        self.in_progress.append(chunk)
        chunk.local_beats = 1
        self.note("open chunk %02x step %d slot %d index %d" % (
            chunk_id, step, chunk.slot, chunk.index))

    # Main loop

    def state(self):
        return (len(self.log), len(self.passes),
                sum(c.admitted + c.local_beats for c in self.in_progress),
                self.replay[1] if self.replay else -1)

    def waiting_for_upstream(self):
        return any(c.chunk.upstream_from is not None
                   and c.chunk.upstream_from > self.cycle
                   for c in self.in_progress)

    def run(self, limit=100000):
        """Run until every chunk is done ("done"), the unit stops HALTED with
        chunks left ("halted"), or nothing moves for 64 cycles ("stall")."""
        quiet = 0
        while self.cycle < limit:
            before = self.state()
            self.run_timers()
            self.admit()
            self.deliver()
            if self.halted and self.restart_when_idle and self.idle():
                self.restart()
            if self.idle() and not self.timers:
                if not self.pending:
                    return "done"
                if self.halted:
                    return "halted"
            busy = self.timers or self.waiting_for_upstream()
            quiet = 0 if busy or self.state() != before else quiet + 1
            if quiet > 64:
                self.note("stall")
                return "stall"
            self.cycle += 1
        return "stall"

    def downstream(self):
        """Chunk ids and replay numbers in the order they leave the unit."""
        return [(p.chunk_id, p.replay) for p in self.passes]


def link_occupancy(sequencer):
    """Largest number of chunks that a link must hold to deliver in order.

    The link holds a pass from its first beat until it is decided. A pass is
    decided as dropped at a flagged verdict or parity event, and as good at a
    clean verdict once its parity window has closed. Good passes leave in
    opening order, and a failed chunk counts as delivered (it is discarded)."""
    decisions = []
    for record in sequencer.passes:
        events = [e for e in (record.verdict, record.parity) if e is not None]
        if not events:
            raise ValueError("pass without verdict: chunk %02x" %
                             record.chunk_id)
        last = events[-1]
        if last.code in (RETRY, PARITY_RETRY):
            decisions.append((record, last.cycle, "drop"))
        elif last.code in (FAILED, PARITY_FAILED):
            decisions.append((record, last.cycle, "discard"))
        else:
            decisions.append((record, max(last.cycle,
                                          record.drained + PARITY_WINDOW),
                              "keep"))

    largest = 0
    delivered = 0
    held = []
    for cycle in sorted({d[0].start for d in decisions} |
                        {d[1] for d in decisions}):
        held += [d for d in decisions if d[0].start == cycle]
        largest = max(largest, len({d[0].sequence for d in held}))
        held = [d for d in held if not (d[1] <= cycle and d[2] == "drop")]

        # deliver decided passes in opening order
        progress = True
        while progress:
            progress = False
            for d in held:
                if d[0].sequence == delivered and d[1] <= cycle:
                    held.remove(d)
                    delivered += 1
                    progress = True
                    break
    return largest
