# Patch of the counter clear change, on the frozen routed netlist
# reset: the synchronized core reset, active high
reset	_027584_
# counter	register	increment	keep
0	regfile.counter[0][0]$_DFFE_PP_	sequencer.chunk_opened$_DFF_P_	net3621
1	regfile.counter[1][0]$_DFFE_PP_	verdict.cnt_clean_inc$_DFF_P_	net3623
2	regfile.counter[2][0]$_DFFE_PP_	verdict.cnt_retry_inc$_DFF_P_	net3620
3	regfile.counter[3][0]$_DFFE_PP_	verdict.cnt_failed_inc$_DFF_P_	_039144_
4	regfile.counter[4][0]$_DFFE_PP_	verdict.cnt_unchecked_inc$_DFF_P_	_039155_
5	regfile.counter[5][0]$_DFFE_PP_	verdict.cnt_framing_inc$_DFF_P_	_039176_
6	regfile.counter[6][0]$_DFFE_PP_	verdict.cnt_order_inc$_DFF_P_	_039160_
7	regfile.counter[7][0]$_DFFE_PP_	verdict.cnt_parity_inc$_SDFF_PP0_	net3622
