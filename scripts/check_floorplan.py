#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import gzip
import re
import subprocess
import sys

TARGET_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
TARGET_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHANNEL_TOLERANCE_UM = 0.5
EDGE_TOLERANCE_UM = 1.0
ROW_SIZE = 9

# Spare cells: names, share of the placed cells, and the units that need a
# cluster near them, with the number of each
SPARE_NAME = re.compile(r"spare_c(\d+)_\w+$")
SPARE_MIN_SHARE = 0.008
SPARE_UNIT_DISTANCE_UM = 8.0
SPARE_UNITS = [
    (r"u_magsq", 1),
    (r"u_horner", 1),
    (r"u_rotator", 1),
    (r"u_fir", 1),
    (r"u_round", 1),
    (r"g_lane\[\d+\]\.u_lane", 4),
    (r"u_axi", 1),
]

PIN_SIDES = [
    ("in_*", "west"),
    ("dac_*", "east"),
    ("fwd_clk*", "east"),
    ("s_axi_*", "north"),
    ("clk_*", "north"),
    ("*rst_n", "north"),
    ("scan_*", "south"),
]

SETTINGS = [
    "CORE_UTILIZATION", "CORE_ASPECT", "CORE_HEIGHT", "TECH_LEF", "SC_LEFS", "MACRO_LEFS",
    "MACRO_MASTER", "MACRO_CAPTURE", "MACRO_COEF_BANK",
    "MACRO_CHANNEL", "MACRO_HALO_X", "MACRO_HALO_Y", "PIN_LAYER_H", "PIN_LAYER_V",
    "SIGNAL_LAYERS", "SCAN_CHAINS", "SCAN_IN_PORT", "SCAN_OUT_PORT", "SCAN_ENABLE_PORT",
]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(config):
    # make expands the file exactly as the flow does
    printer = ("check-floorplan-settings: ; @:\n"
               "$(foreach name,$(SETTING_NAMES),$(info $(name)=$($(name))))\n")
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", config, "-f", "-",
         "SETTING_NAMES=" + " ".join(SETTINGS), "check-floorplan-settings"],
        input=printer, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("check_floorplan: cannot read %s: %s" % (config, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings

# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site and words[1:] == [site]:
                    site = None
                elif key == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "RECT" and in_port and master["pins"][pin]["use"] == "SIGNAL":
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif key == "END" and len(words) == 1 and in_port:
                    in_port = False
                elif key == "END" and len(words) == 2 and pin == words[1]:
                    pin = None
                elif key == "END" and len(words) == 2 and words[1] in masters:
                    master = None
    return masters, sites

# ----------------------------------------------------------------------------
# Placed DEF
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    layout["dbu"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [tuple(int(v) for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    layout["die_points"] = points
    layout["rows"] = [tuple(m) for m in re.findall(
        r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text, re.M)]

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[words[1]] = {
            "net": net.group(1) if net else words[1],
            "direction": direction.group(1) if direction else "",
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", statement),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    layout["pins"] = pins

    nets = {}
    wire_layers = {}
    for statement in section(text, "NETS"):
        head, plus, wiring = statement.partition(" + ")
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if plus:
            wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+([A-Za-z]\w*)", wiring))
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers
    return layout

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(layout, masters, component):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = layout["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))

def pin_facing(master, orientation):
    width = master["size"][0]
    if not master["pin_x"]:
        return "none"
    west = sum(master["pin_x"]) / len(master["pin_x"]) < width / 2
    if orientation in ("N", "FS"):
        return "west" if west else "east"
    if orientation in ("FN", "S"):
        return "east" if west else "west"
    return "rotated"

def core_box(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        site_width, site_height = sites.get(site, (0.0, 0.0))
        dbu = layout["dbu"]
        boxes.append((int(x), int(y),
                      int(x) + int(count_x) * int(step_x),
                      int(y) + max(int(count_y) * int(step_y), round(site_height * dbu))))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(settings, layout, masters, sites):
    dbu = layout["dbu"]
    core = core_box(layout, sites)
    cell_area = 0.0
    macro_area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif "SPACER" not in master["class"]:
            cell_area += width * height
    text = []
    ok = True
    try:
        start = float(settings["CORE_UTILIZATION"])
        ok = abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
        text.append("start %.1f%% (target %.0f%% within %.0f points)"
                    % (start, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    except ValueError:
        ok = False
        text.append("CORE_UTILIZATION is not a number")
    if settings.get("CORE_HEIGHT"):
        text.append("outline fixed at a core height of %s um" % settings["CORE_HEIGHT"])
    if core:
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
        text.append("placed %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                    % (100 * (cell_area + macro_area) / core_area, cell_area, macro_area, core_area))
    else:
        ok = False
        text.append("the DEF has no rows")
    return ok, ", ".join(text)

def check_outline(settings, layout):
    points = layout["die_points"]
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        return False, "the die is not a rectangle (%d points)" % len(points)
    width = (xs[1] - xs[0]) / layout["dbu"]
    height = (ys[1] - ys[0]) / layout["dbu"]
    aspect = width / height
    ok = abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE
    try:
        setting = float(settings["CORE_ASPECT"])
        setting_ok = abs(setting / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE
    except ValueError:
        setting, setting_ok = settings["CORE_ASPECT"], False
    return ok and setting_ok, ("die %.3f x %.3f um, %.4f wide (3:2 within %.0f%%), CORE_ASPECT %s"
                               % (width, height, aspect, 100 * ASPECT_TOLERANCE, setting))

def check_keepouts(settings, layout, masters):
    dbu = layout["dbu"]
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    keepouts = []
    cells = []
    unplaced = 0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        if component["place"] is None:
            unplaced += 1
            continue
        box = placed_box(layout, masters, component)
        if master["class"].startswith("BLOCK"):
            keepouts.append((name.replace("\\", ""), (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        else:
            cells.append((name.replace("\\", ""), box))
    intruders = []
    for name, box in cells:
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                intruders.append("%s in %s" % (name, macro))
    text = "%d macros with halos of %s x %s um, %d standard cells inside them" % (
        len(keepouts), settings["MACRO_HALO_X"], settings["MACRO_HALO_Y"], len(intruders))
    if intruders:
        text += ": " + ", ".join(intruders[:5]) + (" and more" if len(intruders) > 5 else "")
    if unplaced:
        text += ", %d components unplaced" % unplaced
    return not intruders and not unplaced, text

def check_pin_sides(layout):
    dbu = layout["dbu"]
    xs = [p[0] for p in layout["die_points"]]
    ys = [p[1] for p in layout["die_points"]]
    edges = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        port = name.replace("\\", "")
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        if pin["place"] is None:
            wrong.append("%s unplaced" % port)
            continue
        x, y = pin["place"]
        distance = {"west": x - edges["west"], "east": edges["east"] - x,
                    "south": y - edges["south"], "north": edges["north"] - y}
        side = min(distance, key=distance.get)
        if wanted is None:
            wrong.append("%s has no side rule" % port)
        elif side != wanted or distance[side] > EDGE_TOLERANCE_UM * dbu:
            wrong.append("%s on the %s edge, wanted %s" % (port, side, wanted))
    text = "%d signal ports, %d misplaced" % (len(layout["pins"]), len(wrong))
    if wrong:
        text += ": " + ", ".join(wrong[:5]) + (" and more" if len(wrong) > 5 else "")
    return not wrong, text

def check_macro_rows(settings, layout, masters):
    dbu = layout["dbu"]
    channel = float(settings["MACRO_CHANNEL"])
    # in index order the first half of the capture macros hold the input buffer
    macros = {}
    for name, component in layout["components"].items():
        if component["master"] == settings["MACRO_MASTER"] and component["place"] is not None:
            macros[name.replace("\\", "")] = component
    capture = sorted((name for name in macros if fnmatch.fnmatchcase(name, settings["MACRO_CAPTURE"])),
                     key=lambda name: [int(part) if part.isdigit() else part
                                       for part in re.split(r"(\d+)", name)])
    kinds = {name: "input" if index < len(capture) // 2 else "output" for index, name in enumerate(capture)}
    rows = {}
    for name, component in macros.items():
        kind = kinds.get(name, "bank" if fnmatch.fnmatchcase(name, settings["MACRO_COEF_BANK"]) else "other")
        box = placed_box(layout, masters, component)
        facing = pin_facing(masters[component["master"]], component["place"][2])
        rows.setdefault(box[1], []).append((box[0], box[2], name, kind, facing))
    faults = []
    if len(rows) != 2:
        faults.append("%d macro rows, wanted 2" % len(rows))
    pairs = 0
    for y, row in sorted(rows.items()):
        row.sort()
        edge = "north" if y == max(rows) else "south"
        order = [entry[3] for entry in row]
        wanted = ["input"] * 4 + ["bank"] + ["output"] * 4
        if len(row) != ROW_SIZE or order != wanted:
            faults.append("%s row holds %s" % (edge, " ".join(order)))
        capture = [entry for entry in row if entry[3] in ("input", "output")]
        index = 0
        while index < len(capture):
            west = capture[index]
            east = capture[index + 1] if index + 1 < len(capture) else None
            if west[4] == "east" and east and east[4] == "west" and east[3] == west[3]:
                gap = (east[0] - west[1]) / dbu
                if abs(gap - channel) > CHANNEL_TOLERANCE_UM:
                    faults.append("%s and %s face across %.2f um" % (west[2], east[2], gap))
                pairs += 1
                index += 2
            else:
                faults.append("%s (pins %s) has no partner facing it" % (west[2], west[4]))
                index += 1
        for entry in row:
            if entry[4] == "rotated":
                faults.append("%s is rotated" % entry[2])
    text = "%d facing capture pairs across %.1f um channels" % (pairs, channel)
    if faults:
        text += ": " + ", ".join(faults[:5]) + (" and more" if len(faults) > 5 else "")
    return not faults and pairs == 8, text

def check_chains(settings, layout, masters):
    sequential = {name for name, m in masters.items() if {"CLK", "D"} <= set(m["pins"])}
    scan_masters = {name for name in sequential if "SI" in masters[name]["pins"]}
    plain_masters = sequential - scan_masters
    scan_in = settings["SCAN_IN_PORT"]
    scan_out = settings["SCAN_OUT_PORT"]
    enable = settings["SCAN_ENABLE_PORT"]
    components = layout["components"]

    # driver and loads of every net, and the net on every instance pin
    driver = {}
    net_of = {}
    port_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin.replace("\\", "")] = net
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin.replace("\\", ""))
                continue
            net_of[(instance, pin)] = net
            master = masters.get(components.get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)

    def inputs_of(instance):
        master = masters[components[instance]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (instance, pin) in net_of]

    def input_net(instance):
        pins = inputs_of(instance)
        return net_of.get((instance, pins[0])) if pins else None

    def is_buffer(master_name):
        return re.match(r"(BUF|HB|INV|CKINV)", master_name) is not None

    def back_through_buffers(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, pin = driver[net]
            if instance == "PIN" or not is_buffer(components[instance]["master"]):
                return driver[net]
            net = input_net(instance)
        return None

    chained = set()
    faults = []
    lengths = []
    try:
        count = int(settings["SCAN_CHAINS"])
    except ValueError:
        count = 0
    if count != TARGET_CHAINS:
        faults.append("SCAN_CHAINS is %s, wanted %d" % (settings["SCAN_CHAINS"], TARGET_CHAINS))
    for chain in range(TARGET_CHAINS):
        head = "%s[%d]" % (scan_in, chain)
        tail = "%s[%d]" % (scan_out, chain)
        if head not in port_net or tail not in port_net:
            faults.append("chain %d has no %s" % (chain, head if head not in port_net else tail))
            lengths.append(0)
            continue
        net = port_net[tail]
        flops = []
        seen = set()
        reached = None
        while net in driver and net not in seen:
            seen.add(net)
            instance, pin = driver[net]
            if instance == "PIN":
                reached = pin
                break
            master_name = components[instance]["master"]
            if master_name in scan_masters:
                flops.append(instance)
                net = net_of.get((instance, "SI"))
            elif is_buffer(master_name):
                net = input_net(instance)
            elif not flops:
                # the chain end is gated by the scan enable
                others = [net_of[(instance, p)] for p in inputs_of(instance)
                          if back_through_buffers(net_of[(instance, p)]) != ("PIN", enable)]
                if len(others) != 1:
                    reached = "%s (%s)" % (instance, master_name)
                    break
                net = others[0]
            else:
                reached = "%s (%s)" % (instance, master_name)
                break
        if reached != head:
            faults.append("%s traces back to %s after %d flops" % (tail, reached or "an undriven net", len(flops)))
        chained.update(flops)
        lengths.append(len(flops))
    scan_flops = [name for name, c in components.items() if c["master"] in scan_masters]
    plain_flops = [name for name, c in components.items() if c["master"] in plain_masters]
    off_chain = len(scan_flops) - len(chained & set(scan_flops))
    if off_chain:
        faults.append("%d scan flops on no chain" % off_chain)
    if plain_flops:
        faults.append("%d flops or latches are not scan flops" % len(plain_flops))
    text = "%d chains of %d to %d flops, %d of %d scan flops chained" % (
        TARGET_CHAINS, min(lengths), max(lengths), len(chained), len(scan_flops))
    if faults:
        text += ": " + ", ".join(faults[:5]) + (" and more" if len(faults) > 5 else "")
    return not faults, text

def check_layers(settings, layout):
    faults = []
    setting = settings["SIGNAL_LAYERS"]
    bounds = setting.split("-")
    if len(bounds) != 2 or any(layer not in SIGNAL_LAYERS for layer in bounds) or bounds[1] != SIGNAL_LAYERS[-1]:
        faults.append("SIGNAL_LAYERS is %s" % setting)
    for name in ("PIN_LAYER_H", "PIN_LAYER_V"):
        if settings[name] not in SIGNAL_LAYERS:
            faults.append("%s is %s" % (name, settings[name]))
    for name, pin in layout["pins"].items():
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                faults.append("port %s on %s" % (name, layer))
    routed = 0
    for name, layers in layout["wire_layers"].items():
        if layers:
            routed += 1
        for layer in sorted(layers - set(SIGNAL_LAYERS)):
            if layer.startswith("M"):
                faults.append("net %s on %s" % (name, layer))
    text = "signals on %s, %d routed nets" % (setting, routed)
    if faults:
        text += ": " + ", ".join(faults[:5]) + (" and more" if len(faults) > 5 else "")
    return not faults, text

def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]

def check_spares(settings, layout, masters, sites):
    dbu = layout["dbu"]
    components = layout["components"]
    core = core_box(layout, sites)
    if core is None:
        return False, "the DEF has no rows"

    # band between the macro rows, less their halos
    halo_y = float(settings["MACRO_HALO_Y"])
    middle = (core[1] + core[3]) / 2
    south = []
    north = []
    centres = {}
    placed_cells = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or component["place"] is None:
            continue
        box = placed_box(layout, masters, component)
        if master["class"].startswith("BLOCK"):
            (south if (box[1] + box[3]) / 2 < middle else north).append(box)
            continue
        if "SPACER" in master["class"] or "WELLTAP" in master["class"]:
            continue
        placed_cells += 1
        centres[name.replace("\\", "")] = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
    if not south or not north:
        return False, "no macro rows to north and south, so no band between them"
    band = (core[0] / dbu, max(b[3] for b in south) / dbu + halo_y,
            core[2] / dbu, min(b[1] for b in north) / dbu - halo_y)

    # driver of every net and the net on every instance pin
    driver = {}
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            master = masters.get(components.get(instance, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = instance

    faults = []
    clusters = {}
    ties = 0
    logic = 0
    flops = 0
    for instance, component in components.items():
        plain = instance.replace("\\", "")
        match = SPARE_NAME.match(plain)
        if not match:
            continue
        cluster = int(match.group(1))
        master = masters[component["master"]]
        if plain in centres:
            clusters.setdefault(cluster, []).append(centres[plain])
        if component["master"].startswith("TIELO"):
            ties += 1
            continue
        # a spare flop is clocked, scan-enabled and chained, so only its D is held
        held_pins = master["pins"]
        if {"CLK", "D"} <= set(master["pins"]):
            flops += 1
            held_pins = {"D": master["pins"]["D"]}
        else:
            logic += 1
        for pin, info in sorted(held_pins.items()):
            if info["use"] != "SIGNAL":
                continue
            net = net_of.get((instance, pin))
            if info["direction"] == "OUTPUT" and net is not None:
                faults.append("%s/%s drives %s" % (instance, pin, net))
            elif info["direction"] == "INPUT":
                source = driver.get(net)
                source_match = SPARE_NAME.match(source.replace("\\", "")) if source else None
                if (source is None or not components[source]["master"].startswith("TIELO")
                        or not source_match or int(source_match.group(1)) != cluster):
                    faults.append("%s/%s is not held by the cluster's TIELO" % (instance, pin))

    minimum = SPARE_MIN_SHARE * placed_cells
    if logic < minimum:
        faults.append("%d spares, fewer than %.0f" % (logic, minimum))

    middles = {}
    for cluster, places in sorted(clusters.items()):
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        middles[cluster] = (x, y)
        if not (band[0] <= x <= band[2] and band[1] <= y <= band[3]):
            faults.append("cluster %02d at %.1f %.1f um is outside the band" % (cluster, x, y))

    # a unit whose cells lie beside the band is measured from the nearest
    # point of the band, where its clusters can go
    units = {}
    for name, place in centres.items():
        for pattern, _ in SPARE_UNITS:
            match = re.match(r"(%s)\." % pattern, name)
            if match:
                units.setdefault((pattern, match.group(1)), []).append(place)
                break
    farthest = (0.0, "")
    for pattern, count in SPARE_UNITS:
        found = sorted(unit for key, unit in units if key == pattern)
        if len(found) != count:
            faults.append("%d units match %s, wanted %d" % (len(found), pattern, count))
        for unit in found:
            places = units[(pattern, unit)]
            x = min(max(median(p[0] for p in places), band[0]), band[2])
            y = min(max(median(p[1] for p in places), band[1]), band[3])
            distance = min((((cx - x) ** 2 + (cy - y) ** 2) ** 0.5 for cx, cy in middles.values()),
                           default=float("inf"))
            if distance > SPARE_UNIT_DISTANCE_UM:
                faults.append("%s has no cluster within %.0f um" % (unit, SPARE_UNIT_DISTANCE_UM))
            farthest = max(farthest, (distance, unit))

    text = ("%d spares, %d spare flops and %d ties in %d clusters, %.2f%% of %d placed cells (at least %.1f%%), "
            "band %.1f to %.1f um, nearest cluster to each unit within %.1f um (%s, at most %.0f)"
            % (logic, flops, ties, len(clusters), 100.0 * logic / max(placed_cells, 1), placed_cells,
               100 * SPARE_MIN_SHARE, band[1], band[3], farthest[0], farthest[1], SPARE_UNIT_DISTANCE_UM))
    if faults:
        text += ": " + ", ".join(faults[:5]) + (" and more" if len(faults) > 5 else "")
    return not faults, text

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="layout settings (make syntax)")
    parser.add_argument("--chains", metavar="DEF",
                        help="the DEF whose scan chains are checked, the routed one where the "
                             "chains are stitched after the clock tree; default the first DEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    missing = [name for name in SETTINGS if not settings.get(name) and name != "CORE_HEIGHT"]
    if missing:
        sys.exit("check_floorplan: %s sets no %s" % (arguments.config, ", ".join(missing)))
    lefs = [settings["TECH_LEF"]] + settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split()
    masters, sites = read_lefs(lefs)
    layout = read_def(arguments.def_file)
    chained_layout = read_def(arguments.chains) if arguments.chains else layout
    missing = sorted({c["master"] for part in (layout, chained_layout)
                      for c in part["components"].values()} - set(masters))
    if missing:
        sys.exit("check_floorplan: no LEF for %s" % ", ".join(missing[:5]))

    checks = [
        ("utilization", check_utilization(settings, layout, masters, sites)),
        ("outline", check_outline(settings, layout)),
        ("keepouts", check_keepouts(settings, layout, masters)),
        ("pin_sides", check_pin_sides(layout)),
        ("macro_rows", check_macro_rows(settings, layout, masters)),
        ("scan_chains", check_chains(settings, chained_layout, masters)),
        ("layers", check_layers(settings, layout)),
        ("spares", check_spares(settings, layout, masters, sites)),
    ]
    failed = 0
    for name, (ok, text) in checks:
        print("%-5s %-12s %s" % ("PASS" if ok else "FAIL", name, text))
        failed += not ok
    print("floorplan: %d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
