#!/usr/bin/env python3
"""Writes the scan shift cases derived from scan_good.v beside this file: python3 tests/cases/checks/gen_scan_cases.py"""
from pathlib import Path

HERE = Path(__file__).parent
NOTE = "// written by gen_scan_cases.py\n"


def partition_cases(good):
    gated = good.replace("  wire clock;\n", "  wire clock;\n  wire gated_clock;\n")
    gated = gated.replace(
        "SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clock)",
        "ICGx1_ASAP7_75t_R chain0_gate (.CLK(clock), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clock));\n"
        "  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(gated_clock)")
    stuck = gated.replace(".ENA(1'b0), .SE(scan_en)", ".ENA(1'b0), .SE(1'b0)")
    tied = good.replace("  wire clock;\n", "  wire clock;\n  wire tied_low;\n")
    tied = tied.replace("endmodule", "  TIELOx1_ASAP7_75t_R tie (.L(tied_low));\n"
                        "  BUFx2_ASAP7_75t_R tied_output (.A(tied_low), .Y(scan_out[3]));\nendmodule")
    return {"scan_gated.v": gated, "scan_gate_stuck.v": stuck, "scan_tied_out.v": tied}


def top(crossed):
    lines = ["module lubina_rob (core_clk, apb_clk, scan_clk, scan_mode, scan_en, scan_in, scan_out);"]
    lines += [f"  input {name};" for name in ("core_clk", "apb_clk", "scan_clk", "scan_mode", "scan_en")]
    lines += ["  input [34:0] scan_in;", "  output [34:0] scan_out;"]
    lines += [f"  wire {name};" for name in ("scan_mode_n", "core_clock", "apb_clock")]
    lines += ["  wire [31:0] port_out;"]
    lines += [f"  wire {name};" for name in ("top0_q0", "top0_q1", "top1_q0", "top1_q1", "top1_q2", "apb0_q0")]
    lines += [""]

    # clock muxes
    lines.append("  INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode), .Y(scan_mode_n));")
    for name, clock in (("core", "core_clk"), ("apb", "apb_clk")):
        lines.append(f"  AO22x1_ASAP7_75t_R {name}_clock_mux (.A1(scan_clk), .A2(scan_mode), .B1({clock}), "
                     f".B2(scan_mode_n), .Y({name}_clock));")

    # partitions, each chain joined to its own scan output or, when crossed, chains 2 and 3 of port 5 swapped
    for port in range(8):
        bits = f"{4 * port + 3}:{4 * port}"
        lines.append(f"  rob_port u_port{port} (.core_clk(core_clock), .scan_clk(scan_clk), .scan_mode(scan_mode), "
                     f".scan_en(scan_en),")
        lines.append(f"    .scan_in(scan_in[{bits}]), .scan_out(port_out[{bits}]));")
    for bit in range(32):
        source = 45 - bit if crossed and bit in (22, 23) else bit
        lines.append(f"  assign scan_out[{bit}] = port_out[{source}];")

    # the top's own chains: two core, one apb
    chains = (("top0", "core_clock", 32, 2), ("top1", "core_clock", 33, 3), ("apb0", "apb_clock", 34, 1))
    for name, clock, bit, length in chains:
        previous = f"scan_in[{bit}]"
        for index in range(length):
            lines.append(f"  SDFHx1_ASAP7_75t_R {name}_flop{index} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                         f".SI({previous}), .QN({name}_q{index}));")
            previous = f"{name}_q{index}"
        lines.append(f"  assign scan_out[{bit}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    cases = partition_cases((HERE / "scan_good.v").read_text())
    cases["scan_top_good.v"] = top(False)
    cases["scan_top_crossed.v"] = top(True)
    for name, text in cases.items():
        (HERE / name).write_text(NOTE + text)


if __name__ == "__main__":
    main()
