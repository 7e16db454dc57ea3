# gates of release 1.3's fix on release 1.2's final netlist, as gate NAME KIND OUTPUT PIN=NET, and the
# release pins that move to their outputs, as move CELL PIN NET; a pin tied to 0 or 1 takes a tie slot,
# and near=CELL puts the gate on the nearest spare of its kind to that cell

# framer read index: the read ends at every index from the last read up
# net27185 is read_index == 96 at eco_parity_189, which ands it with the granted request for the release
# and the request; eco_parity_net_61 and eco_parity_net_91 are the inverted read_index[6] and [5] by the
# index flops, 370 um from eco_parity_189, so a buffer drives the way there
gate	read_end	nor2	upset_read_end	A=eco_parity_net_61	B=eco_parity_net_91	near=eco_parity_91
gate	read_end_buffer	bufx2	upset_read_end_buffer	A=upset_read_end	near=eco_parity_91
move	eco_parity_189	B	upset_read_end_buffer

# the read is over when its release comes back as column_last with the request low
# eco_parity_12 is the nand3 of READ (net25155), column_last and check_valid
gate	request_n	inv	upset_request_n	A=u_core._0647_	near=eco_parity_12
move	eco_parity_12	C	upset_request_n

# framer read error, from registers alone: READ, the request and an index above 96
# the compare of 96 lies inside the read end, so the index is above 96 where the two differ; the strong
# inverter takes it the 800 um from the index flops to the framer's control
gate	read_over_n	xnor2	upset_read_over_n	A=upset_read_end	B=net27185	near=eco_parity_91
gate	read_over	invx4	upset_read_over	A=upset_read_over_n	near=eco_parity_91
gate	reading	and2	upset_reading	A=net25155	B=u_core._0647_	near=u_core.u_out_framer.fsm_error$_DFF_PN0_

# framer byte index: the record, and its count, end at every index from the last byte up
# _0214_ is byte_index[4:2] == 0, _0153_ byte_index[1] & [0], _0156_ write_accept, and net23574
# !(write_accept & byte_index == 35) at frame_done's gate _2465_ (whose output also ends the state) and at
# the record count's gates _2314_ and _2315_
gate	byte_high	xnor2	upset_byte_high	A=u_core.u_out_framer._0214_	B=0	near=u_core.u_out_framer._1374_
gate	byte_accept	and2	upset_byte_accept	A=u_core.u_out_framer.byte_index[5]	B=u_core.u_out_framer._0156_	near=u_core.u_out_framer._1374_
gate	write_end_n	o21ai	upset_write_end_n	A1=u_core.u_out_framer._0153_	A2=upset_byte_high	B1=upset_byte_accept	near=u_core.u_out_framer._1374_
move	u_core.u_out_framer._2465_	B	upset_write_end_n
move	u_core.u_out_framer._2314_	B	upset_write_end_n
move	u_core.u_out_framer._2315_	A_N	upset_write_end_n
gate	byte_error	mux2	upset_byte_error	S=upset_write_end_n	A0=net23574	A1=0	near=u_core.u_out_framer._1374_

# framer error: state == 3 (_0227_ and _0155_ are !state[1] and !state[0]), or either error above
gate	errors_n	a21oi	upset_errors_n	A1=upset_read_over	A2=upset_reading	B1=upset_byte_error	near=u_core.u_out_framer.fsm_error$_DFF_PN0_
gate	framer_error	o21ai	upset_framer_error	A1=u_core.u_out_framer._0227_	A2=u_core.u_out_framer._0155_	B1=upset_errors_n	near=u_core.u_out_framer.fsm_error$_DFF_PN0_
move	u_core.u_out_framer.fsm_error$_DFF_PN0_	D	upset_framer_error

# framer check sum: cleared when a record starts as well as at a row end
# net27184 is !(idle & frame_start) and eco_parity_net_268 !(check_valid & check_row_end & net27184); the
# check sum's bits take their clear from 268, directly or through eco_parity_269 and its buffer, which
# also feeds parity_fail's gate eco_parity_409, and that keeps the old clear from a gate of its own
gate	sum_keep	mux2	upset_sum_keep	S=eco_parity_net_268	A0=0	A1=net27184	near=eco_parity_268
move	eco_parity_269	A	upset_sum_keep
move	eco_parity_436	B	upset_sum_keep
move	eco_parity_449	B	upset_sum_keep
move	eco_parity_455	B	upset_sum_keep
move	eco_parity_467	B	upset_sum_keep
gate	row_clear	xnor2	upset_row_clear	A=eco_parity_net_268	B=0	near=eco_parity_268
move	eco_parity_409	A2	upset_row_clear

# decoder iteration count: the chunk also ends at layer 15 of an iteration above its last
# _0014_ to _0016_ are iteration[0] to [2]; _1007_ is READ & position[3] & iteration == iterations - 1,
# from !READ (_0981_) and !position[3] (_0301_), and _2181_ ands it with the rest of the chunk's end
# (_0648_); over = iteration[2] | iteration[1] & iteration[0] & !iterations[2]. _1007_ comes from a
# nor4, whose inverter (an xnor2 with an input tied low, the inverter nearest to it whose pins are free)
# stands as near to it as the pool allows.
gate	count_low	mux2	upset_count_low	S=u_core.u_ldpc_dec.u_schedule.iterations[2]	A0=u_core.u_ldpc_dec._0014_	A1=0	near=u_core.u_ldpc_dec.u_schedule._2181_
gate	count_over_n	a22oi	upset_count_over_n	A1=u_core.u_ldpc_dec._0015_	A2=upset_count_low	B1=u_core.u_ldpc_dec._0016_	B2=1	near=u_core.u_ldpc_dec.u_schedule._2181_
gate	layer_n	or2	upset_layer_n	A=u_core._0981_	B=u_core.u_ldpc_dec.u_schedule._0301_	near=u_core.u_ldpc_dec.u_schedule._2181_
gate	chunk_over	nor2	upset_chunk_over	A=upset_layer_n	B=upset_count_over_n	near=u_core.u_ldpc_dec.u_schedule._2181_
gate	chunk_last_n	xnor2	upset_chunk_last_n	A=u_core.u_ldpc_dec.u_schedule._1007_	B=0	near=u_core.u_ldpc_dec.u_schedule._2180_
gate	chunk_end	o21ai	upset_chunk_end	A1=upset_layer_n	A2=upset_count_over_n	B1=upset_chunk_last_n	near=u_core.u_ldpc_dec.u_schedule._2181_
move	u_core.u_ldpc_dec.u_schedule._2181_	A1	upset_chunk_end

# decoder error: state == 3 (_0001_), or a chunk ended above its last iteration; the strong inverter
# drives the 270 um to the error flop
gate	decoder_error_n	a21oi	upset_decoder_error_n	A1=upset_chunk_over	A2=u_core.u_ldpc_dec.u_schedule._0648_	B1=u_core.u_ldpc_dec.u_schedule._0001_	near=u_core.u_ldpc_dec.u_schedule._2181_
gate	decoder_error	invx4	upset_decoder_error	A=upset_decoder_error_n	near=u_core.u_ldpc_dec.u_schedule._2181_
move	u_core.u_ldpc_dec.u_schedule.fsm_error$_DFF_PN0_	D	upset_decoder_error
