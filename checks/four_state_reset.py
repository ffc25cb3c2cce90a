#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from common import KIT, ROOT, Report, fail, main, need_files, run_tool

CLOCK_GATE_MODEL = KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def design_files(design, replace):
    # design.json's patterns in order, each file once; a replacement takes the place of the
    # design file with its name
    substitutes = {Path(path).name: Path(path) for path in replace}
    files = []
    for pattern in json.loads(Path(design).read_text())["files"]:
        found = sorted(ROOT.glob(pattern))
        if not found:
            fail(f"{design}: {pattern} matches no file")
        files += [substitutes.pop(path.name, path) for path in found if path not in files]
    if substitutes:
        fail(f"no design file to replace with {sorted(substitutes)}")
    return files


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--bench", default=str(Path(__file__).parent / "four_state_tb.sv"))
    parser.add_argument("--replace", action="append", default=[], help="a file that stands in for the design file of its name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    need_files(args.design, args.bench, CLOCK_GATE_MODEL, *args.replace)
    work = Path(args.work)
    report = Report("four_state_reset", work / "four_state_reset.txt")

    files = design_files(args.design, args.replace) + [CLOCK_GATE_MODEL, Path(args.bench)]
    for path in args.replace:
        report.note(f"{path} stands in for the design's {Path(path).name}")
    report.note("assertions are left out, since Icarus does not take concurrent ones")
    image = work / "four_state.vvp"
    run_tool(["iverilog", "-g2012", "-gno-assertions", "-s", "four_state_tb", "-o", str(image)] + [str(f) for f in files],
             work / "four_state_compile.log", args.timeout)
    text = run_tool(["vvp", "-n", str(image)], work / "four_state_run.log", args.timeout)

    unknown = []
    samples = None
    ended = False
    for line in text.splitlines():
        if re.match(r"^(ERROR|FATAL|Error|Fatal)", line):
            fail(f"the simulation reported: {line}")
        if not line.startswith("FOUR_STATE"):
            continue
        if found := re.fullmatch(r"FOUR_STATE unknown (\S+) ([\d.]+)", line):
            unknown.append(f"{found.group(1)} at {found.group(2)} ns")
        elif found := re.fullmatch(r"FOUR_STATE samples (\d+) unknown (\d+)", line):
            samples = int(found.group(1))
            if int(found.group(2)) != len(unknown):
                fail(f"the bench counted {found.group(2)} unknown outputs, {len(unknown)} reported")
        elif line == "FOUR_STATE end":
            ended = True
        else:
            fail(f"unparsed line: {line}")
    if not ended or not samples:
        fail(f"the simulation stopped early, see {work / 'four_state_run.log'}")
    report.judge("control outputs known", not unknown,
                 f"{samples} core cycles sampled from 300 ns, after all resets had acted; unknown {unknown[:6]}")
    return report.finish()


if __name__ == "__main__":
    main("four_state_reset", body)
