import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"
WORK = Path(os.environ.get("CHECKS_WORK", ROOT / "build" / "checks" / "cases"))
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
PLACED = ROOT / "build" / "rob_port" / "global_place.odb"
PLACED_CHAINS = ROOT / "build" / "rob_port" / "reports" / "scan_chains.txt"
TOP_PLACED = ROOT / "build" / "lubina_rob" / "place.odb"
TOP_CHAINS = ROOT / "build" / "lubina_rob" / "reports" / "scan_chains.txt"

sys.path.insert(0, str(ROOT / "checks"))
from common import CheckError, read_facts  # noqa: E402
from floorplan_targets import FIELDS, memories_expected  # noqa: E402


def check(script, *args, env=None):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / script), *map(str, args)], cwd=ROOT,
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def failed(result, *words):
    code, output = result
    assert code == 1, output
    for word in words:
        assert word in output, output


def passed(result):
    code, output = result
    assert code == 0, output
    assert "PASS" in output


def reported(result, *words):
    code, output = result
    assert code in (0, 1) and "FAIL: " not in output, output
    for word in words:
        assert word in output, output


# facts files and tools

@pytest.mark.parametrize("case, words", [
    ("floorplan_unparsed.facts", ["unparsed line", "pin ing_valid"]),
    ("floorplan_truncated.facts", ["ends early"]),
])
def test_bad_facts(case, words):
    with pytest.raises(CheckError) as error:
        read_facts(CASES / case, FIELDS, ["pin"])
    for word in words:
        assert word in str(error.value)


def test_missing_tool():
    env = dict(os.environ, PATH="/nonexistent")
    failed(check("clock_tree.py", "--level", "rob_port", "--port-netlist", CASES / "timing_good.v",
                 "--constraints", CASES / "constraints", "--work", WORK / "no_tool", env=env), "sta is not installed")


def test_missing_file():
    failed(check("floorplan_targets.py", "--level", "rob_port", "--db", WORK / "absent.odb", "--settings",
                 "flow/rob_port/settings.tcl", "--pin-order", "constraints/pin_order.tcl", "--chains", CASES / "scan_chains.txt",
                 "--work", WORK), "missing file")


def test_tool_error():
    failed(check("flat_timing.py", "--level", "rob_port", "--port-netlist", CASES / "timing_broken.v",
                 "--constraints", CASES / "constraints", "--work", WORK / "broken"), "sta")


def test_time_out():
    failed(check("flat_timing.py", "--level", "rob_port", "--port-netlist", CASES / "timing_good.v",
                 "--constraints", CASES / "constraints", "--work", WORK / "slow", "--timeout", "1"), "timed out")


# channels, SLVT share and utilization

