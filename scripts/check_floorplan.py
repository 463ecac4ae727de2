#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# targets
UTILIZATION_MAX = 0.70
SLVT_SHARE_MAX = 0.25
CHANNEL_MAX_UM = 12.0
ROUTING = {"slc_data": ("M2", "M6", "M6"), "slc_tag": ("M2", "M6", "M6"), "slc_top": ("M2", "M7", "M9")}

# pin sides by port prefix; the partitions' copies are drawn R0, so their bus edge is north or south
PIN_SIDES = {
    "slc_top": [(r"^(req_|rsp_|ack_)", "W"), (r"^mem_", "E"), (r"^(h|ret_)", "N"), (r"^(scan_|rst_n$)", "S")],
    "slc_data": [(r".", "N")],
    "slc_tag": [(r".", "S")],
}
CLOCK_CORNER = {"slc_top": "SW"}

# macro orientations, as DEF writes them (FS is MX, FN is MY, S is R180)
ORIENTATIONS = {
    "slc_top": [(r"^u_data[01]$", {"N"}), (r"^u_data[23]$", {"FS"}), (r"^u_tag$", {"N"})],
    "slc_data": [(r".", {"FS", "S"})],
    "slc_tag": [(r".", {"N", "FN"})],
}

# the first stage of every synchronizer is the register named meta in its wrapper
FIRST_STAGE = re.compile(r"(^|[./])meta(\b|_|\[|$)")

# logic cells are the LEF's CORE cells other than taps, fillers and decaps; the threshold check counts the same
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")


def is_logic(master, masters):
    return masters.get(master, {}).get("class", "").startswith("CORE") and not PHYSICAL_CELLS.match(master)


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": [], "units": 1000}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])
                for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orientation": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        design["pins"][words[1]] = {
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "layer": layer.group(1) if layer else None,
        }
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", statement))


def check(level, design, masters, settings):
    faults = []
    units = design["units"]
    die = design["die"]
    components = design["components"]

    def size(master):
        width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
        return int(round(width * units)), int(round(height * units))

    def box(name):
        component = components[name]
        width, height = size(component["master"])
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return x, y, x + width, y + height

    # cells, macros and thresholds
    macros = [n for n, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    cells = [n for n, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("CORE")]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        faults.append(f"masters without a LEF: {', '.join(unknown[:5])}")
    unplaced = [n for n, c in components.items() if c["location"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        return faults

    logic = [n for n in cells if is_logic(components[n]["master"], masters)]
    slvt = sum(1 for n in logic if components[n]["master"].endswith("_SL"))
    share = slvt / max(len(logic), 1)
    print(f"cells {len(logic)}, SLVT {slvt} ({100 * share:.1f}%)")
    if share > SLVT_SHARE_MAX:
        faults.append(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE_MAX:.0f}%")

    # utilization of the core outside the macros
    # the core is the outline of the rows; without rows it is the die less the core margin of the settings
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    rows = design["rows"]
    if rows:
        pitch = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1]), default=270)
        core_area = ((max(x + w for x, y, w in rows) - min(x for x, y, w in rows))
                     * (max(y for x, y, w in rows) + pitch - min(y for x, y, w in rows)))
    elif re.fullmatch(r"[\d. ]+", settings.get("CORE_AREA", "x")):
        x0, y0, x1, y1 = (float(v) for v in settings["CORE_AREA"].split())
        core_area = (x1 - x0) * (y1 - y0) * units * units
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box, macros))
    cell_area = sum(size(components[n]["master"])[0] * size(components[n]["master"])[1] for n in cells)
    utilization = cell_area / max(core_area - macro_area, 1)
    print(f"utilization {100 * utilization:.1f}% of the core outside the macros")
    if utilization > UTILIZATION_MAX:
        faults.append(f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_MAX:.0f}%")

    # keep-outs around macros, and no overlap between them
    halo = [float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0))]
    halo = [int(round(h * units * 0.99)) for h in halo]
    macro_boxes = {n: box(n) for n in macros}
    for name, (x0, y0, x1, y1) in macro_boxes.items():
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            faults.append(f"macro {name} lies outside the die")
        for other, (a0, b0, a1, b1) in macro_boxes.items():
            if other > name and x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                faults.append(f"macros {name} and {other} overlap")
    keep_out = [(x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]) for x0, y0, x1, y1 in macro_boxes.values()]
    intruders = []
    for name in logic:
        x0, y0, x1, y1 = box(name)
        for a0, b0, a1, b1 in keep_out:
            if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                intruders.append(name)
                break
    if intruders:
        faults.append(f"{len(intruders)} cells inside a macro keep-out, such as {intruders[0]}")

    # plain channels between macros side by side
    for name, (x0, y0, x1, y1) in macro_boxes.items():
        gaps = [a0 - x1 for a0, b0, a1, b1 in macro_boxes.values() if a0 >= x1 and b0 < y1 and y0 < b1]
        if gaps and CHANNEL_MAX_UM * units < min(gaps) < (die[2] - die[0]) and level != "slc_top":
            faults.append(f"channel east of {name} is {min(gaps) / units:.1f} um wide")

    # macro orientation
    for name in macros:
        for pattern, allowed in ORIENTATIONS.get(level, []):
            if re.search(pattern, name):
                if components[name]["orientation"] not in allowed:
                    faults.append(f"macro {name} is {components[name]['orientation']}, not {'/'.join(sorted(allowed))}")
                break

    # pin sides
    width, height = die[2] - die[0], die[3] - die[1]
    for pin, data in design["pins"].items():
        if data["location"] is None:
            faults.append(f"pin {pin} is unplaced")
            continue
        x, y = data["location"]
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distances, key=distances.get)
        if pin in ("VDD", "VSS"):
            continue
        if pin == "clk" and level in CLOCK_CORNER:
            if x - die[0] > 0.1 * width or y - die[1] > 0.1 * height:
                faults.append(f"clk at ({x / units:.1f}, {y / units:.1f}) is not at the south-west corner")
            continue
        for pattern, expected in PIN_SIDES.get(level, []):
            if re.search(pattern, pin):
                if side != expected:
                    faults.append(f"pin {pin} is on the {side} edge, not {expected}")
                break

    # routing and supply layers
    low, high, supply = ROUTING[level]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        faults.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                      f"not {low} to {high}")
    layers = sorted(int(layer[1:]) for layer in design["special_layers"])
    if layers and layers[-1] != int(supply[1:]):
        faults.append(f"supply grid tops out on M{layers[-1]}, not {supply}")

    faults += check_scan(level, design, masters, settings)
    return faults


