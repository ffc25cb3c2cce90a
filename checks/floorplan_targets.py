#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from common import Report, fail, main, need_files, openroad, read_facts

# The core is sized from the netlist after scan insertion. The placer's timing-driven
# buffers and the rounding of the core side to two rows move the figure by a point or two.
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0

LEVELS = {
    "rob_port": {
        "signal_top": 5, "supply_top": 5, "chains": 4, "partitions": 0,
        "clocks": ["core_clk", "rx_a_clk", "rx_b_clk"],
    },
    "lubina_rob": {
        "signal_top": 7, "supply_top": 9, "chains": 35, "partitions": 8,
        "clocks": ["core_clk", "apb_clk"] + [f"p{n}_rx_{g}_clk" for n in range(8) for g in "ab"],
    },
}

FIELDS = {
    "die": 4, "core": 4, "setting": None, "routing": 2, "cells": 3, "area": 6, "pin": 6,
    "supply_pin": 2, "supply": None, "group": None, "macro": 17, "link": 4, "chain": 3,
    "unchained": 2, "end": 0,
}


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        fail(f"unknown layer {name}")
    return int(found.group(1))


def side_rules(level, width):
    # (pattern, edge, test on x) from the specification's floorplan
    if level == "rob_port":
        return [
            (r"rx_[ab]_.*|tx_.*", "south", None),
            (r"ing_.*", "north", lambda x: x < width / 2),
            (r"ret_.*", "north", lambda x: x > width / 2),
            (r"core_clk", "north", lambda x: abs(x - width / 2) <= 0.1 * width),
        ]
    return [
        (r"p\d_(rx_[ab]|tx)_.*|fab_.*", "south", None),
        (r"core_clk|core_rst_n|apb_.*|scan_.*", "north", None),
    ]


def check_pins(report, facts, level, die):
    width = die[2] - die[0]
    pins = {}
    for name, edge, x, y, layer, status in facts["pin"]:
        if name in pins or status == "NONE" or edge in ("none", "inside"):
            report.judge(f"pin {name}", False, f"not placed once on an edge ({edge}, {status})")
        pins[name] = (edge, float(x), float(y), layer)
    wrong = []
    unruled = []
    for name, (edge, x, _, _) in pins.items():
        rules = [(side, test) for pattern, side, test in side_rules(level, width) if re.fullmatch(pattern, name)]
        if level == "lubina_rob" and not rules:
            unruled.append(name)
        for side, test in rules:
            if edge != side or (test and not test(x)):
                wrong.append(f"{name} ({edge}, x {x:.2f})")
    report.judge("pin sides", not wrong and not unruled,
                 f"{len(pins)} pins; wrong side or half {len(wrong)} {wrong[:4]}; no rule {unruled[:4]}")

    # pin order: groups along each edge, west to east or north to south
    order = {}
    for group, edge, *names in facts["group"]:
        order[group] = (edge, names)
    if level == "rob_port":
        listed = {name for _, names in order.values() for name in names}
        report.judge("pin order coverage", listed == set(pins),
                     f"in the layout only {sorted(set(pins) - listed)[:4]}, in the order only {sorted(listed - set(pins))[:4]}")
        sequences = [(edge, sorted_by_group(order, edge, "")) for edge in ("south", "north", "west", "east")]
    else:
        ports = [sorted_by_group(order, "south", f"p{port}_") for port in range(8)]
        sequences = [("south", names) for names in ports]
        fabric = sorted(pins[name][1] for name in pins if name.startswith("fab_"))
        spans = [(min(pins[n][1] for n in names), max(pins[n][1] for n in names)) for names in ports if names]
        rows = len(spans) == 8 and fabric and all(spans[i][1] < spans[i + 1][0] for i in range(7))
        rows = rows and spans[3][1] < fabric[0] and fabric[-1] < spans[4][0]
        report.judge("port and fabric pin fields", bool(rows), "ports 0 to 3, fabric field, ports 4 to 7, west to east")
    disorder = []
    for edge, names in sequences:
        missing = [name for name in names if name not in pins]
        if missing:
            disorder.append(f"{missing[0]} missing")
            continue
        along = [pins[name][1] if edge in ("south", "north") else -pins[name][2] for name in names]
        for before, after, name in zip(along, along[1:], names[1:]):
            if after <= before or pins[name][0] != edge:
                disorder.append(name)
                break
    report.judge("pin order", not disorder, f"{len(sequences)} sequences; out of order at {disorder[:4]}")
    return pins


def sorted_by_group(order, edge, prefix):
    return [prefix + name for group, (side, names) in order.items() if side == edge for name in names]


