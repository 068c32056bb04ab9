# ----------------------------------------------------------------------------
# spare_registers.tsv : registers of the release 2.1 change on spare flops
# ----------------------------------------------------------------------------
# One row for each register of the patched RTL that the change places on a
# spare flop of eco/spare_map.tsv: the register, the flop, and its output
# pin with the sense of that pin. Every spare flop stores the register's own
# value, so its QN pin carries the complement.
# register                flop                pin   sense
u_round.saturated_i_q     spare_c15_flop_0    QN    inverted
u_round.saturated_q_q     spare_c43_flop_0    QN    inverted
u_capture.clip_i_q        spare_c38_flop_0    QN    inverted
u_capture.clip_q_q        spare_c38_flop_1    QN    inverted
