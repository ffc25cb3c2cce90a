#!/usr/bin/env python3
import argparse
from pathlib import Path

from common import Report, fail, main, need_files, openroad, read_facts
from floorplan_targets import UTILIZATION, UTILIZATION_TOLERANCE

CHANNEL_LIMIT = 10.0
SLVT_LIMIT = 25.0
PARTITIONS = [f"u_port{n}" for n in range(8)]
FIELDS = {"die": 4, "core": 4, "block": 6, "cells": 4, "region": 5, "fabric_pin": 5, "end": 0}


def layout_facts(args, db, name):
    work = Path(args.work)
    facts = work / f"{name}.facts"
    openroad(Path(__file__).parent / "sizes_facts.tcl", work / f"{name}.log", args.timeout,
             {"CHECK_DB": db, "CHECK_FACTS": facts, "CHECK_LEFS": " ".join(args.lef)})
    return read_facts(facts, FIELDS, ["die", "core", "cells"])


def channels(report, facts):
    die = [float(v) for v in facts["die"][0]]
    blocks = {name: [float(v) for v in box] for name, master, *box in facts["block"] if master == "rob_port"}
    row = sorted(blocks, key=lambda name: blocks[name][0])
    report.judge("partitions", row == PARTITIONS, f"west to east {row}")
    if row != PARTITIONS:
        return
    regions = [[float(v) for v in box] for _, *box in facts["region"]]
    # the field is marked by its placement region until global placement, and by the fab_* pins
    pins = [[float(v) for v in box] for _, *box in facts["fabric_pin"]]
    gaps = [("die west", "u_port0", blocks["u_port0"][0] - die[0]),
            ("u_port7", "die east", die[2] - blocks["u_port7"][2])]
    gaps += [(name, "die south", blocks[name][1] - die[1]) for name in row]
    for west, east in zip(row, row[1:]):
        left, right = blocks[west][2], blocks[east][0]
        field = any(box[0] <= left and right <= box[2] for box in regions) or \
            (pins and all(left <= box[0] and box[2] <= right for box in pins))
        if (west, east) == ("u_port3", "u_port4") and field:
            report.line(f"{west} to {east}: {right - left:.2f} um, the fabric pin field (its region or its pins)")
            continue
        gaps.append((west, east, right - left))
    wide = [f"{a} to {b} {gap:.2f} um" for a, b, gap in gaps if not 0 <= gap <= CHANNEL_LIMIT]
    widest = max(gap for _, _, gap in gaps)
    report.judge("channels", not wide, f"{len(gaps)} channels, widest {widest:.2f} um (at most "
                 f"{CHANNEL_LIMIT:.0f}); out of range {wide}")


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--port-db", required=True, help="the partition's latest layout")
    parser.add_argument("--port-sized-db", required=True, help="the partition where its core is sized, at global placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    need_files(args.top_db, args.port_db, args.port_sized_db, *args.lef)
    report = Report("channels_sizes", Path(args.work) / "channels_sizes.txt")
    report.line(f"top {args.top_db}, partition {args.port_db}, sized at {args.port_sized_db}")

    top = layout_facts(args, args.top_db, "sizes_top")
    port = layout_facts(args, args.port_db, "sizes_port")
    sized = layout_facts(args, args.port_sized_db, "sizes_port_sized")
    channels(report, top)

    # SLVT share of the cells, each level and the chip with eight partitions
    counts = {}
    for name, facts in (("top", top), ("partition", port)):
        cells, slvt = (int(v) for v in facts["cells"][0][:2])
        if not cells:
            fail(f"the {name} layout holds no cells")
        counts[name] = (cells, slvt)
    counts["chip"] = (counts["top"][0] + 8 * counts["partition"][0], counts["top"][1] + 8 * counts["partition"][1])
    for name, (cells, slvt) in counts.items():
        share = 100 * slvt / cells
        report.judge(f"slvt {name}", share <= SLVT_LIMIT, f"{share:.1f}% ({slvt} of {cells} cells), at most {SLVT_LIMIT:.0f}%")

    # Utilization of the partition is judged where its core is sized, as in the floorplan
    # targets. Repair and the clock tree add to it later.
    figures = {}
    for name, facts in (("sized", sized), ("latest", port)):
        core = [float(v) for v in facts["core"][0]]
        cell_area, macro_area = (float(v) for v in facts["cells"][0][2:])
        free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
        figures[name] = (100 * cell_area / free, cell_area, free)
    figure, cell_area, free = figures["sized"]
    report.judge("utilization rob_port", abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{figure:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2 of core less macros), "
                 f"target {UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f}")
    report.note(f"the latest partition layout is at {figures['latest'][0]:.1f}%, not judged")
    return report.finish()


if __name__ == "__main__":
    main("channels_sizes", body)
