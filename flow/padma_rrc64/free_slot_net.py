#!/usr/bin/env python3
"""Find the nets that carry the slot table's free-slot search, or its parts.

A net qualifies when its logic cone reaches only the slot-state registers and
its value, simulated over slot states, equals "some slot of a set is free"
(state 0) or its complement. The search is by function, so it finds the nets
whatever synthesis named them. Where synthesis merged the whole search into
other logic, the widest parts that cover all 32 slots are given instead, for
spare gates to join.

Output lines: "search NET true|inverse" for a net of the whole search, else
"part NET true|inverse FIRST-LAST|SLOT,SLOT,..." for each net of a cover.
"""

import argparse
import random
import re
import sys

STATE_REGISTER = re.compile(r"u_core\.u_slot_table\.state\[(\d+)\]\[(\d)\]")
SLOTS = 32


def read_liberty(path):
    """Cell name -> (input pins, {output pin: function})."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        inputs = []
        outputs = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            pin_depth = 1
            pin_index = pin_start
            while pin_depth:
                brace = re.compile(r"[{}]").search(body, pin_index)
                pin_depth += 1 if brace.group() == "{" else -1
                pin_index = brace.end()
            pin_body = body[pin_start:pin_index]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        cells[name] = (inputs, outputs)
    return cells


def compile_function(expression, inputs):
    """Liberty function -> Python expression over bit-parallel words."""
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {expression!r} names {sorted(unknown)}")
    return compile(text.strip(), expression, "eval")


def read_netlist(path):
    """Instances as (master, name, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for part in body.split(";"):
        part = part.strip()
        if not part or part.startswith(("wire", "input", "output", "inout", "assign", "endmodule")):
            continue
        match = statement.match(part + ";")
        if not match:
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\").strip(), pins))
    return instances


def slot_vectors(width, seed):
    """Per register bit a word of `width` slot-state patterns, and per slot a
    word of where it is free. Every fourth pattern has all slots taken, two
    in four have exactly one slot free (each slot in turn) and the rest are
    random."""
    rng = random.Random(seed)
    states = []
    for index in range(width):
        kind = index % 4
        taken = [rng.randint(1, 3) for _ in range(SLOTS)]
        if kind == 1 or kind == 2:
            taken[(index // 4) % SLOTS] = 0
        elif kind == 3:
            taken = [rng.choice((0, 1, 2, 3, 1, 2, 3)) for _ in range(SLOTS)]
        states.append(taken)
    words = {}
    for slot in range(SLOTS):
        for bit in range(2):
            word = 0
            for index, taken in enumerate(states):
                if (taken[slot] >> bit) & 1:
                    word |= 1 << index
            words[slot, bit] = word
    free = []
    for slot in range(SLOTS):
        word = 0
        for index, taken in enumerate(states):
            if taken[slot] == 0:
                word |= 1 << index
        free.append(word)
    return words, free


def slot_set(value, free, width):
    """Slots whose freedom the value is the OR of, or None."""
    slots = []
    for slot in range(SLOTS):
        single = [index for index in range(1, width, 4) if (index // 4) % SLOTS == slot]
        single += [index + 1 for index in single if index + 1 < width]
        bits = {(value >> index) & 1 for index in single}
        if bits == {1}:
            slots.append(slot)
        elif bits != {0}:
            return None
    union = 0
    for slot in slots:
        union |= free[slot]
    return slots if slots and union == value else None


def slot_text(slots):
    if slots == list(range(slots[0], slots[-1] + 1)):
        return f"{slots[0]}-{slots[-1]}"
    return ",".join(str(slot) for slot in slots)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    mask = (1 << args.width) - 1
    words, free = slot_vectors(args.width, args.seed)

    # Register outputs of the slot states
    values = {"1'b0": 0, "1'b1": mask}
    registers = 0
    for master, name, pins in instances:
        match = STATE_REGISTER.match(name)
        if not match:
            continue
        slot, bit = int(match.group(1)), int(match.group(2))
        if "Q" in pins and pins["Q"]:
            values[pins["Q"]] = words[slot, bit]
        if "Q_N" in pins and pins["Q_N"]:
            values[pins["Q_N"]] = ~words[slot, bit] & mask
        registers += 1
    if registers != 2 * SLOTS:
        sys.exit(f"free_slot_net: found {registers} slot-state registers, expected {2 * SLOTS}")

    # Gates whose inputs all come from the slot states, in order
    gates = []
    for master, name, pins in instances:
        if master not in cells or not cells[master][1]:
            continue
        inputs, outputs = cells[master]
        if any(pin in outputs for pin in pins) and STATE_REGISTER.match(name) is None:
            gates.append((master, name, pins))
    compiled = {}
    progress = True
    pending = gates
    while progress:
        progress = False
        waiting = []
        for master, name, pins in pending:
            inputs, outputs = cells[master]
            nets = [pins.get(pin, "") for pin in inputs]
            if any(net == "" for net in nets):
                continue
            if not all(net in values for net in nets):
                waiting.append((master, name, pins))
                continue
            scope = {pin: values[pins[pin]] for pin in inputs}
            for pin, function in outputs.items():
                net = pins.get(pin, "")
                if not net:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, inputs)
                values[net] = eval(compiled[key], {}, scope) & mask
            progress = True
        pending = waiting

    # Nets of the whole search or of a part of it
    parts = []
    for net, value in values.items():
        if net.startswith("1'b"):
            continue
        for polarity, word in (("true", value), ("inverse", ~value & mask)):
            slots = slot_set(word, free, args.width)
            if slots:
                parts.append((net, polarity, slots))
    whole = [(net, polarity) for net, polarity, slots in parts if len(slots) == SLOTS]
    if whole:
        for net, polarity in sorted(whole, key=lambda item: item[1] != "true"):
            print(f"search {net} {polarity}")
        return

    # Widest parts first, true ones ahead of inverse ones
    uncovered = set(range(SLOTS))
    while uncovered:
        net, polarity, slots = max(parts, key=lambda part: (len(uncovered & set(part[2])), part[1] == "true"))
        if not uncovered & set(slots):
            sys.exit(f"free_slot_net: no net covers slots {sorted(uncovered)}")
        print(f"part {net} {polarity} {slot_text(slots)}")
        uncovered -= set(slots)


if __name__ == "__main__":
    main()
