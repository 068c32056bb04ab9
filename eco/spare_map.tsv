# ----------------------------------------------------------------------------
# spare_map.tsv : spare cells and loads of the release 1.2 change
# ----------------------------------------------------------------------------
# gate rows: spare cell, new net, then pin=source. A source is a new net of
# this table, a pin (its net), or a pin with ^ (the net reached from the pin
# back through buffers and delay cells). An input not named stays on the
# cluster's tie net, which holds it low.
# load rows: the pin is taken from its net (or the buffer ahead of it on the
# same source net is) and joins the new net. With ~ the input of the
# inverter that drives that source net moves instead, so the inverter's own
# net and wiring carry the new value to the loads.

# r_I[0]: r0 | (r15 & ~r14 & ... & ~r1), from the flops' QN (= ~r). The
# last gate gives its complement, QN0 & ~(AND of the literals), to the
# inverter that already drives the lane and capture registers.
gate  spare_c43_nand2x1_0   eco_i_a1  A=u_round.r_i[1]$_DFF_P_/QN   B=u_round.r_i[2]$_DFF_P_/QN
gate  spare_c43_nand2x2_0   eco_i_a2  A=u_round.r_i[3]$_DFF_P_/QN   B=u_round.r_i[4]$_DFF_P_/QN
gate  spare_c43_aoi21x1_0   eco_i_a3  A1=u_round.r_i[5]$_DFF_P_/QN  A2=u_round.r_i[6]$_DFF_P_/QN
gate  spare_c15_nand2x1_0   eco_i_a4  A=u_round.r_i[7]$_DFF_P_/QN   B=u_round.r_i[8]$_DFF_P_/QN
gate  spare_c23_nand2x1_0   eco_i_a5  A=u_round.r_i[9]$_DFF_P_/QN   B=u_round.r_i[10]$_DFF_P_/QN
gate  spare_c23_nand2x2_0   eco_i_a6  A=u_round.r_i[11]$_DFF_P_/QN  B=u_round.r_i[12]$_DFF_P_/QN
gate  spare_c23_aoi21x1_0   eco_i_a7  A1=u_round.r_i[13]$_DFF_P_/QN A2=u_round.r_i[14]$_DFF_P_/QN
gate  spare_c43_nor2x1_0    eco_i_b1  A=eco_i_a1  B=eco_i_a2
gate  spare_c43_nor2x2_0    eco_i_b2  A=eco_i_a3  B=eco_i_a4
gate  spare_c23_nor2x1_0    eco_i_b3  A=eco_i_a5  B=eco_i_a6
gate  spare_c23_nor2x2_0    eco_i_b4  A=eco_i_a7  B=u_round.r_i[15]$_DFF_P_/QN
gate  spare_c15_nand2x2_0   eco_i_c1  A=eco_i_b1  B=eco_i_b2
gate  spare_c23_aoi22x1_0   eco_i_c2  A1=eco_i_b3 A2=eco_i_b4
gate  spare_c43_ao22x1_0    eco_i_r0n A1=u_round.r_i[0]$_DFF_P_/QN  A2=eco_i_c1  B1=u_round.r_i[0]$_DFF_P_/QN  B2=eco_i_c2
load  g_lane[2].u_lane.dac_data[0]$_DFF_P_/D~  eco_i_r0n
load  u_capture.out_sample_q[16]$_DFF_P_/D~    eco_i_r0n

# r_Q[0], the same
gate  spare_c07_nand2x1_0   eco_q_a1  A=u_round.r_q[1]$_DFF_P_/QN   B=u_round.r_q[2]$_DFF_P_/QN
gate  spare_c07_nand2x2_0   eco_q_a2  A=u_round.r_q[3]$_DFF_P_/QN   B=u_round.r_q[4]$_DFF_P_/QN
gate  spare_c07_aoi21x1_0   eco_q_a3  A1=u_round.r_q[5]$_DFF_P_/QN  A2=u_round.r_q[6]$_DFF_P_/QN
gate  spare_c15_aoi21x1_0   eco_q_a4  A1=u_round.r_q[7]$_DFF_P_/QN  A2=u_round.r_q[8]$_DFF_P_/QN
gate  spare_c15_aoi22x1_0   eco_q_a5  A1=u_round.r_q[9]$_DFF_P_/QN  A2=u_round.r_q[10]$_DFF_P_/QN
gate  spare_c27_nand2x1_0   eco_q_a6  A=u_round.r_q[11]$_DFF_P_/QN  B=u_round.r_q[12]$_DFF_P_/QN
gate  spare_c27_nand2x2_0   eco_q_a7  A=u_round.r_q[13]$_DFF_P_/QN  B=u_round.r_q[14]$_DFF_P_/QN
gate  spare_c07_nor2x1_0    eco_q_b1  A=eco_q_a1  B=eco_q_a2
gate  spare_c07_nor2x2_0    eco_q_b2  A=eco_q_a3  B=eco_q_a4
gate  spare_c15_nor2x1_0    eco_q_b3  A=eco_q_a5  B=eco_q_a6
gate  spare_c27_nor2x1_0    eco_q_b4  A=eco_q_a7  B=u_round.r_q[15]$_DFF_P_/QN
gate  spare_c07_aoi22x1_0   eco_q_c1  A1=eco_q_b1 A2=eco_q_b2
gate  spare_c26_nand2x1_0   eco_q_c2  A=eco_q_b3  B=eco_q_b4
gate  spare_c24_ao22x1_0    eco_q_r0n A1=u_round.r_q[0]$_DFF_P_/QN  A2=eco_q_c1  B1=u_round.r_q[0]$_DFF_P_/QN  B2=eco_q_c2
load  g_lane[0].u_lane.dac_data[0]$_DFF_P_/D~  eco_q_r0n
load  u_capture.out_sample_q[0]$_DFF_P_/D~     eco_q_r0n

# ID version 2: bit 4 loses the ID term, bit 5 gains it. Bit 30 of the
# read data is the ID term alone (ID decode and not in reset). The late
# reset reaches both bits through the capture decodes, so each new bit is
# built beside its old gate from that gate's inputs (^ and a pin name) and
# passes one AOI22 and one strong inverter: bit 4 is the old AO221 without
# its C input, the ID term, and bit 5 the old AND2 with the ID term added.
gate  spare_c20_aoi22x1_0   eco_id4_n A1=u_ctrl.local_rdata_q[4]$_DFF_P_/D^A1  A2=u_ctrl.local_rdata_q[4]$_DFF_P_/D^A2  B1=u_ctrl.local_rdata_q[4]$_DFF_P_/D^B1  B2=u_ctrl.local_rdata_q[4]$_DFF_P_/D^B2
gate  spare_c20_invx4_0     eco_id4   A=eco_id4_n
gate  spare_c19_aoi22x1_0   eco_id5_n A1=u_ctrl.local_rdata_q[5]$_DFF_P_/D^A  A2=u_ctrl.local_rdata_q[5]$_DFF_P_/D^B  B1=u_ctrl.local_rdata_q[30]$_DFF_P_/D^  B2=u_ctrl.local_rdata_q[30]$_DFF_P_/D^
gate  spare_c19_invx4_0     eco_id5   A=eco_id5_n
load  u_ctrl.local_rdata_q[4]$_DFF_P_/D   eco_id4
load  u_ctrl.local_rdata_q[5]$_DFF_P_/D   eco_id5
