# ----------------------------------------------------------------------------
# retiming_induction.sby : k-induction of a retiming miter
# ----------------------------------------------------------------------------
[options]
mode prove
depth @DEPTH@
timeout @TIMEOUT@

[engines]
smtbmc yices

[script]
read_rtlil proof.il
prep -top proof

[files]
proof.il
