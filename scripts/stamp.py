#!/usr/bin/env python3
"""Writes a content stamp of files and values, touching it only when it changes."""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for item in sys.argv[2:]:
    path = pathlib.Path(item)
    digest.update(item.encode() + b"\0")
    if "=" not in item:
        digest.update(path.read_bytes() if path.is_file() else b"missing")
    digest.update(b"\0")
line = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != line:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
