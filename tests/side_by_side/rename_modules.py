#!/usr/bin/env python3
"""Copy Verilog files with every module they declare renamed by a suffix."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:macro)?module\s+(\\\S+|[A-Za-z_][\w$]*)", re.MULTILINE)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder of the renamed copies")
    parser.add_argument("--list", required=True, type=Path, help="file list of the copies, one path a line")
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    texts = {path: path.read_text() for path in arguments.files}
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)})
    if not names:
        print("rename_modules: no module declared in the given files", file=sys.stderr)
        return 1
    if any(name.startswith("\\") for name in names):
        print("rename_modules: escaped module names are not handled", file=sys.stderr)
        return 1

    # Every whole-word use is renamed, instances and declarations alike. A
    # signal that shares a module's name is renamed too, which keeps it
    # consistent within its file.
    pattern = re.compile(r"(?<![\w$])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    arguments.out.mkdir(parents=True, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copy = arguments.out / path.name
        if copy in copies:
            print(f"rename_modules: two files named {path.name}", file=sys.stderr)
            return 1
        copy.write_text(pattern.sub(lambda match: match.group(1) + arguments.suffix, text))
        copies.append(copy)
    arguments.list.write_text("".join(f"{copy.resolve()}\n" for copy in copies))
    print(f"rename_modules: {len(names)} modules in {len(copies)} files renamed with {arguments.suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
