# Registers whose data input the verdict latency patch gates
# field	register	gate	use
UP_READY	up_input.ready$_DFF_P_	eco_latency_up_input_gate	upstream ready
DMA_READY	dma_input.ready$_DFF_P_	eco_latency_dma_input_gate	DMA ready
