# Four-state runs of the revision's benches that fail and stay in as listed misses
# plus-arguments	reason
+test=backpressure +seed=1	verdict latency over 24 cycles under back pressure (runs/latency-1.rst); the locked RTL misses the bound for some back-pressure patterns, and the patched bench's added process moves the simulator's random streams onto such a pattern
+test=backpressure +seed=2	verdict latency over 24 cycles under back pressure (runs/latency-1.rst), as for seed 1
