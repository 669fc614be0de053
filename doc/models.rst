==============================
Ring and sequencer models
==============================

The ordering and ownership rules of the ring are checked by two small Murphi
models in model/murphi. You run them with ``make model``, which builds each
configuration with rumur, compiles the verifier with ``-O2 -mcx16`` and runs
it. The run prints one line for each configuration and ends with a count of
passed and failed checks. It is not part of CI. Every configuration finishes
in well under five minutes (the largest, three units, takes about 40 seconds on
four threads).

Ring model
==========

model/murphi/ring.m works at chunk level. It holds two units (three in one
configuration), each with two slots, and the link from each unit to the next.
A link buffers two chunks, keeps each chunk until the sender gives back its
slot with a clean verdict, drops a chunk whose pass is retried, delivers
chunks in ring order and takes the reduced chunk of the last step out of the
ring. Faults are a wrong sum in the lanes or a parity error in the output
buffer after a clean verdict, up to the configured number. The model checks
these properties:

* A bad sum never becomes deliverable to the next unit.
* Each unit has at most one pass in its lanes, and its two slots hold
  different chunks.
* Chunks start in ring order, and a link holds one copy of a chunk.
* No reachable state is stuck, unless a unit has halted on a failed chunk and
  waits for software.

Two configurations take a rule away and must find a deadlock:

* Without the rule that holds back newer chunks after a retry, a chunk
  retried twice is overtaken by two newer chunks that fill the link.
* Without the rule that lets a replay go ahead of an opened chunk that has
  admitted nothing, two units that retry at the same step wait for each other.

Writing the model settled one rule. Holding back newer chunks until the
retried chunk's final verdict is not enough. A parity error in the window of
a clean replay asks for another replay, and a chunk opened in that window
fills the link first. A retried chunk therefore holds back newer chunks until
it has given back its slot. The testbench run ``+test=inject`` carries both
counterexamples as directed tests.

Sequencer model
===============

model/murphi/sequencer.m follows one unit cycle by cycle, with three chunks
of three beats, two slots and banks, a local FIFO of two beats, a lane
pipeline of two stages, an output buffer of three entries with credits, a
verdict three cycles after a pass's last beat is written, a parity window of
two cycles and the replay queue. The DMA, upstream, ``dn_ready`` and the
faults are free inputs in every cycle. It is run at ``RETRY_LIMIT`` 0 and 2
and checks these properties:

* Beats of one pass leave in order, and passes do not interleave.
* Every beat in the lanes or the output buffer has a credit and belongs to a
  held slot, and the FIFO holds beats of open chunks only.
* A replay reads the staging bank of its own chunk, and a slot is never given
  back while it is replayed.
* From every state the run can still finish every chunk, unless the unit has
  halted.

Writing this model settled that a replay starts only once the earlier pass of
its chunk has left the output buffer, so that the release logic cannot take
that pass's last beat for the replay's.

What the models leave out
=========================

The sizes are cut down to keep each run short: chunks of two or three beats,
a two-beat FIFO instead of four, two pipeline stages instead of four and three
output buffer entries instead of eight. The ring model has no timing, so it
allows every order of verdicts, sends and releases except that a chunk on its
first pass is given back before a newer one, as the fixed parity window
ensures. Neither model covers register writes in mid-traffic, resets,
``LANES`` = 8, order or framing errors, or the checksum arithmetic. The link
is modelled by its stated rules, not by any implementation of it.
