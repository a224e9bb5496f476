#!/usr/bin/env python3
"""Writes a non-interference miter of one release 3.0 unit: two copies on the
same inputs, except that each watched input is free on each copy while its
valid input is low."""
import argparse
import pathlib
import re
import subprocess
import sys

from miter import GATE_CELL, elaborate, explicit_clocks, label, module_files, strip_properties


def pairs(items, what):
    result = {}
    for item in items:
        name, _, valid = item.partition("=")
        if not name or not valid:
            sys.exit(f"dont_care: {what} needs NAME=VALID, not {item}")
        result[name] = valid
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--watch", action="append", default=[], metavar="INPUT=VALID", required=True,
                        help="input free on each copy while the input VALID is low")
    parser.add_argument("--output-when", action="append", default=[], metavar="OUTPUT=VALID",
                        help="output compared only while the first copy's output VALID is high")
    parser.add_argument("--exclude", action="append", default=[],
                        help="register left out of the twin list (regular expression)")
    parser.add_argument("--invariants", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--trial-depth", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    top = args.module
    out = args.out
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    (out / "elaborate").mkdir(parents=True, exist_ok=True)

    # One source for both copies, without the RTL's concurrent assertions
    files, properties = [], 0
    for path in module_files(args.rtl, top):
        text, count = strip_properties(path.read_text())
        copy = out / "rtl" / path.name
        copy.write_text(text)
        files.append(copy)
        properties += count
    models = [path.resolve() for path in args.models]
    work = out / "elaborate"
    ports, _, registers, _, flop_bits, (unnamed, partial) = elaborate(files + models, top, args.parameter, work)

    inputs = [(name, width) for name, (direction, width) in ports.items()
              if direction == "input" and name != "test_enable"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    input_names = {name for name, _ in inputs}
    output_names = {name for name, _ in outputs}
    watched = pairs(args.watch, "--watch")
    qualified = pairs(args.output_when, "--output-when")
    if set(watched) - input_names or set(watched.values()) - input_names:
        sys.exit(f"dont_care: --watch names an input that {top} does not have")
    if set(watched) & set(watched.values()):
        sys.exit("dont_care: a watched input cannot be a valid")
    if set(qualified) - output_names or set(qualified.values()) - output_names:
        sys.exit(f"dont_care: --output-when names an output that {top} does not have")

    excluded = [re.compile(item) for item in args.exclude]
    twins = [name for name in sorted(registers) if not any(item.fullmatch(name) for item in excluded)]
    left_out = sorted(set(registers) - set(twins))
    resets = [name for name, _ in inputs if re.search(r"(^|_)rst_n$", name)]
    parameters = ", ".join(f".{item.split('=')[0]}({item.split('=')[1]})" for item in args.parameter)
    parameters = f" #({parameters})" if parameters else ""

    def declare(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    widths = dict(inputs)
    lines = [f"// Two copies of release 3.0 {top}, test enable low, watched inputs free while their valid is low",
             "module power_miter ("]
    ports_in = [f"  input logic {declare(width)}{name}" for name, width in inputs]
    ports_in += [f"  input logic {declare(widths[name])}{name}_other" for name in watched]
    lines.append(",\n".join(ports_in))
    lines += [");", ""]
    for name, width in outputs:
        lines.append(f"  logic {declare(width)}reference_{name};")
        lines.append(f"  logic {declare(width)}gated_{name};")
    lines.append("")

    # The copies take the instance names that the twin merge of miter.py expects
    for side in ("reference", "gated"):
        connections = [f"    .{name} ({name}{'_other' if side == 'gated' and name in watched else ''})"
                       for name, _ in inputs]
        connections.append("    .test_enable (1'b0)")
        connections += [f"    .{name} ({side}_{name})" for name, _ in outputs]
        lines.append(f"  {top}{parameters} {side} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines.append("  // Twin registers")
    for index, name in enumerate(twins):
        width = registers[name]
        lines.append(f"  logic {declare(width)}reference_twin_{index}, gated_twin_{index};")
        lines.append(f"  assign reference_twin_{index} = {{>>{{reference.{name}}}}};")
        lines.append(f"  assign gated_twin_{index} = {{>>{{gated.{name}}}}};")
    lines.append("")

    released = " && ".join(["!start"] + resets)
    reference_state = "{" + ", ".join(f"reference_twin_{index}" for index in range(len(twins))) + "}"
    gated_state = "{" + ", ".join(f"gated_twin_{index}" for index in range(len(twins))) + "}"
    lines += [
        "  // Start",
        "  (* gclk *) logic global_clock;",
        "  logic start = 1'b1;",
        "",
        "  always_ff @(posedge global_clock) begin",
        "    start <= 1'b0;",
        "  end",
        "",
        "  always_comb begin",
        "    if (start) begin",
    ]
    lines += [f"      assume (!{name});" for name in resets]
    lines += [f"      assume (reference_twin_{index} == gated_twin_{index});" for index in range(len(twins))]
    lines += ["    end", "  end", ""]

    # A valid of several bits covers the watched input lane by lane
    def lanes(name, valid):
        count = widths[valid]
        if widths[name] % count:
            sys.exit(f"dont_care: {name} does not split into {count} lanes of {valid}")
        size = widths[name] // count
        if count == 1:
            return [(valid, name, f"{name}_other")]
        return [(f"{valid}[{lane}]", f"{name}[{size * lane} +: {size}]", f"{name}_other[{size * lane} +: {size}]")
                for lane in range(count)]

    lines += ["  // Watched inputs agree while their valid is high", "  always_comb begin"]
    lines += [f"    assume (!{bit} || {other} == {value});"
              for name, valid in watched.items() for bit, value, other in lanes(name, valid)]
    lines += ["  end", ""]

    # The watch covers show that the assumption leaves the inputs apart
    lines += ["  // Traces that a pass needs",
              f"  logic [$bits({reference_state})-1:0] reference_last, gated_last;", "",
              "  always_ff @(posedge global_clock) begin",
              f"    reference_last <= {reference_state};",
              f"    gated_last <= {gated_state};",
              "  end", "",
              "  always_comb begin",
              f"    reference_loads: cover ({released} && {reference_state} != reference_last);",
              f"    gated_loads: cover ({released} && {gated_state} != gated_last);"]
    lines += [f"    watch_{name}: cover ({released} && !{bit} && {other} != {value});"
              for name, valid in watched.items() for bit, value, other in lanes(name, valid)[:1]]
    lines += ["  end", "", "  // Outputs", "  always_comb begin"]
    lines += [f"    output_{name}: assert (reference_{name} == gated_{name});"
              for name, _ in outputs if name not in qualified]
    lines += [f"    output_{name}: assert (!reference_{valid} || reference_{name} == gated_{name});"
              for name, valid in qualified.items()]
    lines += ["  end", "", "`ifdef TWINS", "  always_comb begin"]
    lines += [f"    twin_{label(name)}: assert (reference_twin_{index} == gated_twin_{index});"
              for index, name in enumerate(twins)]
    lines += ["  end", "`endif", ""]
    lines += [f'`include "{path.name}"' for path in args.invariants] + [""] * bool(args.invariants)
    lines += ["endmodule", ""]
    (out / "power_miter.sv").write_text("\n".join(lines))

    report = [f"module {top}: {flop_bits} register bits, {len(twins)} twins",
              f"concurrent assertions of the RTL left out: {properties}"]
    report += [f"  watched: {name} free while {valid} is low" for name, valid in watched.items()]
    report += [f"  output {name} compared only while {valid}" for name, valid in qualified.items()]
    report += [f"  left out: {name}" for name in left_out]
    report += [f"  driven in parts: {name}" for name in partial]
    if unnamed:
        report.append(f"  register bits without a name: {unnamed}")

    # Gates cut to load enables, and every twin flop shared
    sources = " ".join(str(path.resolve()) for path in files + models)
    sources += f" {(out / 'power_miter.sv').resolve()}"
    include = " ".join(sorted({f"-I {path.resolve().parent}" for path in args.invariants}))
    read = f"read_slang --allow-use-before-declare {include}"
    for task, define in (("prove", "-D TWINS"), ("trial", "")):
        cut = work / f"{task}_cut.json"
        script = work / f"{task}.ys"
        script.write_text(
            f"{read} {define} --blackboxed-module {GATE_CELL} --top power_miter {sources}\n"
            f"hierarchy -top power_miter\nproc\nflatten\nmemory\nwrite_json {cut}\n")
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"dont_care: the miter does not elaborate\n{result.stdout}{result.stderr}")
        gates, flops, clocks, merged, _ = explicit_clocks(cut, out / f"{task}.json", twins if task == "prove" else ())
        if task == "prove":
            report.append(f"gate model: load enable, {gates} gates before {flops} flop cells, {clocks} clocks")
            report.append(f"twin flop cells merged: {merged}")

    sby = [
        "[tasks]", "prove", "trial", "reach", "",
        "[options]",
        "prove: mode prove",
        f"prove: depth {args.depth}",
        "trial: mode bmc",
        f"trial: depth {args.trial_depth}",
        "reach: mode cover",
        "reach: depth 4",
        "multiclock off",
        f"timeout {args.timeout}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        "prove: read_json prove.json",
        "trial: read_json trial.json",
        "reach: read_json prove.json",
        "prep -top power_miter", "",
        "[files]",
        str((out / "prove.json").resolve()),
        str((out / "trial.json").resolve()),
    ]
    (out / "power_miter.sby").write_text("\n".join(sby) + "\n")
    (out / "registers.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:1]) + f", {len(left_out)} left out")


if __name__ == "__main__":
    main()