# Each slice of 128 entries, 16 of each port's, has two result banks and two register files.
def memories_expected(rtl):
    found = re.search(r"\bparameter\s+int\s+ENTRIES_PER_PORT\s*=\s*(\d+)", Path(rtl).read_text())
    if not found:
        fail(f"{rtl}: no ENTRIES_PER_PORT parameter")
    entries = int(found.group(1))
    if entries % 16:
        fail(f"{rtl}: ENTRIES_PER_PORT {entries} is not a whole number of slices")
    return entries, {"fakeram_256x128": entries // 8, "fakeregfile_128x64": entries // 8}


def check_macros(report, facts, level, rtl):
    limits = LEVELS[level]
    macros = facts["macro"]
    entries, expected = memories_expected(rtl) if level == "lubina_rob" else (0, {})
    memories = [m for m in macros if m[1].startswith("fake")]
    counts = {master: sum(m[1] == master for m in memories) for master in sorted({m[1] for m in memories} | set(expected))}
    partitions = [m for m in macros if m[1] == "rob_port"]
    found = " and ".join(f"{count} {master}" for master, count in counts.items()) or "no memories"
    if level == "lubina_rob":
        found += f" ({entries} entries a port give {' and '.join(map(str, expected.values()))})"
    report.judge("macro count", counts == expected and len(partitions) == limits["partitions"]
                 and len(macros) == len(memories) + len(partitions),
                 f"{found}, {len(partitions)} partitions, {len(macros)} blocks in all")
    for name, master, orient, status, *rest in macros:
        box = [float(v) for v in rest[0:4]]
        wanted, sides, inside, pin_edge, centre_x, centre_y = rest[4], rest[5:9], rest[9], rest[10], rest[11], rest[12]
        open_sides = [side for side, covered in zip(("west", "south", "east", "north"), sides) if covered != "1"]
        report.judge(f"keep-out {name}", float(wanted) > 0 and not open_sides and inside == "0" and status in ("FIRM", "LOCKED"),
                     f"{master} {orient} {status}, {wanted} um wanted, open on {open_sides}, {inside} cells inside")
        if master.startswith("fake"):
            if centre_x == "none":
                report.judge(f"pin edge {name}", False, "no cell on its pins")
                continue
            x, y = float(centre_x), float(centre_y)
            faces = {"west": x < box[0], "east": x > box[2], "south": y < box[1], "north": y > box[3]}
            report.judge(f"pin edge {name}", faces[pin_edge],
                         f"pins on the {pin_edge} edge, logic centre at ({x:.1f}, {y:.1f})")


def read_chain_list(path):
    links = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        links[(int(words[0]), int(words[1]))] = words[2]
    return links


def check_scan(report, facts, level, settings, chain_list, unscanned, port_chain_list):
    limits = LEVELS[level]
    planned = dict(zip(settings.get("scan_chains", [])[0::2], settings.get("scan_chains", [])[1::2]))
    links = {}
    for index, position, name, roots in facts["link"]:
        links.setdefault(int(index), []).append((int(position), name, roots))
    ends = {int(index): (int(length), end) for index, length, end in facts["chain"]}
    report.judge("chain count", len(ends) == limits["chains"], f"{len(ends)} chains, {limits['chains']} specified")
    listed = read_chain_list(chain_list)

    # The top sees each partition chain as one link, from its scan_in pin to its scan_out pin,
    # and takes its flops from the partition's chain list.
    inner_lengths = {}
    if level == "lubina_rob":
        inner = read_chain_list(port_chain_list)
        for chain, _ in inner:
            inner_lengths[chain] = inner_lengths.get(chain, 0) + 1
        gaps = [chain for chain, count in inner_lengths.items() if any((chain, p) not in inner for p in range(count))]
        report.judge("partition chain list", sorted(inner_lengths) == list(range(LEVELS["rob_port"]["chains"])) and not gaps,
                     f"chains {sorted(inner_lengths)} of {sum(inner_lengths.values())} flops in {port_chain_list}, "
                     f"positions missing in {gaps}")

    for index in sorted(ends):
        length, end = ends[index]
        chain = links.get(index, [])
        names = [name for _, name, _ in chain]
        roots = {roots for _, _, roots in chain}
        problems = []
        route = ""
        if level == "lubina_rob" and index < 32:
            port, inner_chain = divmod(index, 4)
            if names != [f"u_port{port}/{inner_chain}"]:
                problems.append(f"passes {names[:3]}, not u_port{port} chain {inner_chain}")
            elif inner_chain not in inner_lengths:
                problems.append(f"the partition has no chain {inner_chain}")
            else:
                length += inner_lengths[inner_chain] - 1
                route = f" through u_port{port} chain {inner_chain}"
        else:
            clock = planned.get(str(index))
            if len(roots) != 1 or "," in next(iter(roots), ",") or roots != {clock}:
                problems.append(f"clocked by {sorted(roots)}, planned on {clock}")
            if names and "stage1" in names[-1]:
                problems.append(f"ends on the synchronizer stage {names[-1]}")
            own = [listed.get((index, position)) for position in range(len(names))]
            if own != names or (index, len(names)) in listed:
                problems.append("differs from the flow's chain list")
        if end != f"scan_out[{index}]" or not chain:
            problems.insert(0, f"ends at {end} after {length}")
        report.judge(f"chain {index}", not problems, f"{length} links{route}; " + ("; ".join(problems) or "as planned"))
    if level == "rob_port" and set(planned) != {str(i) for i in ends}:
        report.judge("planned chains", False, f"settings plan {sorted(planned)}, layout has {sorted(ends)}")
    excused = set(Path(unscanned).read_text().split()) if unscanned else set()
    missed = [name for name, _ in facts["unchained"] if name not in excused]
    report.judge("flops on chains", not missed,
                 f"{len(facts['unchained'])} off any chain, {len(excused)} listed by the flow, unlisted {missed[:4]}")


def check_layers(report, facts, level, settings, pins):
    limits = LEVELS[level]
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            fail(f"the flow's settings give no {name}")
        top = max(layer_number(layer) for layer in re.findall(r"M\d+", " ".join(settings[name])))
        report.judge(f"setting {name}", top <= limits["signal_top"], f"{' '.join(settings[name])}, top M{limits['signal_top']}")
    routing = dict(facts["routing"])
    top = layer_number(routing.get("max", "M0"))
    report.judge("routing layers", 0 < top <= limits["signal_top"], f"{routing.get('min', 'unset')} to {routing.get('max', 'unset')}")
    high = sorted({layer for _, _, _, layer in pins.values() if layer_number(layer) > limits["signal_top"]})
    report.judge("pin layers", not high, f"above M{limits['signal_top']}: {high}")
    for net, *layers in facts["supply"]:
        pins_on = sorted({layer for supply, layer in facts["supply_pin"] if supply == net})
        highest = max((layer_number(layer) for layer in layers), default=0)
        ok = highest == limits["supply_top"] and pins_on == [f"M{limits['supply_top']}"]
        report.judge(f"supply {net}", ok, f"straps on {' '.join(layers) or 'nothing'}, pins on {' '.join(pins_on) or 'nothing'}")


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--unscanned", help="flops that the flow leaves off the chains, one a line")
    parser.add_argument("--port-chains", help="the partition's chain list, for the top")
    parser.add_argument("--rtl", help="the top's RTL, whose ENTRIES_PER_PORT sets the memory count")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    optional = [path for path in (args.unscanned, args.port_chains, args.rtl) if path]
    if args.level == "lubina_rob" and not (args.port_chains and args.rtl):
        fail("the top needs --port-chains and --rtl")
    need_files(args.db, args.settings, args.pin_order, args.chains, *optional)

    work = Path(args.work)
    facts_file = work / f"{args.level}_floorplan.facts"
    openroad(Path(__file__).parent / "floorplan_facts.tcl", work / f"{args.level}_floorplan.log", args.timeout, {
        "CHECK_DB": args.db, "CHECK_SETTINGS": args.settings, "CHECK_PIN_ORDER": args.pin_order,
        "CHECK_FACTS": facts_file, "CHECK_CLOCKS": " ".join(LEVELS[args.level]["clocks"]),
    })
    facts = read_facts(facts_file, FIELDS, ["die", "core", "cells", "area", "pin", "group", "supply", "chain", "routing"])
    settings = {name: values for name, *values in facts["setting"]}
    report = Report(f"floorplan_targets {args.level}", work / f"{args.level}_floorplan.txt")
    report.line(f"database {args.db}")

    die = [float(v) for v in facts["die"][0]]
    core = [float(v) for v in facts["core"][0]]
    area = dict(zip(facts["area"][0][0::2], map(float, facts["area"][0][1::2])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - area["macros"]
    figure = 100 * area["cells"] / free
    if args.level == "rob_port":
        if "utilization" not in settings:
            fail("the flow's settings give no utilization")
        report.judge("utilization", abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE
                     and float(settings["utilization"][0]) == UTILIZATION / 100,
                     f"{figure:.1f}% (cells {area['cells']:.0f} um2 over {free:.0f} um2 of core less macros, "
                     f"taps and fill left out), target {UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f}, "
                     f"flow setting {settings['utilization'][0]}")
    else:
        report.note(f"top utilization {figure:.1f}% (no target)")

    pins = check_pins(report, facts, args.level, die)
    check_macros(report, facts, args.level, args.rtl)
    check_scan(report, facts, args.level, settings, args.chains, args.unscanned, args.port_chains)
    check_layers(report, facts, args.level, settings, pins)
    return report.finish()


if __name__ == "__main__":
    main("floorplan_targets", body)
