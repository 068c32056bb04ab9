# ----------------------------------------------------------------------------
# mutant_pdr.sby : PDR of a mutant miter
# ----------------------------------------------------------------------------
[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_rtlil proof.il
prep -top proof

[files]
proof.il