def channels(top):
    lefs = [KIT_LEF / "asap7_tech_1x_201209.lef", KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
            KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef", CASES / "rob_port_block.lef"]
    sized = CASES / "port_sized.def"
    return check("channels_sizes.py", "--top-db", CASES / top, "--port-db", sized, "--port-sized-db", sized,
                 *[word for lef in lefs for word in ("--lef", lef)], "--work", WORK / top)


def test_channels_good():
    passed(channels("top_channels_good.def"))


def test_channel_too_wide():
    failed(channels("top_channel_wide.def"), "FAIL  channels", "u_port7 to die east 12.00 um")


# after global placement the field has no region, and its fab_* pins mark it
def test_channels_field_by_pins():
    passed(channels("top_channels_pins.def"))


def test_channel_field_unmarked():
    failed(channels("top_channel_field_unmarked.def"), "FAIL  channels", "u_port3 to u_port4")


# flat timing on a small partition netlist

def timing(script, netlist):
    return check(script, "--level", "rob_port", "--port-netlist", CASES / netlist,
                 "--constraints", CASES / "constraints", "--work", WORK / netlist)


@pytest.mark.parametrize("script", ["clock_tree.py", "gray_bus_report.py", "flat_timing.py"])
def test_timing_good(script):
    passed(timing(script, "timing_good.v"))


@pytest.mark.parametrize("script, words", [
    ("clock_tree.py", ["FAIL  ss core_clk", "skew"]),
    ("gray_bus_report.py", ["FAIL  ss u_buffer_a.write_gray", "spread"]),
    ("flat_timing.py", ["FAIL  func ss setup"]),
])
def test_timing_slow(script, words):
    failed(timing(script, "timing_slow.v"), *words)


# the Gray report's document carries the table and the verdict, and a failing run says FAIL in it

def test_gray_document(tmp_path):
    document = tmp_path / "good.rst"
    passed(check("gray_bus_report.py", "--level", "rob_port", "--port-netlist", CASES / "timing_good.v",
                 "--constraints", CASES / "constraints", "--work", WORK / "gray_document_good",
                 "--rst", document, "--source", "case timing_good"))
    text = document.read_text()
    assert "Verdict: PASS." in text and "Read: case timing_good." in text
    assert text.count("     - pass") == 8 and "FAIL" not in text


def test_gray_document_slow(tmp_path):
    document = tmp_path / "slow.rst"
    failed(check("gray_bus_report.py", "--level", "rob_port", "--port-netlist", CASES / "timing_slow.v",
                 "--constraints", CASES / "constraints", "--work", WORK / "gray_document_slow",
                 "--rst", document), "FAIL  ss u_buffer_a.write_gray")
    text = document.read_text()
    assert "Verdict: FAIL" in text and "- ss u_buffer_a.write_gray" in text and "     - FAIL" in text


def test_gray_document_crash(tmp_path):
    document = tmp_path / "crash.rst"
    document.write_text("Verdict: PASS.\n")
    code, output = check("gray_bus_report.py", "--level", "rob_port", "--port-netlist", tmp_path / "missing.v",
                         "--constraints", CASES / "constraints", "--work", WORK / "gray_document_crash",
                         "--rst", document)
    assert code == 1 and "FAIL" in output, output
    assert "did not finish: FAIL" in document.read_text()


# endpoints that only a set_max_delay bounds, a missing budget and a clock gate tied on

def ports(netlist, constraints):
    return check("flat_timing.py", "--level", "rob_port", "--port-netlist", CASES / netlist,
                 "--constraints", CASES / constraints, "--work", WORK / f"{netlist}_{constraints}")


def test_ports_bounded():
    passed(ports("timing_ports.v", "constraints_ports"))


def test_ports_free():
    failed(ports("timing_ports.v", "constraints_ports_free"), "FAIL  func ss constrained",
           "u_core_reset_sync.stage1_reg/D", "status")


def test_gate_tied():
    failed(ports("timing_gate_tied.v", "constraints_ports"), "FAIL  shift ss constrained", "['status']")


# scan shift on a small partition netlist

def test_scan_shift_good():
    passed(check("scan_shift.py", "--level", "rob_port", "--port", CASES / "scan_good.v",
                 "--port-chains", CASES / "scan_chains.txt", "--work", WORK / "scan_good"))


def test_scan_chain_short():
    failed(check("scan_shift.py", "--level", "rob_port", "--port", CASES / "scan_short.v",
                 "--port-chains", CASES / "scan_chains.txt", "--work", WORK / "scan_short"), "FAIL  chain 1")


def test_scan_clock_gate():
    passed(check("scan_shift.py", "--level", "rob_port", "--port", CASES / "scan_gated.v",
                 "--port-chains", CASES / "scan_chains.txt", "--work", WORK / "scan_gated"))


# a clock gate whose test enable is tied low stops its flops in shift
def test_scan_clock_gate_stuck():
    failed(check("scan_shift.py", "--level", "rob_port", "--port", CASES / "scan_gate_stuck.v",
                 "--port-chains", CASES / "scan_chains.txt", "--work", WORK / "scan_gate_stuck"), "FAIL  chain 0")


# the tie-low buffer that synthesis put on a scan output still drives it beside the chain
def test_scan_output_tied():
    failed(check("scan_shift.py", "--level", "rob_port", "--port", CASES / "scan_tied_out.v",
                 "--port-chains", CASES / "scan_chains.txt", "--work", WORK / "scan_tied_out"),
           "FAIL  one driver per net", "scan_out[3] from tied_output and assign")


def scan_top(netlist):
    return check("scan_shift.py", "--level", "lubina_rob", "--port", CASES / "scan_good.v",
                 "--port-chains", CASES / "scan_chains.txt", "--top", CASES / netlist,
                 "--top-chains", CASES / "scan_top_chains.txt", "--work", WORK / netlist)


def test_scan_top_good():
    code, output = scan_top("scan_top_good.v")
    passed((code, output))
    assert "chain 34: 1 flops" in output, output


# two partition chains swapped at the top's scan outputs
def test_scan_top_crossed():
    failed(scan_top("scan_top_crossed.v"), "FAIL  chain 22", "FAIL  chain 23")


# four-state reset, with a reset synchronizer that never asserts

def test_four_state_stuck_reset():
    failed(check("four_state_reset.py", "--replace", CASES / "reset_sync.sv", "--work", WORK / "four_state"),
           "FAIL  control outputs known", "p0_tx_valid")


# floorplan targets on the placed partition, each edited into a fault

def edit(case, database):
    edited = WORK / case.replace(".tcl", ".odb")
    edited.parent.mkdir(parents=True, exist_ok=True)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / case)], cwd=ROOT, check=True,
                   capture_output=True, env=dict(os.environ, CASE_IN=str(database), CASE_OUT=str(edited)))
    return edited


