taken_queued_chunk	proved: eco/prove_mutants.sh, sequencer with its upstream input equal to the original at LANES 16 and 8, from one arbitrary start state with reset in the first cycle, scan controls 0 and the upstream data path left out, every other input free (runs/mutants-2.rst)
up_single_one_short	open: unit test single_behind_final reaches the state at LANES 16 (credit count 4 as a one-beat chunk is taken behind a final beat) and the mutant raises up_ready a cycle early there, but the upstream input then holds at most two beats ahead of the partner, so the beat keeps its entries and no check fails; not reached at LANES 8; not equivalent, since up_ready differs
