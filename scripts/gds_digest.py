#!/usr/bin/env python3
"""Digest of a GDS per layer and datatype, and comparisons with it.

A GDS file is not byte-stable: the layout writer puts a time stamp into it,
and the fill's tiles arrive in the order that its workers finish. What stays
the same between two builds of one layout is its shapes. So for each layer
and datatype this script reads the top cell flat and records

  shapes   the number of polygons, boxes and paths, each counted once
  texts    the number of text labels
  area     the area in database units squared, of the merged shapes
  sha256   a hash of the sorted shapes: each polygon as its normalised
           point list (holes included), each label as its string and place

Usage:
  gds_digest.py [--threads N] write GDS DIGEST [--title TEXT]
      write the digest of GDS to DIGEST
  gds_digest.py check GDS DIGEST
      digest GDS and compare it with DIGEST; exit 1 if any layer differs
  gds_digest.py compare OLD.gds NEW.gds --may-differ L/D[,L/D...] [--must-differ L/D[,...]]
      compare two GDS layer by layer; exit 1 if a layer outside --may-differ
      differs, or a layer named by --must-differ does not

It needs a Python with the klayout module.
"""

from __future__ import annotations

import argparse
from array import array
import hashlib
import multiprocessing
import sys

import klayout.db as db

# Between a polygon's hull and each of its holes in its key
HOLE = -(2 ** 63)
# Entries that are not layers: the database unit and the top cell's name
PSEUDO = {"dbu", "top_cell"}
HEADER = ("layer", "shapes", "texts", "area_dbu2", "sha256")


def layer_digest(layout: db.Layout, index: int) -> dict:
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    keys = []
    for polygon in region.each():
        # The hull's points, then each hole's after a marker, as 64-bit
        # integers; a polygon is normalised when it is read
        values = array("q", (coordinate for point in polygon.each_point_hull() for coordinate in (point.x, point.y)))
        for n in range(polygon.holes()):
            values.append(HOLE)
            values.extend(coordinate for point in polygon.each_point_hole(n) for coordinate in (point.x, point.y))
        keys.append(values.tobytes())
    keys.sort()
    texts = []
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts.append((text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot))
    texts.sort()
    digest = hashlib.sha256()
    for key in keys:
        digest.update(len(key).to_bytes(4, "little"))
        digest.update(key)
    digest.update(b"texts\n")
    for text in texts:
        digest.update(repr(text).encode())
        digest.update(b"\n")
    return {"shapes": len(keys), "texts": len(texts), "area_dbu2": region.area(), "sha256": digest.hexdigest()}


# Set before the workers fork
LAYOUT: db.Layout | None = None
THREADS = 4


def digest_worker(index: int) -> tuple[int, dict]:
    return index, layer_digest(LAYOUT, index)


def gds_digest(path: str) -> dict[str, dict]:
    global LAYOUT
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"gds_digest: {path} has {len(layout.top_cells())} top cells, not one")
    result = {"dbu": {"shapes": 0, "texts": 0, "area_dbu2": 0, "sha256": repr(layout.dbu)},
              "top_cell": {"shapes": 0, "texts": 0, "area_dbu2": 0, "sha256": layout.top_cell().name}}
    LAYOUT = layout
    # One layer to a worker at a time; the result does not depend
    # on the order in which they finish
    indexes = list(layout.layer_indexes())
    with multiprocessing.get_context("fork").Pool(THREADS) as pool:
        entries = dict(pool.imap_unordered(digest_worker, indexes, chunksize=1))
    LAYOUT = None
    for index in indexes:
        info = layout.get_info(index)
        entry = entries[index]
        if entry["shapes"] == 0 and entry["texts"] == 0:
            continue
        name = f"{info.layer}/{info.datatype}"
        if name in result:
            raise SystemExit(f"gds_digest: {path} holds layer {name} twice")
        result[name] = entry
    return result


def layer_key(name: str) -> tuple:
    if "/" in name:
        layer, datatype = name.split("/")
        return (1, int(layer), int(datatype))
    return (0, name)


def write_digest(result: dict[str, dict], path: str, title: str) -> None:
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# {title}\n")
        handle.write("# Written by scripts/gds_digest.py: per layer/datatype, flat from the top cell, the shape\n")
        handle.write("# and text counts, the merged area and a hash of the sorted shapes.\n")
        handle.write("\t".join(HEADER) + "\n")
        for name in sorted(result, key=layer_key):
            entry = result[name]
            handle.write("\t".join([name] + [str(entry[column]) for column in HEADER[1:]]) + "\n")


