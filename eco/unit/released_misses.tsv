apb_reset:read	The bridge clears its answer on the APB reset before the slave is reset, so 67 of 260 completed reads return 0 without PSLVERR
apb_reset:refused_write	The same window lets 335 of 1300 completed refused writes end without PSLVERR
verdict_bound:held_link	The step-0 chunk 09 is accepted behind the upstream chunk 00 that the link holds and gets its verdict 97 cycles after its last beat
verdict_bound:backpressure	Last beats are accepted behind a held upstream chunk or without free output entries, and 408 of 4073 chunks exceed 24 cycles (worst 118)
