import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "tests" / "cases" / "checks" / "timing_good.v"

# as write_sdc writes it, for the Gray pointer registers of timing_good.v
WRITTEN = """\
current_design rob_port
create_clock -name core_clk -period 1250.0000 [get_ports {core_clk}]
create_clock -name rx_a_clk -period 999.7000 [get_ports {rx_a_clk}]
set_clock_groups -name group1 -asynchronous \\
-allow_paths \\
 -group [get_clocks {core_clk}]\\
 -group [get_clocks {rx_a_clk}]
set_max_delay -ignore_clock_latency\\
    -from [get_pins {u_buffer_a.write_gray[0]_reg/CLK}]\\
    -to [list [get_pins {u_buffer_a.u_write_gray_sync.stage1[0]_reg/D}]\\
           [get_pins {u_buffer_a.u_write_gray_sync.stage1[1]_reg/D}]] 600.0000
set_case_analysis 0 [get_ports {scan_mode}]
"""


def check(tmp_path, text):
    sdc = tmp_path / "rob_port_func.sdc"
    sdc.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "handoff_sdc.py"), "--level", "rob_port",
                             "--netlist", str(NETLIST), "--sdc", str(sdc), "--work", str(tmp_path / "work")],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_written_sdc_passes(tmp_path):
    code, output = check(tmp_path, WRITTEN)
    assert code == 0, output
    assert "handoff_sdc rob_port: PASS" in output


@pytest.mark.parametrize("text, words", [
    ("source /opt/signoff/sdc.tcl\n" + WRITTEN, ["sources a file", "path into /opt"]),
    (WRITTEN + "set_input_delay 100 {*}[at_mean_arrival core_clk] [get_ports {scan_mode}]\n",
     ["sign-off helper", "unexpanded wildcard"]),
    (WRITTEN + "set_false_path -hold -from $gray_registers\n", ["unexpanded variable"]),
    (WRITTEN + "set_false_path -hold -to [get_pins {u_buffer_a.missing_reg/D}]\n", ["OpenSTA: Warning", "not found"]),
    ("# no constraints\n", ["defines no clock"]),
], ids=["source", "helper", "variable", "unmatched", "empty"])
def test_bad_sdc_fails(tmp_path, text, words):
    code, output = check(tmp_path, text)
    assert code == 1, output
    for word in words:
        assert word in output, output