@pytest.mark.skipif(not PLACED.is_file(), reason=f"{PLACED} is not built")
@pytest.mark.parametrize("case, words", [
    ("floorplan_pin_side.tcl", ["FAIL  pin sides", "ing_valid"]),
    ("floorplan_mixed_chain.tcl", ["FAIL  chain 0", "rx_a_clk"]),
    ("floorplan_loose_flop.tcl", ["FAIL  flops on chains", "loose_flop_reg"]),
])
def test_floorplan_fault(case, words):
    failed(check("floorplan_targets.py", "--level", "rob_port", "--db", edit(case, PLACED), "--settings",
                 "flow/rob_port/settings.tcl", "--pin-order", "constraints/pin_order.tcl", "--chains", PLACED_CHAINS,
                 "--work", WORK / case), *words)


# floorplan targets on the placed top, where each test reads only the items that it concerns

def floorplan_top(database, name, port_chains=PLACED_CHAINS):
    return check("floorplan_targets.py", "--level", "lubina_rob", "--db", database, "--settings",
                 "flow/lubina_rob/settings.tcl", "--pin-order", "constraints/pin_order.tcl", "--chains", TOP_CHAINS,
                 "--port-chains", port_chains, "--rtl", "rtl/top/lubina_rob.sv", "--work", WORK / name)


top_built = pytest.mark.skipif(not TOP_PLACED.is_file() or not PLACED_CHAINS.is_file(), reason=f"{TOP_PLACED} is not built")


@top_built
def test_floorplan_top():
    reported(floorplan_top(TOP_PLACED, "top"), "pass  macro count: ", "pass  chain 0: ", "through u_port0 chain 0",
             "pass  chain 31: ", "pass  chain 32: ", "pass  chain 34: ", "pass  flops on chains")


@top_built
@pytest.mark.parametrize("case, words", [
    ("floorplan_top_memory.tcl", ["FAIL  macro count: "]),
    ("floorplan_top_crossed.tcl", ["FAIL  chain 22", "ends at scan_out[23]", "FAIL  chain 23", "pass  chain 21"]),
    ("floorplan_top_halo.tcl", ["pass  keep-out u_port0:", "pass  keep-out u_store.slices\\[0\\].u_bank_low.u_macro",
                                "pass  keep-out u_tracker.slices\\[2\\].u_link.u_macro",
                                "FAIL  keep-out u_port5:", "open on ['west', 'south', 'east', 'north']",
                                "FAIL  keep-out u_store.slices\\[0\\].u_bank_high.u_macro: fakeram_256x128 MY",
                                "open on ['east']"]),
    ("floorplan_top_blockage.tcl", ["pass  keep-out u_port0:", "pass  keep-out u_port4:", "FAIL  keep-out u_port2:",
                                    "FAIL  keep-out u_port3:", "pass  keep-out u_store.slices\\[0\\].u_bank_high"]),
])
def test_floorplan_top_fault(case, words):
    failed(floorplan_top(edit(case, TOP_PLACED), case), *words)


@top_built
def test_floorplan_top_port_chain_missing():
    failed(floorplan_top(TOP_PLACED, "port_chains_gap", CASES / "floorplan_port_chains_gap.txt"),
           "FAIL  partition chain list", "FAIL  chain 6: ", "the partition has no chain 2", "pass  chain 7: ")


def test_memories_follow_entries(tmp_path):
    rtl = tmp_path / "lubina_rob.sv"
    rtl.write_text("module lubina_rob #(\n  parameter int ENTRIES_PER_PORT = 64\n) ();\nendmodule\n")
    assert memories_expected(rtl) == (64, {"fakeram_256x128": 8, "fakeregfile_128x64": 8})
    rtl.write_text("module lubina_rob ();\nendmodule\n")
    with pytest.raises(CheckError, match="no ENTRIES_PER_PORT"):
        memories_expected(rtl)


