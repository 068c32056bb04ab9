# ----------------------------------------------------------------------------
# mutant_induction.sby : k-induction of a mutant miter with its invariant
# ----------------------------------------------------------------------------
[options]
mode prove
depth 2
timeout 1200

[engines]
smtbmc yices

[script]
read_rtlil proof.il
prep -top proof

[files]
proof.il