def check_scan(level, design, masters, settings):
    faults = []
    components = design["components"]
    sinks = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("Y", "QN", "Q", "GCLK"):
                driver[net] = (instance, master)
            else:
                sinks[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_root(net):
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            instance, master = driver[net]
            net = net_of.get((instance, "CLK")) or net_of.get((instance, "A"))
        return None

    # the next scan input along a chain, through the buffers that repair may have put on it
    def next_flop(net):
        for _ in range(16):
            loads = sinks.get(net, [])
            flop = next(((i, p) for i, p in loads if p == "SI"), None)
            if flop:
                return flop
            buffer = next((i for i, p in loads if p == "A" and components[i]["master"].startswith("BUF")), None)
            if buffer is None:
                return None
            net = net_of.get((buffer, "Y"))
        return None

    chains = [c for c in settings.get("SCAN_CHAINS", "").split()]
    found = 0
    for chain in chains:
        net = f"scan_in[{chain}]"
        if net not in design["nets"]:
            continue
        members = []
        visited = set()
        while net and net not in visited:
            visited.add(net)
            flop = next_flop(net)
            if flop is None:
                break
            members.append(flop[0])
            net = net_of.get((flop[0], "QN"))
        if not members:
            faults.append(f"scan chain {chain} has no flops")
            continue
        found += 1
        domains = {clock_root(net_of.get((m, "CLK"))) for m in members}
        print(f"scan chain {chain}: {len(members)} flops, clocks {', '.join(sorted(str(d) for d in domains))}")
        if len(domains) > 1:
            faults.append(f"scan chain {chain} mixes clock domains {', '.join(sorted(str(d) for d in domains))}")
        stages = [m for m in members if FIRST_STAGE.search(m)]
        if stages:
            faults.append(f"scan chain {chain} passes through the synchronizer stage {stages[0]}")
        if FIRST_STAGE.search(members[-1]):
            faults.append(f"scan chain {chain} ends on the synchronizer stage {members[-1]}")
    if found != len(chains):
        faults.append(f"{found} scan chains stitched, not {len(chains)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ROUTING))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", nargs="+", default=[])
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lefs)
        settings = read_config(arguments.config)
        design = read_def(arguments.def_file)
        faults = check(arguments.level, design, masters, settings)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        return 2

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{arguments.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
