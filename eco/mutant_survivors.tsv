taken_queued_chunk	equivalent: a closed upstream context implies an empty upstream queue (doc/verification.rst)
replay_without_hold	open: needs a replay that could start in the cycle of a held chunk's first beat; no test reaches it
up_single_one_short	open: needs the credit count at exactly 4 when a one-beat upstream chunk's beat is taken with its context opening
last_idle_no_single	open: needs a one-beat upstream chunk taken into a closed context with the output buffer nearly full
dma_fire_plain_never	open: needs a step-0 last beat right behind its predecessor after an empty DMA input register, at one credit count
