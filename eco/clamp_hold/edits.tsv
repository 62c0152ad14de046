# instance	pin	net
spare_08_o21ai_1_0	A1	u_pwr_seq.iso_n_q
spare_08_o21ai_1_0	A2	net12608
spare_08_o21ai_1_0	B1	net10991
spare_08_inv_4_0	A	spare_08_o21ai_1_0_Y
_2433_	X	-
spare_08_inv_4_0	Y	_0097_
spare_07_a21o_1_0	A1	_0732_
spare_07_a21o_1_0	A2	_0681_
u_pkt_tx.rsp_word1[8]$_DFF_PP0_	D	spare_07_a21o_1_0_X
spare_07_mux2_1_0	A0	_0742_
spare_07_mux2_1_0	A1	_0681_
spare_07_mux2_1_0	S	_0682_
u_pkt_tx.rsp_word1[9]$_DFF_PP0_	D	spare_07_mux2_1_0_X
spare_07_nor2_2_0	A	_0749_
spare_07_nor2_2_0	B	_0682_
spare_07_inv_2_0	A	spare_07_nor2_2_0_Y
u_pkt_tx.rsp_word1[10]$_DFF_PP0_	D	spare_07_inv_2_0_Y
