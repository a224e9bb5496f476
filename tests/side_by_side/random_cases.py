#!/usr/bin/env python3
"""Write random traffic cases of further seeds with the bench's own case generator."""

from __future__ import annotations

import argparse
import importlib.util
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, type=Path, help="source folder with tests/gen_cases.py and model/")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("seeds", nargs="+", type=int)
    arguments = parser.parse_args()

    # The generator imports the model from the source folder, which must stay
    # as it was copied
    sys.dont_write_bytecode = True
    generator_path = arguments.source.resolve() / "tests" / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("gen_cases", generator_path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for seed in arguments.seeds:
        case = generator.make_random(seed)
        case.save(arguments.out, f"make_random({seed})")
        print(f"{case.name}: {len(case.entries)} entries, {len(case.expected)} packets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