# the Gray-bus report reads the JSON path reports that STA appends to one file
def test_gray_reports_skip_warnings(tmp_path):
    from gray_bus_report import reports
    path = tmp_path / "paths.json"
    path.write_text('Warning 1010: No common period was found between clocks rx_a_clk and core_clk.\n'
                    '{"checks": [{"type": "path_delay"}]}\n{"checks": []}\n')
    assert reports(path) == [[{"type": "path_delay"}], []]


def test_gray_reports_unparsed(tmp_path):
    from gray_bus_report import reports
    path = tmp_path / "paths.json"
    path.write_text('{"checks": []}\nError: no such pin\n')
    with pytest.raises(CheckError, match="unparsed report"):
        reports(path)


# one SPEF of both levels: a net across a partition pin joins the top's and the partition's parts
SPEF_HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 {cap_unit}
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""
TOP_SPEF = """*NAME_MAP
*1 a
*2 u_port0
*3 u_port1
*4 drv
*5 b
*6 sink

*PORTS
x I

*D_NET *1 0.003
*CONN
*I *4:Y O *D BUFx2_ASAP7_75t_R
*I *2:din I *D rob_port
*I *3:din I *D rob_port
*CAP
1 *4:Y 0.001
2 *1:1 0.001
3 *2:din 0.0005
4 *3:din 0.0005
5 *1:1 *5:2 0.0001
*RES
1 *4:Y *1:1 10
2 *1:1 *2:din 20
3 *1:1 *3:din 20
*END

*D_NET *5 0.002
*CONN
*I *2:dout I *D rob_port
*I *6:A I *D INVx1_ASAP7_75t_R
*CAP
1 *2:dout 0.001
2 *5:2 0.001
*RES
1 *2:dout *5:2 5
2 *5:2 *6:A 5
*END
"""
PORT_SPEF = """*NAME_MAP
*1 din
*2 dout
*3 inner
*4 load
*5 flop

*PORTS
din I
dout O

*D_NET *1 0.001
*CONN
*P din I
*I *4:A I *D INVx1_ASAP7_75t_R
*CAP
1 din 0.0002
2 *1:3 0.0008
3 *1:3 *3:1 0.0001
*RES
1 din *1:3 7
2 *1:3 *4:A 7
*END

*D_NET *2 0.0005
*CONN
*P dout O
*I *5:QN O *D SDFHx1_ASAP7_75t_R
*CAP
1 dout 0.0005
*RES
1 *5:QN dout 3
*END

*D_NET *3 0.0004
*CONN
*I *4:Y O *D INVx1_ASAP7_75t_R
*I *5:D I *D SDFHx1_ASAP7_75t_R
*CAP
1 *3:1 0.0004
*RES
1 *4:Y *3:1 2
2 *3:1 *5:D 2
*END
"""


def spef_pair(tmp_path, top=TOP_SPEF, port=PORT_SPEF, port_unit="PF"):
    top_path, port_path = tmp_path / "top.spef", tmp_path / "port.spef"
    top_path.write_text(SPEF_HEAD.format(design="lubina_rob", cap_unit="PF") + top)
    port_path.write_text(SPEF_HEAD.format(design="rob_port", cap_unit=port_unit) + port)
    return top_path, port_path


def spef_nets(path):
    nets, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("*D_NET"):
            name = line.split()[1]
            nets[name] = {"cap": float(line.split()[2]), "lines": []}
        elif name and line not in ("*CONN", "*CAP", "*RES", "*END", ""):
            nets[name]["lines"].append(line)
    return nets


