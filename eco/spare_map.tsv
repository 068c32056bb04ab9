# ----------------------------------------------------------------------------
# spare_map.tsv : spare cells and flops of the release 2.1 change
# ----------------------------------------------------------------------------
# gate rows: spare cell, new net, then pin=source. flop rows: spare flop,
# then D=source; its QN net keeps its scan link and gains the loads that
# name it. A source is a new net of this table, a pin (its net), or a pin
# with ^ (the net reached from the pin back through buffers). An input not
# named stays on the cluster's tie net, which holds it low.
# load rows: the pin is taken from its net (or the buffer ahead of it on the
# same source net is) and joins the new net; with ! the pin itself is.

# Clip of the I sample at the rounding stage, beside u_round. The flop
# carries the saturation select one stage (QN = not saturated). The AND5
# pair and the inverter are the -32768 detect of the lane and capture bit 0:
# clip = saturated OR (r15 AND r14..r1 = 0 AND NOT r0).
flop  spare_c15_flop_0      D=rebuffer4926/Y
gate  spare_c15_nand2x1_0   eco_i_low_n     A=_47399_/Y  B=_47402_/Y
gate  spare_c15_nor2x1_0    eco_i_min       A=eco_i_low_n  B=_47403_/Y
gate  spare_c15_invx1_0     eco_i_sat       A=spare_c15_flop_0/QN
gate  spare_c15_nor2x2_0    eco_i_clip_n    A=eco_i_min  B=eco_i_sat
gate  spare_c15_bufx4f_0    eco_i_clip_nb   A=eco_i_clip_n

# Clip of the Q sample, the same
flop  spare_c43_flop_0      D=rebuffer4851/Y
gate  spare_c43_nand2x1_0   eco_q_low_n     A=_47378_/Y  B=_47381_/Y
gate  spare_c43_nor2x1_0    eco_q_min       A=eco_q_low_n  B=_47382_/Y
gate  spare_c43_invx1_0     eco_q_sat       A=spare_c43_flop_0/QN
gate  spare_c43_nor2x2_0    eco_q_clip_n    A=eco_q_min  B=eco_q_sat
gate  spare_c43_bufx4f_0    eco_q_clip_nb   A=eco_q_clip_n

# Flags beside the capture control. set = clip AND line_enable_q[24], and
# next = (not reset and not start) AND (flag OR set). The clear term is
# built from the not-in-reset net and the inverted start of the capture,
# because the existing clear net of the triggered flag runs on M7.
flop  spare_c38_flop_0      D=eco_i_next
flop  spare_c38_flop_1      D=eco_q_next
gate  spare_c38_nor2x1_0    eco_i_set       A=eco_i_clip_nb  B=u_capture.line_enable_q[24]$_DFF_P_/QN
gate  spare_c38_nor2x2_0    eco_q_set       A=eco_q_clip_nb  B=u_capture.line_enable_q[24]$_DFF_P_/QN
gate  spare_c38_invx1_0     eco_i_flag      A=spare_c38_flop_0/QN
gate  spare_c38_invx2_0     eco_q_flag      A=spare_c38_flop_1/QN
gate  spare_c38_nand2x1_0   eco_clear       A=rebuffer6005/Y  B=_77907_/Y
gate  spare_c38_aoi21x1_0   eco_i_hold_n    A1=eco_i_flag  A2=eco_i_flag  B=eco_i_set
gate  spare_c38_aoi22x1_0   eco_i_next      A1=eco_clear  A2=eco_clear  B1=eco_i_hold_n  B2=eco_i_hold_n
gate  spare_c19_aoi21x1_0   eco_q_hold_n    A1=eco_q_flag  A2=eco_q_flag  B=eco_q_set
gate  spare_c19_aoi22x1_0   eco_q_next      A1=eco_clear  A2=eco_clear  B1=eco_q_hold_n  B2=eco_q_hold_n

# CAP_STATUS bits 5 and 6: the status decode and the not-in-reset term of
# bit 4 (wrapped) select the flag, ORed into each bit's old term.
gate  spare_c19_nand2x1_0   eco_status_n    A=_77252_/Y  B=rebuffer6005/Y
gate  spare_c19_nor2x1_0    eco_rd5_flag    A=eco_status_n  B=spare_c38_flop_0/QN
gate  spare_c19_nor2x2_0    eco_rd5_n       A=_77278_/Y  B=eco_rd5_flag
gate  spare_c19_invx2_0     eco_rd5         A=eco_rd5_n
load  u_ctrl.local_rdata_q[5]$_DFF_P_/D     eco_rd5

gate  spare_c20_nor2x1_0    eco_rd6_flag    A=eco_status_n  B=spare_c38_flop_1/QN
gate  spare_c20_ao22x1_0    eco_rd6         A1=_77280_/Y  A2=_77280_/Y  B1=eco_rd6_flag  B2=eco_rd6_flag
load  u_ctrl.local_rdata_q[6]$_DFF_P_/D     eco_rd6

# ID version 3: bit 4 gains the ID term that bit 5 already carries. The
# term joins behind the hold cell of bit 4, whose input net runs on M7.
gate  spare_c20_nor2x2_0    eco_rd4_n       A=hold12066/Y  B=_77277_/Y
gate  spare_c20_invx2_0     eco_rd4         A=eco_rd4_n
load  u_ctrl.local_rdata_q[4]$_DFF_P_/D!    eco_rd4
