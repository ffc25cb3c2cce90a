#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import flat
from common import Report, fail, main, read_facts

MODES = ("func", "shift")


def unconstrained(path):
    names = []
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
        if header:
            count = int(header.group(1))
        elif line.startswith("  ") and line.strip():
            names.append(line.strip())
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    if count != len(names):
        fail(f"{path}: {count} unconstrained endpoints announced, {len(names)} listed")
    return names


def body():
    parser = argparse.ArgumentParser()
    flat.add_arguments(parser)
    args = parser.parse_args()
    report = Report(f"flat_timing {args.level}", Path(args.work) / f"flat_timing_{args.level}.txt")
    for mode in MODES:
        for corner in flat.CORNERS:
            facts_file, with_parasitics = flat.run(args, "flat_timing", "flat_timing.tcl", mode, corner)
            if (mode, corner) == (MODES[0], flat.CORNERS[0]):
                flat.scope(report, args, with_parasitics)
            facts = read_facts(facts_file, {"slack": 2, "tns": 2, "end": 0}, ["slack", "tns"])
            slack = {side: float(value) for side, value in facts["slack"]}
            tns = {side: float(value) for side, value in facts["tns"]}
            for check, side in (("setup", "max"), ("hold", "min")):
                report.judge(f"{mode} {corner} {check}", slack[side] >= 0,
                             f"worst {slack[side]:.1f} ps, total {tns[side]:.1f} ps")
            free = unconstrained(facts_file.with_suffix(".free"))
            known = read_facts(facts_file.with_suffix(".bound"), {"bound": 2, "gate": 1, "end": 0})
            bound = {name for name, slack in known["bound"]}
            gates = {name for name, in known["gate"]}
            if not (bound | gates) <= set(free):
                fail(f"{facts_file.with_suffix('.bound')}: endpoints that check_setup did not list")
            free = [name for name in free if name not in bound and name not in gates]
            report.judge(f"{mode} {corner} constrained", not free,
                         f"{len(free)} unconstrained endpoints {free[:4]}, {len(bound)} bounded by a set_max_delay "
                         f"alone, {len(gates)} clock gate enables held by scan_en")
            report.line(f"paths: {facts_file.with_suffix('.paths')}")
    return report.finish()


if __name__ == "__main__":
    main("flat_timing", body)
