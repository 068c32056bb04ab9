# ----------------------------------------------------------------------------
# retiming_bmc.sby : bounded search of a retiming miter for a trace
# ----------------------------------------------------------------------------
[options]
mode bmc
depth @DEPTH@
timeout @TIMEOUT@

[engines]
smtbmc yices

[script]
read_rtlil proof.il
prep -top proof

[files]
proof.il
