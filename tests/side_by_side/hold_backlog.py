#!/usr/bin/env python3
"""Cases for a slot whose hold time runs out while its event's objects queue at the walker."""

from __future__ import annotations

import argparse
import contextlib
import importlib.util
import re
import sys
from collections import Counter
from pathlib import Path

DIRECTED = "hold_backlog"
LINK = 7
FIRST_MASK = 0x0000_00FF
SECOND_MASK = 0xFF00_0000


def load_generator(source: Path):
    # The generator imports the model from the source folder, which must stay
    # as it was copied
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("gen_cases", source.resolve() / "tests" / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


# The specified walker loads an object with the last position of the one
# before, so it is never idle between two objects of one slot and no close
# can be proposed there. The model loads a cycle later and closes in that
# gap, so here its walker counts as busy while the event's next object is
# ready to load.
@contextlib.contextmanager
def specified_close(model):
    run = model._Run
    plain = run.close_slots

    def close_slots(self, cycle: int) -> None:
        waiting = (not self.walk and self.fifo and self.fifo[0][0] <= cycle
                   and model.word_type(self.fifo[0][2]) != 0 and self.event_slot == self.walk_slot)
        if not waiting:
            plain(self, cycle)
            return
        self.walk.append(None)
        try:
            plain(self, cycle)
        finally:
            self.walk.pop()

    run.close_slots = close_slots
    try:
        yield
    finally:
        run.close_slots = plain


def make_directed(generator, name: str):
    model = generator.rm
    case = generator.Case(name)
    case.window(1, 3, 3)
    case.write(model.REGISTER_MERGE_WINDOW, 0)
    case.write(model.REGISTER_HOLD_TIME, 9)
    generator.program_drains(case)

    # Two disjoint 7 x 7 windows with one entry each, both for one link
    first = generator.region_of(7, 3)
    second = generator.region_of(7, 11)
    case.region(first, generator.entry(LINK, FIRST_MASK))
    case.region(second, generator.entry(LINK, SECOND_MASK))

    def event(crossing: int, second_time: int):
        def build(phase) -> None:
            phase.event(0, crossing, [generator.obj(1, first)])
            phase.word(second_time, model.object_word(1, *generator.centre(second), second_time))
        return build

    # The second object after the first has walked, right behind it, and
    # after the hold has run out while the first still walks
    phases = [case.phase(event(100, 40)), case.phase(event(200, 2)), case.phase(event(300, 14))]
    for index, phase in enumerate(phases):
        near = [run.near_misses for run in (phase.model(0).run(model.Timing.early()),
                                            phase.model(0).run(model.Timing.late()))]
        if any(near):
            raise SystemExit(f"{name}: phase {index} is decided near a limit: {near}")
    return case


def write(arguments) -> int:
    generator = load_generator(arguments.source)
    cases = [make_directed(generator, f"{DIRECTED}_model")]
    with specified_close(generator.rm):
        cases.append(make_directed(generator, f"{DIRECTED}_spec"))
    for seed in arguments.seeds:
        case = generator.make_random(seed)
        case.name = f"random_s{seed}_model"
        cases.append(case)
        with specified_close(generator.rm):
            case = generator.make_random(seed)
        case.name = f"random_s{seed}_spec"
        cases.append(case)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for case in cases:
        case.save(arguments.out, f"{Path(__file__).name} {case.name}")
        required = sum(1 for flag, *_ in case.expected if flag == generator.REQUIRED)
        print(f"{case.name}: {len(case.entries)} entries, {required} required and "
              f"{len(case.expected) - required} optional packets")
    return 0


def required_words(path: Path) -> Counter:
    words = Counter()
    for line in path.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        if int(line[6], 16) == 1:
            words[line[7:23]] += 1
    return words


def judge(arguments) -> int:
    failed = False
    for log in sorted(arguments.logs):
        name = log.stem
        text = log.read_text(errors="replace") if log.exists() else ""
        verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.MULTILINE)
        verdict = verdict.group(1) if verdict else "no verdict"
        wanted = "PASS" if name.endswith("_spec") else "FAIL"
        good = verdict.startswith(wanted)
        note = ""
        if name == f"{DIRECTED}_model" and good:
            # The chip must send exactly the packets that only the specified
            # close rule expects
            unexpected = Counter(re.findall(r"ERROR unexpected packet .*\(words ([0-9a-f]{16})\)", text))
            predicted = (required_words(arguments.cases / f"{DIRECTED}_spec.exp")
                         - required_words(arguments.cases / f"{DIRECTED}_model.exp"))
            good = bool(predicted) and unexpected == predicted
            note = f", unexpected {sorted(unexpected.elements())}, predicted {sorted(predicted.elements())}"
        failed |= not good
        print(f"{name:24s} {verdict:20s} wanted {wanted}{note}{'' if good else '  <- wrong'}")
    return 1 if failed else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the cases")
    writer.add_argument("--source", required=True, type=Path, help="source folder with tests/gen_cases.py and model/")
    writer.add_argument("--out", required=True, type=Path)
    writer.add_argument("seeds", nargs="*", type=int)
    judging = commands.add_parser("judge", help="judge the bench logs, one per case")
    judging.add_argument("--cases", required=True, type=Path)
    judging.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
