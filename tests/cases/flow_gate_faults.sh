#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flow_gate_faults.sh : planted faults that flow_gate.py must catch
# ----------------------------------------------------------------------------
set -u
report=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
: > "$work/pending"
status=0

# One router violation, unlisted
sed 's/^router_violations .*/router_violations 3/' "$report" > "$work/drc.rpt"
if python3 scripts/flow_gate.py "$work/drc.rpt" "$work/pending" > "$work/drc.log"; then
    echo "flow_gate_faults: router violation not caught"; status=1
else
    grep 'router_violations' "$work/drc.log"
fi

# A missing figure
grep -v '^hold_wns_fast_ps' "$report" > "$work/short.rpt"
if python3 scripts/flow_gate.py "$work/short.rpt" "$work/pending" > "$work/short.log"; then
    echo "flow_gate_faults: missing figure not caught"; status=1
else
    grep 'missing' "$work/short.log"
fi

# An unparsed line
{ cat "$report"; echo "setup_wns_slow_ps -12 ps"; } > "$work/bad.rpt"
if python3 scripts/flow_gate.py "$work/bad.rpt" "$work/pending" > "$work/bad.log" 2>&1; then
    echo "flow_gate_faults: unparsed line not caught"; status=1
else
    cat "$work/bad.log"
fi

echo "flow_gate_faults: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
