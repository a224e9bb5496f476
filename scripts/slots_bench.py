#!/usr/bin/env python3
"""Judge the release 2.1 testbench's runs on release 2.0's netlist and on the ECO's."""

import argparse
import re
import sys
from pathlib import Path


def read_run(folder: Path, level: str):
    log_path = folder / f"bench_{level}.log"
    status_path = folder / f"bench_{level}.status"
    if not log_path.is_file() or not status_path.is_file():
        return None, [], []
    status = int(status_path.read_text().strip())
    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    errors = [line for line in lines if " ERROR " in line]
    return status, verdicts, errors


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with bench_LEVEL.log and bench_LEVEL.status")
    args = parser.parse_args()

    failed = False

    # Release 2.0 keeps throttle low while every slot is taken, so the
    # release 2.1 bench must reject it on throttle
    status, verdicts, errors = read_run(args.folder, "release")
    throttle_errors = [line for line in errors if "throttle" in line]
    if status is None:
        print("release 2.0 netlist: no run found")
        failed = True
    elif verdicts[-1:] == ["BENCH PASS"] or not throttle_errors:
        print(f"release 2.0 netlist: expected a throttle failure, got exit {status}, "
              f"{verdicts[-1] if verdicts else 'no verdict'}, {len(throttle_errors)} throttle errors")
        failed = True
    else:
        print(f"release 2.0 netlist: fails as expected, {verdicts[-1] if verdicts else 'no verdict'}, "
              f"{len(throttle_errors)} of {len(errors)} errors on throttle")
        print(f"  first: {throttle_errors[0].strip()}")

    status, verdicts, errors = read_run(args.folder, "eco")
    if status is None:
        print("ECO netlist: no run found")
        failed = True
    elif status != 0 or verdicts[-1:] != ["BENCH PASS"] or errors:
        print(f"ECO netlist: FAILED, exit {status}, {verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} errors")
        for line in errors[:5]:
            print(f"  {line.strip()}")
        failed = True
    else:
        print("ECO netlist: BENCH PASS")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
