#!/usr/bin/env python3
"""Verdicts and compared edges of the side-by-side runs in one folder."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["req_clk_out", "req_valid", "req_throttle", "req_data", "spi_miso", "scan_out"]
EDGES = re.compile(r"^SIDE-BY-SIDE EDGES (\w+) (\d+|not compared)$", re.MULTILINE)
MISMATCH = re.compile(r"SIDE-BY-SIDE MISMATCH (.*)$", re.MULTILINE)
BENCH = re.compile(r"^BENCH (PASS|FAIL.*)$", re.MULTILINE)
VERDICT = re.compile(r"^SIDE-BY-SIDE (PASS|FAIL.*)$", re.MULTILINE)


def read(path: Path) -> str:
    return path.read_text(errors="replace") if path.exists() else ""


def judge(folder: Path, name: str, bench_required: bool) -> dict:
    log = read(folder / f"{name}.log")
    status = read(folder / f"{name}.status").strip()
    seconds = read(folder / f"{name}.seconds").strip()
    bench = BENCH.findall(log)
    verdict = VERDICT.findall(log)
    mismatch = MISMATCH.search(log)
    edges = {output: count for output, count in EDGES.findall(log)}
    result = {
        "name": name,
        "status": status or "none",
        "seconds": float(seconds) if seconds else 0.0,
        "bench": bench[-1] if bench else "no verdict",
        "verdict": verdict[-1] if verdict else "no verdict",
        "mismatch": mismatch.group(1) if mismatch else "",
        "edges": edges,
    }
    counted = [edges.get(output) for output in OUTPUTS]
    result["passed"] = (status == "0" and (result["bench"] == "PASS" or not bench_required) and result["verdict"] == "PASS"
                        and not mismatch and all(count is not None for count in counted)
                        and all(count == "not compared" or int(count) > 0 for count in counted))
    return result


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--added", nargs="*", default=[],
                        help="runs of added cases, whose bench verdict is shown but not required")
    parser.add_argument("--expect-mismatch", action="store_true",
                        help="pass only if some run stops on a difference between the two releases")
    arguments = parser.parse_args()

    results = [judge(arguments.folder, name, name not in arguments.added) for name in arguments.runs]
    short = {"req_clk_out": "clk_out", "req_valid": "valid", "req_throttle": "throttle", "req_data": "data",
             "spi_miso": "miso", "scan_out": "scan_out"}
    print(f"{'run':<22} {'exit':>4} {'time':>7}  {'bench':<10} {'compare':<8}"
          + "".join(f" {short[output]:>9}" for output in OUTPUTS))
    totals = {output: 0 for output in OUTPUTS}
    for result in results:
        counts = []
        for output in OUTPUTS:
            count = result["edges"].get(output, "-")
            if count.isdigit():
                totals[output] += int(count)
            counts.append("n/c" if count == "not compared" else count)
        compare = "differs" if result["mismatch"] else result["verdict"].split(" ")[0].lower()
        bench = result["bench"].split(" ")[0] + ("*" if result["name"] in arguments.added else "")
        print(f"{result['name']:<22} {result['status']:>4} {result['seconds']:>6.1f}s  "
              f"{bench:<10} {compare:<8}" + "".join(f" {count:>9}" for count in counts))
    print(f"{'all runs':<22} {'':>4} {sum(result['seconds'] for result in results):>6.1f}s  {'':<10} {'':<8}"
          + "".join(f" {totals[output]:>9}" for output in OUTPUTS))

    if arguments.added:
        print("* added case: the bench's verdict is shown, and the comparison alone is judged")
    for result in results:
        if result["mismatch"]:
            print(f"{result['name']}: {result['mismatch']}")

    if arguments.expect_mismatch:
        caught = [result["name"] for result in results if result["mismatch"]]
        if not caught:
            print("side-by-side trial: no run found a difference on the broken copy")
            return 1
        print(f"side-by-side trial: a difference found in {len(caught)} of {len(results)} runs, as it must be")
        return 0

    failed = [result["name"] for result in results if not result["passed"]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
