#!/usr/bin/env python3
"""Random side-by-side test of one gated unit against its release 2.1 version."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MEMORIES = ["2P_256x32", "2P_512x16"]

# Clock pairs (period in ns) and the resets that go with them
CLOCKS = {
    "cfg_regs": {"clk": 10, "clk_always": 10},
    "slot_table": {"clk": 10},
    "req_transmitter": {"clk": 14, "clk_free": 14},
    "pkt_fifo": {"wr_clk": 10, "wr_clk_free": 10, "rd_clk": 14, "rd_clk_free": 14},
    "obj_fifo": {"wr_clk": 14, "rd_clk": 10, "rd_clk_free": 10},
}

# Inputs driven from a chosen clock, with a random expression of their own.
# Any input not listed takes uniform random bits on the negedge of the first clock.
SPI_ADDRESSES = ("{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0011, 16'h001f,"
                 " 16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0030, 16'h0031, 16'h0034, 16'h0035,"
                 " 16'h003c, 16'h003d, 16'h0100, 16'h0107, 16'h0108, 16'h0129, 16'h013f, 16'h4000,"
                 " 16'h4001, 16'h4002, 16'h4003, 16'h4405}")
STIMULUS = {
    "cfg_regs": {
        "spi_request_toggle": "($urandom % 8 == 0) ? !spi_request_toggle : spi_request_toggle",
        "spi_address": f"pick_address($urandom)",
        "fifo_dropped": "($urandom % 6 == 0)",
        "framing_error": "($urandom % 6 == 0)",
        "object_dropped": "($urandom % 6 == 0)",
        "bad_header": "($urandom % 6 == 0)",
        "lookup": "($urandom % 3 != 0)",
        "packet_built": "($urandom % 10 == 0)",
        "entry_accept": "($urandom % 3 == 0)",
        "entry_read_valid": "($urandom % 3 == 0)",
    },
    "slot_table": {
        "match_request": "($urandom % 3 == 0)",
        "match_crossing": "12'($urandom % 3564)",
        "merge_window": "4'($urandom)",
        "hold_time": "8'($urandom % 6)",
        "look_valid": "($urandom % 4 == 0)",
        "walk_busy": "($urandom % 4 == 0)",
        "close_ready": "($urandom % 2 == 0)",
        "free_valid": "($urandom % 2 == 0)",
    },
    "req_transmitter": {
        "rd_valid": "($urandom % 4 != 0)",
        "rd_first": "($urandom % 4 == 0)",
    },
    "pkt_fifo": {
        "wr_valid": "($urandom % 3 != 0)",
        "wr_last": "($urandom % 4 == 0)",
        "rd_ready": "($urandom % 4 != 0)",
    },
    "obj_fifo": {
        "wr_valid": "($urandom % 3 != 0)",
        "wr_data": "{($urandom % 5 == 0) ? 4'd0 : 4'($urandom), 28'($urandom)}",
        "framing_error": "($urandom % 20 == 0)",
        "rd_ready": "($urandom % 3 != 0)",
    },
}

# The clock whose negedge drives each input (default: the first clock)
DOMAINS = {
    "pkt_fifo": {"rd_ready": "rd_clk"},
    "obj_fifo": {"rd_ready": "rd_clk"},
}

# Resets and the clock they are released on
RESETS = {
    "cfg_regs": {"rst_n": "clk"},
    "slot_table": {"rst_n": "clk"},
    "req_transmitter": {"rst_n": "clk"},
    "pkt_fifo": {"wr_rst_n": "wr_clk", "rd_rst_n": "rd_clk"},
    "obj_fifo": {"wr_rst_n": "wr_clk", "rd_rst_n": "rd_clk"},
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


def ports(text):
    header = text.split(");", 1)[0]
    return [(m.group(1), m.group(2) or "", m.group(3))
            for m in map(PORT.match, header.splitlines()) if m]


def bench(unit, cycles, seed, reset_period, dut_ports):
    clocks = CLOCKS[unit]
    resets = RESETS[unit]
    first_clock = next(iter(clocks))
    lines = ["`timescale 1ns/1ps", f"module side_by_side_tb;"]
    for direction, width, name in dut_ports:
        if direction == "input":
            lines.append(f"  logic {width} {name};")
        else:
            lines.append(f"  logic {width} {name}_dut;")
            lines.append(f"  logic {width} {name}_ref;")
    lines.append(f"  function automatic logic [15:0] pick_address(input int unsigned value);")
    lines.append(f"    logic [15:0] addresses [28] = '{SPI_ADDRESSES};")
    lines.append(f"    return addresses[value % 28];")
    lines.append(f"  endfunction")

    def instance(module, suffix, with_test):
        connections = []
        for direction, _, name in dut_ports:
            if name == "test_enable" and not with_test:
                continue
            signal = name if direction == "input" else f"{name}_{suffix}"
            connections.append(f"    .{name}({signal})")
        params = " #(.LINKS(64))" if unit == "cfg_regs" else ""
        return [f"  {module}{params} u_{suffix} ("] + [",\n".join(connections)] + ["  );"]

    lines += instance(unit, "dut", True)
    lines += instance(f"{unit}_release21", "ref", False)

    # Clocks
    for name, period in clocks.items():
        base = [c for c, p in clocks.items() if p == period][0]
        if base == name:
            lines.append(f"  initial begin {name} = 1'b0; forever #{period / 2} {name} = !{name}; end")
        else:
            lines.append(f"  always @* {name} = {base};")

    # Stimulus by domain
    stimulus = STIMULUS.get(unit, {})
    domains = DOMAINS.get(unit, {})
    driven = {}
    for direction, width, name in dut_ports:
        if direction != "input" or name in clocks or name in resets:
            continue
        if name == "test_enable":
            continue
        clock = domains.get(name, first_clock)
        expression = stimulus.get(name, f"$bits({name})'({{$urandom, $urandom}})")
        driven.setdefault(clock, []).append((name, expression))

    lines.append("  int unsigned cycle;")
    lines.append("  int unsigned mismatches;")
    lines.append("  initial begin")
    lines.append("    test_enable = 1'b0;")
    for direction, width, name in dut_ports:
        if direction == "input" and name not in clocks and name not in resets and name != "test_enable":
            lines.append(f"    {name} = '0;")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    void'($urandom({seed}));")
    lines.append("  end")
    for clock, items in driven.items():
        lines.append(f"  always @(negedge {clock}) begin")
        for name, expression in items:
            lines.append(f"    {name} <= {expression};")
        lines.append("  end")

    # Resets: released after a few cycles, asserted again now and then
    for name, clock in resets.items():
        lines.append(f"  int unsigned {name}_count;")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    {name}_count <= {name}_count + 1;")
        lines.append(f"    if ({name}_count == 4) {name} <= 1'b1;")
        lines.append(f"    else if ({name}_count > 4 && ($urandom % {reset_period} == 0)) {name} <= 1'b0;")
        lines.append(f"    else if ({name}_count > 4 && !{name}) {name} <= 1'b1;")
        lines.append("  end")

    # Compare every output between edges
    outputs = [name for direction, _, name in dut_ports if direction == "output"]
    lines.append("  initial begin")
    lines.append("    mismatches = 0;")
    lines.append("    #0.5;")
    lines.append(f"    for (cycle = 0; cycle < {cycles * clocks[first_clock]}; cycle++) begin")
    lines.append("      #1;")
    for name in outputs:
        lines.append(f"      if ({name}_dut !== {name}_ref) begin")
        lines.append(f"        mismatches++;")
        lines.append(f"        if (mismatches < 10) $display(\"MISMATCH %t {name} dut=%h ref=%h\", $time, {name}_dut, {name}_ref);")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"{unit} seed {seed}: %0d mismatches in {cycles} cycles\", mismatches);")
    lines.append("    if (mismatches == 0) $display(\"PASS\"); else $display(\"FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--release", required=True, help="release 2.1 RTL folder")
    parser.add_argument("--level", required=True, help="gated RTL folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--reset-period", type=int, default=20000)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    release = Path(args.release)
    level = Path(args.level)

    reference = (release / f"{args.unit}.sv").read_text()
    reference = re.sub(rf"\bmodule\s+{args.unit}\b", f"module {args.unit}_release21", reference, count=1)
    (out / "reference.sv").write_text(reference)
    dut_ports = ports((level / f"{args.unit}.sv").read_text())

    files = [str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"),
             str(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
    files += [str(KIT / f"sg13g2_sram/verilog/RM_IHPSG13_{m}_c2_bm_bist.v") for m in MEMORIES]
    files += [str(KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    files += [str(level / f) for f in ("sync_2ff.sv", "clock_gate.sv", "delay_line.sv",
                                       "sram_2p_256x32.sv", "sram_2p_512x16.sv", f"{args.unit}.sv")]
    files += [str(out / "reference.sv")]

    failed = False
    for seed in args.seeds.split(","):
        folder = out / f"seed{seed}"
        folder.mkdir(exist_ok=True)
        (folder / "tb.sv").write_text(bench(args.unit, args.cycles, seed, args.reset_period, dut_ports))
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "1", "--x-assign", "0", "--x-initial", "0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
             "-Wno-TIMESCALEMOD", "-Wno-MODDUP", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
             "--top-module", "side_by_side_tb", "-Mdir", str(folder / "obj"),
             *files, str(folder / "tb.sv")],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(build.stdout[-3000:], build.stderr[-3000:])
            sys.exit(1)
        run = subprocess.run([str(folder / "obj" / "Vside_by_side_tb")], capture_output=True, text=True)
        print("\n".join(line for line in run.stdout.splitlines() if not line.startswith("- ")))
        lines = run.stdout.splitlines()
        if run.returncode != 0 or "PASS" not in lines or "FAIL" in lines:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