def read_digest(path: str) -> dict[str, dict]:
    result = {}
    header_seen = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if not header_seen:
                if tuple(fields) != HEADER:
                    raise SystemExit(f"gds_digest: {path}:{number}: header is not {' '.join(HEADER)}")
                header_seen = True
                continue
            if len(fields) != len(HEADER):
                raise SystemExit(f"gds_digest: {path}:{number}: cannot read the line: {line}")
            try:
                entry = {"shapes": int(fields[1]), "texts": int(fields[2]), "area_dbu2": int(fields[3]),
                         "sha256": fields[4]}
            except ValueError:
                raise SystemExit(f"gds_digest: {path}:{number}: cannot read the line: {line}") from None
            if fields[0] in result:
                raise SystemExit(f"gds_digest: {path}:{number}: layer {fields[0]} twice")
            result[fields[0]] = entry
    if not header_seen or not result:
        raise SystemExit(f"gds_digest: {path} holds no digest")
    return result


def differences(old: dict[str, dict], new: dict[str, dict]) -> dict[str, str]:
    """Each layer that differs, with what differs."""
    found = {}
    for name in sorted(set(old) | set(new), key=layer_key):
        if name not in old:
            found[name] = f"only in the new one ({new[name]['shapes']} shapes)"
        elif name not in new:
            found[name] = f"only in the old one ({old[name]['shapes']} shapes)"
        else:
            parts = [f"{column} {old[name][column]} -> {new[name][column]}"
                     for column in HEADER[1:4] if old[name][column] != new[name][column]]
            if old[name]["sha256"] != new[name]["sha256"]:
                parts.append("shapes differ (hash)")
            if parts:
                found[name] = ", ".join(parts)
    return found


def layer_list(text: str) -> set[str]:
    names = {name.strip() for name in text.split(",") if name.strip()}
    for name in names:
        layer, _, datatype = name.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            raise SystemExit(f"gds_digest: '{name}' is not LAYER/DATATYPE")
    return names


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write")
    write.add_argument("gds")
    write.add_argument("digest")
    write.add_argument("--title", default="")
    check = sub.add_parser("check")
    check.add_argument("gds")
    check.add_argument("digest")
    compare = sub.add_parser("compare")
    compare.add_argument("old")
    compare.add_argument("new")
    compare.add_argument("--may-differ", default="")
    compare.add_argument("--must-differ", default="")
    parser.add_argument("--threads", type=int, default=4, help="worker processes (default 4)")
    args = parser.parse_args()
    global THREADS
    THREADS = max(1, args.threads)

    if args.command == "write":
        result = gds_digest(args.gds)
        write_digest(result, args.digest, args.title or f"Digest of {args.gds}")
        print(f"gds_digest: {len(result.keys() - PSEUDO)} layers of {args.gds} written to {args.digest}")
        return 0

    if args.command == "check":
        expected = read_digest(args.digest)
        found = differences(expected, gds_digest(args.gds))
        for name, text in found.items():
            print(f"gds_digest: {args.gds} layer {name}: {text}")
        if found:
            print(f"gds_digest: FAIL: {args.gds} differs from {args.digest} on {len(found)} layers")
            return 1
        print(f"gds_digest: PASS: {args.gds} equals {args.digest} on all {len(expected.keys() - PSEUDO)} layers")
        return 0

    may = layer_list(args.may_differ)
    must = layer_list(args.must_differ)
    old, new = gds_digest(args.old), gds_digest(args.new)
    found = differences(old, new)
    failed = False
    for name in sorted(set(old) | set(new), key=layer_key):
        if name in found:
            verdict = "differs, as allowed" if name in may else "DIFFERS"
            failed |= name not in may
            print(f"gds_digest: layer {name}: {verdict}: {found[name]}")
        elif name in must:
            failed = True
            print(f"gds_digest: layer {name}: SAME, but it must differ")
        elif name in PSEUDO:
            print(f"gds_digest: {name}: same ({old[name]['sha256']})")
        else:
            print(f"gds_digest: layer {name}: same ({old[name]['shapes']} shapes)")
    for name in sorted(must - set(old) - set(new)):
        failed = True
        print(f"gds_digest: layer {name}: in neither file, but it must differ")
    same = len((set(old) | set(new)) - PSEUDO) - len(found.keys() - PSEUDO)
    if failed:
        print(f"gds_digest: FAIL: {args.new} against {args.old}: {len(found)} layers differ, "
              f"{len(found) - len(found.keys() & may)} of them outside {','.join(sorted(may)) or 'none'}")
        return 1
    print(f"gds_digest: PASS: {args.new} against {args.old}: {same} layers the same, "
          f"{len(found)} differ, all in {','.join(sorted(may)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