def test_spef_stitch_joins(tmp_path):
    from spef_stitch import SPAN, stitch
    top, port = spef_pair(tmp_path)
    out = tmp_path / "flat.spef"
    counts = stitch(top, port, ["u_port0", "u_port1"], out)
    assert counts == {"joined_pins": 3, "top_nets": 2, "partition_nets": 3, "unreached_ports": 1}
    nets = spef_nets(out)
    assert sorted(nets) == ["a", "b", "u_port0/inner", "u_port1/dout", "u_port1/inner"]
    a = nets["a"]
    assert a["cap"] == pytest.approx(0.005)
    text = "\n".join(a["lines"])
    # the top's pin nodes on the instances become joints, and each instance's part hangs on them
    assert "u_port0:din" not in text and "*P din" not in text
    assert "*I u_port0/load:A I *D INVx1_ASAP7_75t_R" in text
    assert "*I u_port1/load:A I *D INVx1_ASAP7_75t_R" in text
    joints = sorted({int(number) for number in re.findall(r"\ba:(\d+)", text) if int(number) >= 3 * SPAN})
    assert joints == [3 * SPAN, 3 * SPAN + 2]
    assert f"a:1 a:{3 * SPAN} 20" in text and f"a:1 a:{3 * SPAN + 2} 20" in text
    assert f"a:{3 * SPAN} a:{SPAN + 3} 7" in text and f"a:{SPAN + 3} u_port0/load:A 7" in text
    assert f"a:{3 * SPAN + 2} a:{2 * SPAN + 3} 7" in text
    assert f"a:{2 * SPAN + 3} u_port1/load:A 7" in text
    # coupling from a partition port net's node to another partition net stays on the instance
    assert f"a:{SPAN + 3} u_port0/inner:1 0.0001" in text
    # the top's coupling to net b keeps b's node, and b takes u_port0's driver only
    assert "a:1 b:2 0.0001" in text
    assert "*I u_port0/flop:QN O *D SDFHx1_ASAP7_75t_R" in "\n".join(nets["b"]["lines"])
    # u_port1's dout reaches no top net, so its part stays a net of the instance with its port as a node
    dout = "\n".join(nets["u_port1/dout"]["lines"])
    assert "*I u_port1/flop:QN O" in dout and f"u_port1/flop:QN u_port1/dout:{3 * SPAN} 3" in dout
    assert "*I u_port0/load:Y O *D INVx1_ASAP7_75t_R" in "\n".join(nets["u_port0/inner"]["lines"])


@pytest.mark.parametrize("change, words", [
    ({"port_unit": "FF"}, ["*C_UNIT differs"]),
    ({"port": PORT_SPEF.replace("*I *5:QN O", "*P din I\n*I *5:QN O")}, ["joins the ports"]),
    ({"top": TOP_SPEF.replace("*3:din I *D", "*3:dx I *D")}, ["u_port1:dx is no port"]),
    ({"top": TOP_SPEF.replace("*RES\n1 *4:Y", "*RES\n1 *4:Y *1:1\n1 *4:Y")}, ["unparsed res line"]),
    ({"top": TOP_SPEF.replace("*CAP\n1 *4:Y", "*COUPLING\n*CAP\n1 *4:Y")}, ["unparsed connection: *COUPLING"]),
    ({"top": TOP_SPEF.replace("*2:dout *5:2 5", "*2:dout *9:2 5")}, ["unknown reference *9:2"]),
    ({"port": PORT_SPEF.replace("*END\n\n*D_NET *3", "\n*D_NET *3")}, ["begins before the last one ended"]),
])
def test_spef_stitch_refuses(tmp_path, change, words):
    from spef_stitch import stitch
    top, port = spef_pair(tmp_path, **change)
    with pytest.raises(CheckError) as error:
        stitch(top, port, ["u_port0", "u_port1"], tmp_path / "flat.spef")
    for word in words:
        assert word in str(error.value)
    assert not (tmp_path / "flat.spef").exists()


# the session's list of drivers without parasitics
@pytest.mark.parametrize("text, words", [
    ("unannotated 3\npartial 2\npartial_driver _06_/Y\npartial_driver _07_/Y\n", ["2 drivers reach loads"]),
    ("unannotated 1\npartial 0\nmissing u_port3/_12_/Y\n", ["u_port3/_12_/Y"]),
    ("unannotated 1\n", ["no count of ['partial']"]),
    ("unannotated 1\npartial 0\nunknown clk_x\n", ["unparsed line: unknown clk_x"]),
])
def test_annotation_refuses(tmp_path, text, words):
    from flat import annotation
    path = tmp_path / "facts.annotation"
    path.write_text(text)
    with pytest.raises(CheckError) as error:
        annotation(path)
    for word in words:
        assert word in str(error.value)


def test_annotation_passes(tmp_path):
    from flat import annotation
    path = tmp_path / "facts.annotation"
    path.write_text("unannotated 3243\npartial 0\n")
    annotation(path)
