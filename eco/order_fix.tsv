# gates of release 1.4's fix on release 1.3's final netlist, as gate NAME KIND OUTPUT PIN=NET, and the
# release pins that move to their outputs, as move CELL PIN NET; a pin tied to 0 or 1 takes a tie slot,
# and near=CELL puts the gate on the nearest spare of its kind to that cell. Each gate names the spare
# that carries it, chosen from the free spares beside the scheduler (Physical design, section Metal-only
# fixes): the region gates on spare_c07 and spare_c51, 80 to 170 um from the region registers, the slot
# gates on spare_c52, and the error gates on spare_c14. A gate with two inputs on one net serves as the
# gate with one input less.

# slot order word: repaired when slot 0 or 1 is complete, none of the complete slots is the oldest and no
# burst is taken. _0098_ and _0096_ are ready[0] and ready[1], _0117_ is ready_found (the nand3 of the
# four inverted oldest terms) and u_core._1364_ is burst_take, the parser's and3 (net20409 buffers it).
# _0117_ comes from a nand3 of the lowest drive, which a spare buffer beside it relieves of the 240 um to
# the slot gates
gate	slot_found	buf	order_slot_found	A=u_core.u_burst_sched._0117_	near=spare_c07_buf_0
gate	slot_wait	a22oi	order_slot_wait	A1=order_slot_found	A2=order_slot_found	B1=u_core._1364_	B2=u_core._1364_	near=spare_c52_a22oi_0
gate	slot_repair_n	o21ai	order_slot_repair_n	A1=u_core.u_burst_sched._0098_	A2=u_core.u_burst_sched._0096_	B1=order_slot_wait	near=spare_c52_o21ai_0
gate	slot_repair	inv	order_slot_repair	A=order_slot_repair_n	near=spare_c52_inv_0

# slot_order[1] and [3] come from o21ai gates whose B1 is !_0190_ (through net24275 and its buffer _0192_);
# B1 low sets the bit, so both take !_0190_ & !repair
gate	slot_keep13	nor2	order_slot_keep13	A=u_core.u_burst_sched._0190_	B=order_slot_repair	near=spare_c52_nor2_0
move	u_core.u_burst_sched._3073_	B1	order_slot_keep13
move	u_core.u_burst_sched._3076_	B1	order_slot_keep13

# slot_order[2] comes from an a21o whose B1 (_0360_) sets the bit
gate	slot_set2	or2	order_slot_set2	A=u_core.u_burst_sched._0360_	B=order_slot_repair	near=spare_c52_or2_0
move	u_core.u_burst_sched._3072_	B1	order_slot_set2

# slot_order[4] comes from !(!slot_order[4] & _1370_ | _0176_), and the repair sets it by taking _1370_
# low. _1370_ is the parser's nand2 of burst_take, high with burst_take low, and the repair is low with
# burst_take high, so _1370_ & !repair is _1370_ xor repair, here the xnor2 of _1370_ and !repair, which it
# takes from the buffer towards the error gates, so that the o21ai drives its two neighbours alone.
gate	slot_set4	xnor2	order_slot_set4	A=u_core._1370_	B=order_slot_repair_far	near=spare_c07_xnor2_0
move	u_core.u_burst_sched._3075_	A2	order_slot_set4

# region order word: repaired when region 0 or 3 is held, none of the held regions is the oldest and no
# burst starts. _0211_ is held[0], _0121_ held[1], _0126_ held[2], and _0120_ and _0123_ are !held[0] and
# !held[3]; _0041_ and _0050_ are !region_order[0] and [1], so
# y0 = !(held[1] & region 1 before 0 | held[2] & region 2 before 0). _0212_ is
# held[3] & !(held[0] & region 0 before 3): where it is low, region 0 is the oldest exactly when
# held[0] & y0 and region 3 is not the oldest; where it is high, region 0 is not the oldest and region 3
# is exactly when neither region 1 nor 2 is held and before it, which with held[3] is _0214_ & _0213_
# (the o21ai gates !((region_order[4] | !held[3]) & held[1]) and the same of region 2). _0217_ and _0218_
# are the oldest terms of regions 1 and 2, and _0136_ is !new_go.
gate	region_y0	a22oi	order_region_y0	A1=u_core.u_burst_sched._0121_	A2=u_core.u_burst_sched._0041_	B1=u_core.u_burst_sched._0126_	B2=u_core.u_burst_sched._0050_	near=spare_c51_a22oi_1
gate	region_first0_n	nand2	order_region_first0_n	A=u_core.u_burst_sched._0211_	B=order_region_y0	near=spare_c51_nand2_0
gate	region_first3_n	nand2	order_region_first3_n	A=u_core.u_burst_sched._0214_	B=u_core.u_burst_sched._0213_	near=spare_c07_nand2_0
gate	region_ends_n	mux2	order_region_ends_n	S=u_core.u_burst_sched._0212_	A0=order_region_first0_n	A1=order_region_first3_n	near=spare_c07_mux2_0
gate	region_mid	nor2	order_region_mid	A=u_core.u_burst_sched._0217_	B=u_core.u_burst_sched._0218_	near=spare_c51_nor2_0
gate	region_found_n	and2	order_region_found_n	A=order_region_mid	B=order_region_ends_n	near=spare_c07_and2_0
gate	region_wait_n	o21ai	order_region_wait_n	A1=u_core.u_burst_sched._0136_	A2=0	B1=order_region_found_n	near=spare_c07_o21ai_1
gate	region_repair	a21oi	order_region_repair	A1=u_core.u_burst_sched._0120_	A2=u_core.u_burst_sched._0123_	B1=order_region_wait_n	near=spare_c07_a21oi_0

# region_order[1] and [3] take their enable from _1462_ (a nand2 and an o21ai, where low sets the bit);
# region_order[2], [4] and [5] take theirs from _1470_ (a nand2 and two o21ai gates), so the repair sets
# bit 5 as well, which leaves a total order whatever bit 0 holds. Both enables are nand gates of new_go,
# high with new_go low, and the repair is low with new_go high, so each enable & !repair is the enable
# xor repair.
gate	region_set13	xor2	order_region_set13	A=u_core.u_burst_sched._1462_	B=order_region_repair	near=spare_c07_xor2_0
move	u_core.u_burst_sched._3068_	B	order_region_set13
move	u_core.u_burst_sched._3066_	B1	order_region_set13
gate	region_set245	xor2	order_region_set245	A=u_core.u_burst_sched._1470_	B=order_region_repair	near=spare_c51_xor2_0
move	u_core.u_burst_sched._3065_	B	order_region_set245
move	u_core.u_burst_sched._3063_	B1	order_region_set245
move	u_core.u_burst_sched._3062_	B1	order_region_set245

# scheduler error: an illegal entry state (_1537_, the nand2 of the two entries' state[3] & state[2]) or
# either repair; each repair travels to the error gates through a spare buffer, the slot repair 640 um and
# the region repair 410 um
gate	slot_repair_far	bufx2	order_slot_repair_far	A=order_slot_repair_n	near=spare_c52_bufx2_0
gate	region_repair_far	bufx2	order_region_repair_far	A=order_region_repair	near=spare_c07_bufx2_0
gate	error_keep	a21oi	order_error_keep	A1=u_core.u_burst_sched._1537_	A2=u_core.u_burst_sched._1537_	B1=order_region_repair_far	near=spare_c14_a21oi_0
gate	error	nand2	order_error	A=order_error_keep	B=order_slot_repair_far	near=spare_c14_nand2_0
move	u_core.u_burst_sched.fsm_error$_DFF_PN0_	D	order_error
