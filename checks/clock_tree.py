#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import flat
from common import Report, main, read_facts

# insertion delay and skew, ps
LIMITS = {"core": (600.0, 100.0), "receive": (350.0, 80.0)}


def body():
    parser = argparse.ArgumentParser()
    flat.add_arguments(parser)
    args = parser.parse_args()
    report = Report(f"clock_tree {args.level}", Path(args.work) / f"clock_tree_{args.level}.txt")
    report.line("insertion = latest rising-edge arrival at a register or macro clock pin; "
                "skew = latest less earliest such arrival, both late, at one corner")
    for corner in flat.CORNERS:
        facts_file, with_parasitics = flat.run(args, "clock_tree", "clock_tree.tcl", "func", corner)
        if corner == flat.CORNERS[0]:
            flat.scope(report, args, with_parasitics)
        facts = read_facts(facts_file, {"sink": 3, "unclocked": 1, "end": 0}, ["sink"])
        report.judge(f"{corner} clocked sinks", not facts["unclocked"],
                     f"{len(facts['sink'])} sinks, without a clock {[pin for pin, in facts['unclocked'][:4]]}")

        # core_clk over all levels; each receive clock on its own
        trees = {}
        for clock, pin, arrival in facts["sink"]:
            trees.setdefault(clock, []).append((float(arrival), pin))
        receive = sorted(clock for clock in trees if re.fullmatch(r"(p\d_)?rx_[ab]_clk", clock))
        expected = 2 if args.level == "rob_port" else 16
        report.judge(f"{corner} trees", "core_clk" in trees and len(receive) == expected,
                     f"core_clk and {len(receive)} receive clocks, {expected} expected")
        for clock in ["core_clk"] + receive:
            if clock not in trees:
                continue
            insertion_limit, skew_limit = LIMITS["core" if clock == "core_clk" else "receive"]
            sinks = sorted(trees[clock])
            insertion = sinks[-1][0]
            skew = insertion - sinks[0][0]
            report.judge(f"{corner} {clock}", insertion <= insertion_limit and skew <= skew_limit,
                         f"{len(sinks)} sinks, insertion {insertion:.1f} ps (at most {insertion_limit:.0f}), "
                         f"skew {skew:.1f} ps (at most {skew_limit:.0f}), earliest {sinks[0][1]}, latest {sinks[-1][1]}")
    return report.finish()


if __name__ == "__main__":
    main("clock_tree", body)
