#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

import flat
from common import CheckError, Report, main, need_files, run_tool

# what write_sdc writes, and nothing else
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_load",
    "set_driving_cell", "set_drive", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_fanout_load", "set_operating_conditions", "set_wire_load_model", "set_logic_zero",
    "set_logic_one", "set_sense", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list"}
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")


def commands(path):
    # one command with its first line's number, continuations joined and comments left out
    start, parts = 0, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not parts:
            start = number
        parts.append(line.rstrip("\\"))
        if line.endswith("\\"):
            continue
        command = " ".join(parts).strip()
        parts = []
        if command and not command.startswith("#"):
            yield start, command
    if parts:
        yield start, " ".join(parts).strip()


def words_in_brackets(line):
    # the first word of each command substitution, outside braces
    found = []
    depth = 0
    for index, char in enumerate(line):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "[" and depth == 0:
            found.append(re.match(r"\s*(\S*)", line[index + 1:]).group(1).rstrip("]"))
    return found


def text_faults(path):
    home = os.environ.get("FLOW_HOME", "")
    faults = []
    if not any(line.startswith("create_clock ") for number, line in commands(path)):
        faults.append("defines no clock")
    for number, line in commands(path):
        where = f"line {number}: {line[:120]}"
        called = [line.split()[0]] + words_in_brackets(line)
        if "source" in called:
            faults.append(f"sources a file, {where}")
        if "/opt/" in line or (home and home in line) or "FLOW_HOME" in line:
            faults.append(f"names a path into /opt or FLOW_HOME, {where}")
        if "$" in line:
            faults.append(f"holds an unexpanded variable, {where}")
        if any(helper in name for name in called for helper in HELPERS):
            faults.append(f"calls a sign-off helper, {where}")
        elif called[0] not in COMMANDS or any(name not in QUERIES for name in called[1:]):
            faults.append(f"calls a command that is not SDC, {where}")
        if re.search(r"[*?]", line):
            faults.append(f"holds an unexpanded wildcard, {where}")
    return faults


def reread(args, sdc, work):
    libraries = flat.liberty_files(args.corner) + [Path(path) for path in args.liberty]
    need_files(*libraries)
    script = work / f"handoff_sdc_{sdc.stem}.tcl"
    script.write_text(
        f"foreach file {{{' '.join(map(str, libraries))}}} {{\n  read_liberty $file\n}}\n"
        f"read_verilog {args.netlist}\n"
        f"link_design {args.level}\n"
        f"puts \"handoff_sdc: read\"\n"
        f"read_sdc {sdc}\n"
        f"puts \"handoff_sdc: done\"\n")
    log = work / f"handoff_sdc_{sdc.stem}.log"
    try:
        text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)], log, args.timeout)
    except CheckError as error:
        return [str(error)]
    if "handoff_sdc: done" not in text:
        return [f"OpenSTA stopped before the end of the file, see {log}"]
    during = text.split("handoff_sdc: read", 1)[1].split("handoff_sdc: done", 1)[0]
    return [f"OpenSTA: {line}" for line in during.splitlines() if re.match(r"(Warning|Error)", line)]


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("rob_port", "lubina_rob"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="besides the kit's and the memories'")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    need_files(args.netlist, *args.sdc)
    report = Report(f"handoff_sdc {args.level}", work / f"handoff_sdc_{args.level}.txt")
    for sdc in map(Path, args.sdc):
        faults = text_faults(sdc)
        summary = f"{len(faults)} faults, {'; '.join(faults[:4])}" if faults else "plain SDC, every name written out"
        report.judge(f"{sdc.name} stands alone", not faults, summary)
        faults = reread(args, sdc, work)
        report.judge(f"{sdc.name} reads in OpenSTA", not faults,
                     f"{len(faults)} messages, {'; '.join(faults[:4])}" if faults else
                     f"no warning on {Path(args.netlist).name} at {args.corner.upper()}")
    return report.finish()


if __name__ == "__main__":
    main("handoff_sdc", body)
