#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed bank against floorplan and scan targets
# ============================================================================
import argparse
import pathlib
import re
import sys

# DEF names of the orientations
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

PIN_LAYERS = {"M4", "M6"}
TOP_LAYER = 6
SCAN_BALANCE = 0.10
UTILIZATION_TOLERANCE = 1.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Cells that a chain may pass through between two flops
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    files = []
    for path in paths:
        path = pathlib.Path(path)
        files.extend(sorted(path.glob("*.lef")) if path.is_dir() else [path])
    for path in files:
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and len(words) >= 2:
                classes.setdefault(macro, words[1])
    return sizes, classes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / units for v in box]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        xs += [int(x) / units, (int(x) + int(count_x) * int(step_x)) / units]
        ys += [int(y) / units, int(y) / units + ROW_HEIGHT]
    design["core"] = [min(xs), min(ys), max(xs), max(ys)] if rows else design["die"]

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          statement)
        location = None
        if place:
            location = (int(place.group(1)) / units, int(place.group(2)) / units,
                        ORIENT.get(place.group(3), place.group(3)))
        design["components"][words[1]] = (words[2], location)

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    sections = re.findall(r"^(PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M)
    wiring = "".join(body for _, body in sections)
    design["layers"] = set(re.findall(r"\b(?:LAYER|NEW|ROUTED|FIXED|COVER)\s+(M\d+|Pad)\b", wiring))
    return design


def read_netlist_cells(path):
    text = pathlib.Path(path).read_text()
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-5s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_utilization(report, design, netlist, sizes, config):
    target = float(config.get("BANK_UTILIZATION", "62"))
    area = 0.0
    missing = set()
    for master, _ in netlist:
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        scan_twin = re.sub(r"^DFFHQN(x\d+_ASAP7_75t_\w+)$", r"SDFH\1", master)
        size = sizes.get(scan_twin) or sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        area += size[0] * size[1]
    lx, ly, ux, uy = design["core"]
    core = (ux - lx) * (uy - ly)
    utilization = 100.0 * area / core
    # Spare cells are placed, but take no part in the synthesized figure
    placed = 0.0
    spares = 0
    for name, (master, _) in design["components"].items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            placed += sizes[master][0] * sizes[master][1]
            spares += name.startswith("spare_")
    report.result("utilization", not missing and abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "synthesized %.1f%% of a %.3f x %.3f um core (target %.0f%%), "
                  "placed %.1f%% with %d spare cells%s"
                  % (utilization, ux - lx, uy - ly, target, 100.0 * placed / core, spares,
                     ", cells without LEF: " + " ".join(sorted(missing)[:5]) if missing else ""))


def check_macros(report, design, sizes, classes):
    lanes = {}
    for name, (master, location) in design["components"].items():
        if classes.get(master) != "BLOCK":
            continue
        match = re.search(r"lane\D*?(\d+)", name)
        if not match or location is None:
            report.result("macros", False, "%s has no lane index or is not placed" % name)
            return
        lanes.setdefault(int(match.group(1)), []).append((name, master, location))
    if not lanes:
        report.result("macros", False, "no register files in the DEF")
        return

    problems = []
    lx, ly, ux, uy = design["core"]
    centres = []
    for lane in sorted(lanes):
        macros = sorted(lanes[lane], key=lambda entry: entry[0].replace("\\", ""))
        if len(macros) % 2:
            problems.append("lane %d has an odd number of register files" % lane)
            continue
        centres.append(sum(entry[2][0] for entry in macros) / len(macros))
        heights = set()
        for index in range(0, len(macros), 2):
            left, right = macros[index], macros[index + 1]
            width = sizes[left[1]][0]
            (left_x, left_y, left_orient), (right_x, right_y, right_orient) = left[2], right[2]
            if (left_orient, right_orient) != ("MY", "R0"):
                problems.append("%s is %s and %s is %s, not MY and R0"
                                % (left[0], left_orient, right[0], right_orient))
            if left_y != right_y or left_x + width > right_x:
                problems.append("%s and %s do not face each other" % (left[0], right[0]))
            heights.add(left_y)
            for x, y in ((left_x, left_y), (right_x, right_y)):
                if abs(((x - lx) / SITE_WIDTH) - round((x - lx) / SITE_WIDTH)) > 1e-3 or \
                   abs(((y - ly) / ROW_HEIGHT) - round((y - ly) / ROW_HEIGHT)) > 1e-3:
                    problems.append("%s is off the placement grid" % left[0])
        if len(macros) >= 4 and len(heights) < 2:
            problems.append("lane %d is not stacked two high" % lane)
    if centres != sorted(centres, reverse=True):
        problems.append("lanes do not run west from the pin edge in order")
    report.result("macros", not problems,
                  "; ".join(problems[:4]) if problems else
                  "%d lanes of facing MY/R0 pairs, lane 0 at the pin edge" % len(lanes))


def expected_order(pins):
    def bits(name):
        if name in pins:
            return [name]
        found = []
        while "%s[%d]" % (name, len(found)) in pins:
            found.append("%s[%d]" % (name, len(found)))
        return found

    valid, data, credit = bits("ev_valid"), bits("ev_data"), bits("ev_credit")
    width = len(data) // max(len(valid), 1)
    order = []
    for index, name in enumerate(valid):
        order += [name] + data[index * width:(index + 1) * width] + credit[index:index + 1]
    for name in ("gnt_valid", "gnt_data", "gnt_credit", "gnt_first_credit", "gnt_delivered",
                 "gnt_delivered_age",
                 "cfg_credit_size", "cfg_pool_capacity", "cfg_timeout", "cfg_weights", "tick",
                 "count_clipped", "count_empty", "count_reclaimed", "init_done", "rst_n",
                 "scan_en", "scan_in", "scan_out"):
        order += bits(name)
    order.insert(len(order) // 2, "clk")
    return order


def check_pins(report, design):
    signals = {name: pin for name, pin in design["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    east = design["die"][2]
    problems = []
    for name, pin in signals.items():
        if pin["location"] is None:
            problems.append("%s is not placed" % name)
        elif abs(pin["location"][0] - east) > 0.1:
            problems.append("%s is not on the east edge" % name)
        if pin["layer"] not in PIN_LAYERS:
            problems.append("%s is on %s" % (name, pin["layer"]))
    placed = sorted((pin["location"][1], name) for name, pin in signals.items() if pin["location"])
    order = expected_order(signals)
    if [name for _, name in placed] != order:
        problems.append("pins are not in bus order from south to north")
    report.result("pins", not problems,
                  "; ".join(problems[:4]) if problems else
                  "%d signal pins on the east edge on M4 and M6 in bus order" % len(signals))


def check_layers(report, design, config):
    top = int(re.sub(r"\D", "", config.get("MAX_ROUTING_LAYER", "M0")) or 0)
    used = sorted(design["layers"], key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    above = [name for name in used if not name[1:].isdigit() or int(name[1:]) > TOP_LAYER]
    report.result("layers", top == TOP_LAYER and not above,
                  "routing up to %s, shapes on %s" % (config.get("MAX_ROUTING_LAYER"), " ".join(used)))


def check_scan(report, design, chains):
    components = design["components"]
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
    driven = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            driven[(inst, pin)] = net

    def follow(net, seen):
        """Flop or port that a net reaches through buffers and inverters."""
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out["):
                return ("PIN", pin)
            master = components.get(inst, ("", None))[0]
            if pin == "SI" and master.startswith("SDFH"):
                return (inst, pin)
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("", None))[0]
            if PASS_THROUGH.match(master) and inst not in seen:
                seen.add(inst)
                output = driven.get((inst, "Y"))
                if output:
                    found = follow(output, seen)
                    if found:
                        return found
        return None

    lengths = []
    problems = []
    visited = set()
    for chain in range(chains):
        net = next((n for n, terms in design["nets"].items()
                    if ("PIN", "scan_in[%d]" % chain) in terms), None)
        length = 0
        while net is not None:
            found = follow(net, set())
            if found is None:
                problems.append("chain %d breaks after %d flops" % (chain, length))
                break
            inst, pin = found
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if inst in visited:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            visited.add(inst)
            length += 1
            net = driven.get((inst, "QN"))
        lengths.append(length)
    flops = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    plain = [name for name, (master, _) in components.items()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", master)]
    spares = [name for name in plain if name.startswith("spare_")]
    if len(visited) != len(flops):
        problems.append("%d of %d scan flops are on a chain" % (len(visited), len(flops)))
    if len(plain) > len(spares):
        problems.append("%d flops have no scan input" % (len(plain) - len(spares)))
    if lengths and max(lengths) and (max(lengths) - min(lengths)) > SCAN_BALANCE * max(lengths):
        problems.append("chains of %s flops differ by more than 10%%" % lengths)
    report.result("scan", not problems,
                  "; ".join(problems[:4]) if problems else
                  "%d chains of %s flops, %d spare flops left off them"
                  % (chains, "/".join(str(n) for n in lengths), len(spares)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Placed bank against floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="layout configuration")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    netlist = read_netlist_cells(args.netlist)

    report = Report()
    check_utilization(report, design, netlist, sizes, config)
    check_macros(report, design, sizes, classes)
    check_pins(report, design)
    check_layers(report, design, config)
    check_scan(report, design, int(config.get("SCAN_CHAINS", "4")))
    print("%d passed, %d failed" % (5 - report.failures, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
