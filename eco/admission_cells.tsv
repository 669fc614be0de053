# Admission terms of a normal beat with the replay hold, built by hand for depth
# admit_full = midchunk | replay_queue_count == 0 | replay_hold, with
# replay_hold = head_valid & (head_origin ? ~dma_active : ~context_valid & up_queue_count == 0),
# feeds the replay start. The admission gate of a normal beat reads head_valid itself, so it takes
# admit_allowed, the same term without head_valid. The late up_queue_count outputs enter the last
# gate of each term directly.
# cell	master	pins
eco_admit_head_valid	INVx1_ASAP7_75t_SL	A=head_valid_n Y=eco_admit_head_valid_y
eco_admit_head_origin	INVx1_ASAP7_75t_SL	A=head_origin_n Y=eco_admit_head_origin_y
eco_admit_midchunk	INVx1_ASAP7_75t_SL	A=midchunk_n Y=eco_admit_midchunk_y
eco_admit_early	AO222x2_ASAP7_75t_SL	A1=replay_queue_count_n[0] A2=replay_queue_count_n[1] B1=eco_admit_head_origin_y B2=dma_active_n C1=eco_admit_midchunk_y C2=eco_admit_midchunk_y Y=eco_admit_early_y
eco_admit_upstream	AND2x2_ASAP7_75t_SL	A=head_origin_n B=context_valid_n Y=eco_admit_upstream_y
eco_admit_allowed	AO31x2_ASAP7_75t_SL	A1=up_queue_count_n[0] A2=up_queue_count_n[1] A3=eco_admit_upstream_y B=eco_admit_early_y Y=admit_allowed
eco_admit_full_early	AO322x2_ASAP7_75t_SL	A1=eco_admit_head_valid_y A2=eco_admit_head_origin_y A3=dma_active_n B1=replay_queue_count_n[0] B2=replay_queue_count_n[1] C1=eco_admit_midchunk_y C2=eco_admit_midchunk_y Y=eco_admit_full_early_y
eco_admit_full_upstream	AND3x1_ASAP7_75t_SL	A=eco_admit_head_valid_y B=head_origin_n C=context_valid_n Y=eco_admit_full_upstream_y
eco_admit_full	AO31x2_ASAP7_75t_SL	A1=up_queue_count_n[0] A2=up_queue_count_n[1] A3=eco_admit_full_upstream_y B=eco_admit_full_early_y Y=admit_full
