# ----------------------------------------------------------------------------
# eco_splice.py : changed nets' wiring spliced into the patched DEF
# ----------------------------------------------------------------------------
"""Usage: eco_splice.py PATCHED_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF

Every net of CHANGED_NETS takes its entry, with its wiring, from the
scratch session's DEF; every other line of the patched DEF is kept as it is.
Vias that the new wiring uses and the patched DEF lacks are added to its
VIAS section.
"""

import re
import sys


def sections(lines):
    """Start and end line of each top-level section."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS)\s+(\d+)\s*;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = index
    return found


def entries(lines, start, end):
    """Entries of a section as (name, first line, last line)."""
    result = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise SystemExit(f"splice: unparsed line {index + 1}: {lines[index].rstrip()}")
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"splice: entry {name} has no end")
        result.append((name, first, index))
        index += 1
    return result


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched = open(sys.argv[1]).read().splitlines(keepends=True)
    scratch = open(sys.argv[2]).read().splitlines(keepends=True)
    changed = {line.strip() for line in open(sys.argv[3]) if line.strip()}

    patched_sections = sections(patched)
    scratch_sections = sections(scratch)
    for name in ("VIAS", "NETS"):
        for label, found in (("patched", patched_sections), ("scratch", scratch_sections)):
            if name not in found or found[name][1] is None:
                raise SystemExit(f"splice: no {name} section in the {label} DEF")

    new_entries = {}
    start, end = scratch_sections["NETS"]
    for name, first, last in entries(scratch, start, end):
        if name in changed:
            new_entries[name] = scratch[first:last + 1]
    missing = changed - set(new_entries)
    if missing:
        raise SystemExit(f"splice: {len(missing)} changed nets not in the scratch DEF: {sorted(missing)[:5]}")

    # Vias
    def via_table(lines, found):
        start, end = found["VIAS"]
        return {name: lines[first:last + 1] for name, first, last in entries(lines, start, end)}

    patched_vias = via_table(patched, patched_sections)
    scratch_vias = via_table(scratch, scratch_sections)
    added_vias = []
    tokens = set()
    for lines in new_entries.values():
        tokens.update("".join(lines).split())
    for via in scratch_vias:
        if via in tokens and via not in patched_vias:
            added_vias.append(via)
    for via in scratch_vias:
        if via in tokens and via in patched_vias and patched_vias[via] != scratch_vias[via]:
            raise SystemExit(f"splice: via {via} differs between the two DEFs")

    # Nets
    start, end = patched_sections["NETS"]
    replaced = 0
    output = []
    nets = entries(patched, start, end)
    position = start + 1
    body = []
    for name, first, last in nets:
        body.extend(patched[position:first])
        if name in changed:
            if pins("".join(patched[first:last + 1])) != pins("".join(new_entries[name])):
                raise SystemExit(f"splice: net {name} has other pins in the scratch DEF")
            body.extend(new_entries[name])
            replaced += 1
        else:
            body.extend(patched[first:last + 1])
        position = last + 1
    body.extend(patched[position:end])
    if replaced != len(changed):
        raise SystemExit(f"splice: {replaced} of {len(changed)} changed nets found in the patched DEF")

    via_start, via_end = patched_sections["VIAS"]
    via_lines = []
    for via in added_vias:
        via_lines.extend(scratch_vias[via])
    count = len(patched_vias) + len(added_vias)
    output.extend(patched[:via_start])
    output.append(f"VIAS {count} ;\n")
    output.extend(patched[via_start + 1:via_end])
    output.extend(via_lines)
    output.extend(patched[via_end:start + 1])
    output.extend(body)
    output.extend(patched[end:])

    with open(sys.argv[4], "w") as handle:
        handle.writelines(output)
    print(f"splice: {replaced} nets spliced, {len(added_vias)} vias added, {sys.argv[4]}")


if __name__ == "__main__":
    main()
