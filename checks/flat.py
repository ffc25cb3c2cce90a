import re
from pathlib import Path

import spef_stitch
from common import KIT, ROOT, fail, need_files, run_tool

LIBRARY = KIT / "lib" / "NLDM"
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
CORNERS = ("ss", "ff")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing")


def add_arguments(parser):
    parser.add_argument("--level", choices=("rob_port", "lubina_rob"), required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER:LEVEL:FILE")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--final", action="store_true", help="fail without parasitics")
    parser.add_argument("--timeout", type=int, default=1800)


def liberty_files(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in RELEASES.items():
            name = f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{release}.lib"
            files.append(LIBRARY / (name if group == "SEQ" else name + ".gz"))
    files += [LIBRARY / f"{macro}.lib" for macro in MACROS]
    need_files(*files)
    return files


def instances(args):
    if args.level == "rob_port":
        return [""]
    found = re.findall(r"^\s*rob_port\s+(\S+)\s*\(", Path(args.top_netlist).read_text(), re.M)
    if sorted(found) != [f"u_port{n}" for n in range(8)]:
        fail(f"{args.top_netlist} holds rob_port as {found}, not u_port0 to u_port7")
    return found


def instance_exceptions(sdc, instance):
    # The partition's exceptions on one of its instances: ports become the instance's pins,
    # crossed rather than started from, and receive clocks take the port's names at the top.
    number = instance.removeprefix("u_port")
    clocks = {"core_clk": "core_clk", "scan_clk": "scan_clk",
              "rx_a_clk": f"p{number}_rx_a_clk", "rx_b_clk": f"p{number}_rx_b_clk"}

    def objects(match):
        names = match.group(2).strip("{}").split()
        if match.group(1) == "clocks":
            if any(name not in clocks for name in names):
                fail(f"{sdc}: no top clock for {names}")
            return "[get_clocks {" + " ".join(clocks[name] for name in names) + "}]"
        return "[get_pins {" + " ".join(f"{instance}/{name}" for name in names) + "}]"

    lines = []
    for line in Path(sdc).read_text().replace("\\\n", " ").splitlines():
        if not line.strip().startswith(EXCEPTIONS):
            continue
        line = re.sub(r"-(from|to) \[get_ports", "-through [get_ports", line)
        line = re.sub(r"\[get_(pins|ports|clocks) (\{[^}]*\}|[^\]\s]+)\]", objects, line)
        if re.search(r"\[(?!get_pins|get_clocks)", re.sub(r"\{[^}]*\}", "", line)):
            fail(f"{sdc}: can't place on {instance}: {line.strip()}")
        lines.append(line.strip())
    return lines


def run(args, name, script, mode, corner):
    work = Path(args.work)
    name = f"{name}_{args.level}"
    work.mkdir(parents=True, exist_ok=True)
    netlists = [args.port_netlist] + ([args.top_netlist] if args.level == "lubina_rob" else [])
    sdc = [Path(args.constraints) / args.level / f"{mode}.sdc"]
    need_files(*netlists, *sdc)

    places = instances(args)
    if args.level == "lubina_rob":
        port_sdc = Path(args.constraints) / "rob_port" / f"{mode}.sdc"
        need_files(port_sdc)
        extra = work / f"{name}_{mode}_instances.sdc"
        extra.write_text("\n".join(line for place in places for line in instance_exceptions(port_sdc, place)) + "\n")
        sdc.append(extra)

    spef = {}
    for entry in args.spef:
        parts = entry.split(":", 2)
        if len(parts) != 3 or parts[0] not in CORNERS or parts[1] not in ("rob_port", "lubina_rob"):
            fail(f"--spef {entry}: want CORNER:LEVEL:FILE")
        if parts[0] == corner:
            spef[parts[1]] = parts[2]
    levels = {"rob_port", args.level}
    if spef and set(spef) != levels:
        fail(f"parasitics for {sorted(spef)} only at {corner}, both levels or neither")
    need_files(*spef.values())
    pairs = []
    if spef and args.level == "lubina_rob":
        pairs = [(".", str(stitched(work, spef["lubina_rob"], spef["rob_port"], places)))]
    elif spef:
        pairs = [(".", spef["rob_port"])]

    facts = work / f"{name}_{mode}_{corner}.facts"
    log = work / f"{name}_{mode}_{corner}.log"
    env = {
        "CHECK_LIBS": " ".join(map(str, liberty_files(corner))),
        "CHECK_NETLISTS": " ".join(map(str, netlists)),
        "CHECK_TOP": args.level,
        "CHECK_INSTANCES": " ".join(place or "." for place in places),
        "CHECK_SPEF": " ".join(f"{path} {file}" for path, file in pairs),
        "CHECK_SDC": " ".join(map(str, sdc)),
        "CHECK_BUILT": "1" if spef else "0",
        "CHECK_FACTS": str(facts),
        "CHECK_JSON": str(facts.with_suffix(".json")),
        "CHECK_PATHS": str(facts.with_suffix(".paths")),
        "CHECK_FREE": str(facts.with_suffix(".free")),
        "CHECK_BOUND": str(facts.with_suffix(".bound")),
        "CHECK_MODE": mode,
        "CHECK_ANNOTATION": str(facts.with_suffix(".annotation")),
    }
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(Path(__file__).parent / script)],
                    log, args.timeout, env)
    missed = re.findall(r"^Warning.*(?:not found|matches nothing|no valid).*$", text, re.M)
    if missed:
        fail(f"a constraint matches nothing, see {log}: {missed[0]}")
    if spef:
        annotation(facts.with_suffix(".annotation"))
    return facts, bool(spef)


STITCHED = {}


def stitched(work, top_spef, port_spef, places):
    # one SPEF of both levels, written once for each pair of files in a run of the check
    key = (str(top_spef), str(port_spef))
    if key not in STITCHED:
        path = Path(work) / f"stitched_{len(STITCHED)}.spef"
        spef_stitch.stitch(top_spef, port_spef, places, path)
        STITCHED[key] = path
    return STITCHED[key]


def annotation(path):
    # the session's list of drivers without parasitics; any such driver fails the check, since
    # its net's wires and loads would be left out of every figure
    need_files(path)
    counts = {}
    missing = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        word, _, rest = line.partition(" ")
        if word in ("unannotated", "partial") and rest.isdigit():
            counts[word] = int(rest)
        elif word in ("missing", "partial_driver") and rest:
            missing.append(rest)
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if set(counts) != {"unannotated", "partial"}:
        fail(f"{path}: the parasitic annotation report has no count of {sorted({'unannotated', 'partial'} - set(counts))}")
    if counts["partial"] or missing:
        fail(f"{path}: {counts['partial']} drivers reach loads without parasitics and {len(missing)} in all lack "
             f"them, such as {missing[:4]}")


def scope(report, args, with_parasitics):
    report.line(f"level {args.level}: " + ("both levels flat, u_port0 to u_port7" if args.level == "lubina_rob"
                                          else "partition alone, one instance"))
    if not with_parasitics and args.final:
        report.judge("parasitics", False, "no SPEF was given for a final run")
    elif not with_parasitics:
        report.note("PARASITICS MISSING: no SPEF was given, so wire delays are left out and clocks "
                    "have no tree; every figure below is an estimate from the netlists alone")
