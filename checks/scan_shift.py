#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from common import KIT, ROOT, Report, fail, main, need_files, openroad, run_tool

LIBRARY = KIT / "lib" / "NLDM"
CHAINS = {"rob_port": 4, "lubina_rob": 35}
PHYSICAL = r"(TAPCELL|FILLER|DECAP)\w*"

# Integrated clock gate, which read_liberty leaves out: the enable is latched while the clock is low.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist(path, work, name, timeout):
    written = work / f"{name}.v"
    if Path(path).suffix == ".odb":
        openroad(Path(__file__).parent / "write_netlist.tcl", work / f"{name}_write.log", timeout,
                 {"CHECK_DB": path, "CHECK_NETLIST": written})
        source = written
    else:
        source = Path(path)

    # Verilator refuses an instance that shares its name with a net, as the flow's fanout
    # buffers do, so every instance is renamed into a space that no net uses.
    def rename(found):
        indent, cell, space, instance = found.groups()
        if cell in DECLARATIONS:
            return found.group(0)
        instance = instance.lstrip("\\")
        return f"{indent}{cell}{space}\\instance.{instance} ("

    simulated = work / f"{name}_sim.v"
    simulated.write_text(INSTANCE.sub(rename, source.read_text()))
    return simulated


def chain_lengths(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        index, position = int(words[0]), int(words[1])
        if position != lengths.get(index, 0):
            fail(f"{path}:{number}: chain {index} skips to position {position}")
        lengths[index] = position + 1
    return lengths


MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]:]+)\s*=", re.M)


def output_pins(sources):
    outputs = {}
    for path in sources:
        for name, body in MODULE.findall(Path(path).read_text()):
            outputs[name] = set(OUTPUT.findall(body))
    return outputs


def shorted_nets(netlists, outputs):
    # every net that more than one cell output or assign drives, module by module
    shorted = []
    for path in netlists:
        for module, body in MODULE.findall(path.read_text()):
            drivers = {}
            for cell, instance, pins in STATEMENT.findall(body):
                if cell in DECLARATIONS:
                    continue
                for pin, net in CONNECTION.findall(pins):
                    if pin not in outputs.get(cell, ()):
                        continue
                    for part in net.strip("{}").split(","):
                        part = " ".join(part.split())
                        if part and not re.match(r"\d+'", part):
                            drivers.setdefault(part, []).append(instance.removeprefix("\\instance."))
            for net in ASSIGN.findall(body):
                drivers.setdefault(" ".join(net.split()), []).append("assign")
            shorted += [f"{module}: {net} from {' and '.join(names[:3])}" for net, names in drivers.items()
                        if len(names) > 1]
    return shorted


def cell_models(netlists, macros, work, timeout):
    models = work / "cells.v"
    libraries = sorted(LIBRARY.glob("asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"))
    if not libraries:
        fail(f"no TT Liberty in {LIBRARY}")
    if not models.is_file():
        script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
        run_tool(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], work / "cells.log", timeout)
    known = set(re.findall(r"^module (\S+?)\s*\(", models.read_text() + "".join(m.read_text() for m in macros), re.M))
    defined = set()
    used = set()
    for path in netlists:
        text = path.read_text()
        defined |= set(re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M))
        used |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
    extra = work / "cells_extra.v"
    with open(extra, "w") as out:
        for name in sorted(used - known - defined):
            if name.startswith("ICG"):
                out.write(CLOCK_GATE.format(name=name))
            elif re.fullmatch(PHYSICAL, name):
                out.write(f"module {name};\nendmodule\n")
            else:
                fail(f"no model for {name}")
    return [models, extra]


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=CHAINS, required=True)
    parser.add_argument("--port", required=True, help="the partition's netlist, or a database to write it from")
    parser.add_argument("--port-chains", required=True, help="the partition's chain list from the flow")
    parser.add_argument("--top")
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    top = args.level == "lubina_rob"
    if top and not (args.top and args.top_chains):
        fail("the top needs --top and --top-chains")
    need_files(args.port, args.port_chains, *([args.top, args.top_chains] if top else []))
    work = Path(args.work) / f"scan_shift_{args.level}"
    work.mkdir(parents=True, exist_ok=True)
    report = Report(f"scan_shift {args.level}", work.parent / f"scan_shift_{args.level}.txt")

    # expected lengths: the partition's chains, and at the top each passes a partition
    port_lengths = chain_lengths(args.port_chains)
    if sorted(port_lengths) != list(range(4)):
        fail(f"{args.port_chains} lists chains {sorted(port_lengths)}")
    expected = dict(port_lengths)
    if top:
        top_lengths = chain_lengths(args.top_chains)
        expected = {index: port_lengths[index % 4] for index in range(32)}
        expected.update(top_lengths)
    if sorted(expected) != list(range(CHAINS[args.level])):
        fail(f"chains {sorted(expected)}, {CHAINS[args.level]} specified")
    cycles = max(expected.values()) + 256

    netlists = [netlist(args.port, work, "rob_port", args.timeout)]
    macros = []
    if top:
        netlists.append(netlist(args.top, work, "lubina_rob", args.timeout))
        macros = sorted((ROOT / "sim" / "macros").glob("*.v"))
    sources = cell_models(netlists, macros, work, args.timeout) + macros + netlists
    sources.append(Path(__file__).parent / "scan_shift_tb.sv")

    # Dataflow optimization took 23 of the 29 minutes that Verilator spent converting the top's
    # netlist, and a few thousand shift cycles gain nothing from it.
    run_tool(["verilator", "--binary", "--timing", "-j", "4", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), f"-DDUT={args.level}",
              f"-DCHAINS={CHAINS[args.level]}", f"-DCYCLES={cycles}"] + [str(s) for s in sources],
             work / "build.log", args.timeout)
    text = run_tool([str(work / "obj" / "Vscan_shift_tb")], work / "run.log", args.timeout)

    # A net with two drivers is a short, which a two-state simulation settles quietly one way.
    shorted = shorted_nets(netlists, output_pins(sources))

    inputs, outputs = [], []
    ended = False
    for line in text.splitlines():
        if found := re.fullmatch(r"SHIFT (\d+) ([01]+) ([01]+)", line):
            if int(found.group(1)) != len(inputs) or len(found.group(2)) != CHAINS[args.level]:
                fail(f"unparsed line: {line}")
            inputs.append(found.group(2)[::-1])
            outputs.append(found.group(3)[::-1])
        elif line == "SHIFT end":
            ended = True
        elif line.startswith("SHIFT") or re.match(r"^%?(Error|Warning)", line):
            fail(f"unparsed line: {line}")
    if not ended or len(inputs) != cycles:
        fail(f"the simulation stopped after {len(inputs)} of {cycles} cycles, see {work / 'run.log'}")

    # every element is an SDFH, whose only output is QN, so a chain of odd length inverts
    report.line(f"{cycles} shift cycles of scan_clk, a random bit into each chain every cycle")
    report.judge("one driver per net", not shorted, f"{len(shorted)} nets with two drivers; {shorted[:6]}")
    for index, length in sorted(expected.items()):
        flip = length % 2
        wrong = [t for t in range(length, cycles) if int(outputs[t][index]) != int(inputs[t - length][index]) ^ flip]
        report.judge(f"chain {index}", not wrong,
                     f"{length} flops, data {'inverted' if flip else 'kept'}; {len(wrong)} of {cycles - length} bits wrong")
    return report.finish()


if __name__ == "__main__":
    main("scan_shift", body)
