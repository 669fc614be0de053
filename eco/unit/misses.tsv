LANES=8	replay_beside_hold	step-0 chunk held behind a retry enters the lanes 6 cycles after its last beat, against 5 (runs/mutants-2.rst)
LANES=8	replay_early_verdict	the same with the retry sent sooner than the checker can (runs/mutants-2.rst)
