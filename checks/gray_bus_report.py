#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

import flat
from common import Report, fail, main, read_facts

DELAY_LIMIT = 600.0
SPREAD_LIMIT = 120.0
BITS = 4


def reports(path):
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    found = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return found
        # STA prints its warnings into the same redirect, between the reports
        if text.startswith("Warning ", position):
            position = text.find("\n", position) + 1 or len(text)
            continue
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            fail(f"{path}: unparsed report: {error}")
        found.append(document.get("checks"))


def delay(check, capture, propagated):
    # Arrival at the D pin less arrival at the launching clock pin, in ps. An ideal clock
    # reaches that pin at its source's edge.
    clock = check.get("source_clock_path") or [{}]
    data = (check.get("source_path") or [{}])[-1]
    if not clock[-1].get("pin", "").endswith("/CLK") or data.get("pin") != capture:
        fail(f"unexpected path report into {capture}: from {clock[-1].get('pin')} to {data.get('pin')}")
    edge = clock[-1] if propagated else clock[0]
    return clock[-1]["pin"], (data["arrival"] - edge["arrival"]) * 1e12


def body():
    parser = argparse.ArgumentParser()
    flat.add_arguments(parser)
    args = parser.parse_args()
    report = Report(f"gray_bus_report {args.level}", Path(args.work) / f"gray_bus_{args.level}.txt")
    report.line(f"datapath delay from the launching register's clock pin to the first synchronizer "
                f"stage's D pin, worst of rise and fall; limits {DELAY_LIMIT:.0f} ps a bit, "
                f"{SPREAD_LIMIT:.0f} ps between the bits of a bus")
    rows = []
    for corner in flat.CORNERS:
        facts_file, with_parasitics = flat.run(args, "gray_bus", "gray_bus.tcl", "func", corner)
        if corner == flat.CORNERS[0]:
            flat.scope(report, args, with_parasitics)
        facts = read_facts(facts_file, {"bus": 3, "bit": 2, "end": 0}, ["bus"])
        paths = reports(facts_file.with_suffix(".json"))
        if len(paths) != len(facts["bit"]) or None in paths:
            fail(f"{len(paths)} path reports for {len(facts['bit'])} bits")
        buses = {bus: (int(launch), int(capture)) for bus, launch, capture in facts["bus"]}
        expected = 4 * len(flat.instances(args))
        report.judge(f"{corner} buses", len(buses) == expected, f"{len(buses)} found, {expected} expected")
        bits = {}
        for (bus, capture), checks in zip(facts["bit"], paths):
            if not checks:
                report.judge(f"{corner} {bus}", False, f"no path into {capture}")
                continue
            launch, time = delay(checks[0], capture, with_parasitics)
            index = re.search(r"\[(\d+)\]", capture.rsplit("/", 2)[-2])
            same = re.search(r"\[(\d+)\]", launch.rsplit("/", 2)[-2])
            if not index or not same or index.group(1) != same.group(1):
                report.judge(f"{corner} {bus}", False, f"{launch} reaches {capture}, not its own bit")
                continue
            bits.setdefault(bus, {})[int(index.group(1))] = time
        for bus, (launch, capture) in sorted(buses.items()):
            delays = bits.get(bus, {})
            complete = launch == capture == BITS and sorted(delays) == list(range(BITS))
            worst = max(delays.values(), default=float("inf"))
            spread = worst - min(delays.values(), default=0.0)
            ok = complete and worst <= DELAY_LIMIT and spread <= SPREAD_LIMIT
            rows.append((bus, corner, [delays.get(bit) for bit in range(BITS)], worst, spread, ok))
            if not ok:
                report.judge(f"{corner} {bus}", False, f"{launch} launch and {capture} capture registers, "
                             f"bits { {bit: round(value, 1) for bit, value in delays.items()} }, worst {worst:.1f} ps, spread {spread:.1f} ps")

    # the table
    report.line("")
    report.line(f"{'bus':<44} {'corner':<6} " + " ".join(f"{f'bit {bit}':>8}" for bit in range(BITS))
                + f" {'worst':>8} {'spread':>8}  result")
    for bus, corner, delays, worst, spread, ok in rows:
        cells = " ".join(f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in delays)
        report.line(f"{bus:<44} {corner:<6} {cells} {worst:8.1f} {spread:8.1f}  {'pass' if ok else 'FAIL'}")
    report.line("")
    worst = max((row[3] for row in rows), default=float("inf"))
    spread = max((row[4] for row in rows), default=float("inf"))
    report.judge("all buses", bool(rows) and all(row[5] for row in rows),
                 f"{len(rows)} bus-corner rows, worst bit {worst:.1f} ps, widest spread {spread:.1f} ps")
    return report.finish()


if __name__ == "__main__":
    main("gray_bus_report", body)
