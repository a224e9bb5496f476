#!/usr/bin/env python3
"""Writes a formal miter of one module, release 2.1 against release 3.0."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

SUFFIX = "_r21"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*(u_\w+)\s*\(", re.M)
PROPERTY = re.compile(r"(\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")
INDEX = re.compile(r"(\[\d+(?::\d+)?\])+$")


def strip_properties(text):
    """The text without its concurrent assertions, and how many there were."""
    count = 0
    while match := PROPERTY.search(text):
        depth, position = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        end = text.index(";", position) + 1
        text = text[:match.start()] + text[end:]
        count += 1
    return text, count


def module_files(rtl_dir, top):
    """The files of top and of every module below it that the folder defines."""
    defined = {}
    for path in sorted(rtl_dir.glob("*.sv")):
        for name in MODULE_LINE.findall(path.read_text()):
            defined[name] = path
    files, waiting = [], [top]
    while waiting:
        name = waiting.pop()
        if name not in defined or defined[name] in files:
            continue
        files.append(defined[name])
        waiting += [cell for cell, _ in INSTANCE_LINE.findall(defined[name].read_text())]
    return files


def unpack_models(models, names, folder):
    """Copies of the models with each packed word vector named (logic
    [WORDS-1:0][BITS-1:0] words) declared as an unpacked array of the same
    range, which the front end reads as a memory. Every other use must
    select one word, on which the two declarations agree."""
    folder.mkdir(parents=True, exist_ok=True)
    copies, found = [], set()
    for path in models:
        text = path.read_text()
        for name in names:
            declaration = re.compile(rf"logic\s*(\[[^\]]+\])\s*(\[[^\]]+\])\s*{name}\s*;")
            declared = declaration.search(text)
            if not declared:
                continue
            for use in re.finditer(rf"\b{name}\b", text):
                rest = text[use.end():]
                if declared.start() <= use.start() < declared.end():
                    continue
                if not rest.startswith("[") or ":" in rest[:rest.index("]")]:
                    sys.exit(f"miter: {path.name} uses {name} other than one word at a time")
            text = declaration.sub(rf"logic \2 {name} \1;", text)
            found.add(name)
        copy = folder / path.name
        if copy.resolve() in copies:
            sys.exit(f"miter: two models named {path.name}")
        copy.write_text(text)
        copies.append(copy.resolve())
    if set(names) - found:
        sys.exit(f"miter: no model declares a packed word vector {sorted(set(names) - found)}")
    return copies


def elaborate(files, top, parameters, work, front_options=""):
    """Ports and register names of top, from Yosys's flattened netlist."""
    script = work / f"{top}.ys"
    netlist = work / f"{top}.json"
    options = " ".join(f"-G {item}" for item in parameters)
    script.write_text(
        f"read_slang --allow-use-before-declare {front_options} --top {top} {options} "
        f"{' '.join(str(f) for f in files)}\n"
        f"hierarchy -top {top}\nproc\nflatten\nmemory_collect\nwrite_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"miter: {top} does not elaborate\n{result.stdout}{result.stderr}")
    module = json.loads(netlist.read_text())["modules"][top]

    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}

    # Clock inputs: those at a flop's clock pin or a gate latch's enable
    clock_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            clock_bits.update(cell["connections"]["CLK"])
        elif cell["type"] == "$dlatch":
            clock_bits.update(cell["connections"]["EN"])
    clocks = sorted(name for name, port in module["ports"].items()
                    if port["direction"] == "input" and set(port["bits"]) & clock_bits)

    # The front end names each register's flop cells after its variable,
    # with an index where it drives the variable in slices
    register_bits, words, unnamed = {}, [], 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("$mem", "$mem_v2"):
            memory = cell["parameters"]["MEMID"].removeprefix("\\")
            offset = int(cell["parameters"]["OFFSET"], 2)
            words += [(f"{memory}[{index}]", int(cell["parameters"]["WIDTH"], 2))
                      for index in range(offset, offset + int(cell["parameters"]["SIZE"], 2))]
            continue
        if cell["type"] not in FLOP_TYPES:
            continue
        name = INDEX.sub("", cell_name.removeprefix("$driver$"))
        if not cell_name.startswith("$driver$") or name not in module["netnames"]:
            unnamed += len(cell["connections"]["Q"])
            continue
        register_bits.setdefault(name, set()).update(cell["connections"]["Q"])
    widths = {name: len(module["netnames"][name]["bits"]) for name in register_bits}
    widths.update(words)
    registers = sorted(widths)
    partial = [name for name in registers
               if name in register_bits and register_bits[name] != set(module["netnames"][name]["bits"])]
    flop_bits = sum(len(cell["connections"]["Q"]) for cell in module["cells"].values()
                    if cell["type"] in FLOP_TYPES)
    return ports, clocks, widths, set(module["netnames"]) | set(widths), flop_bits, (unnamed, partial)


GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def explicit_clocks(netlist_in, netlist_out, twins=(), memories=()):
    """Cuts the clock gates into load enables, and where the unit has several
    clocks, makes each a per-tick edge flag on the global clock. Twin
    registers given are merged into one, with their next values asserted
    equal, and twin memories given share one array, with their writes
    asserted equal."""
    design = json.loads(netlist_in.read_text())
    module = design["modules"]["power_miter"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    def gate_cell(kind, name, a, b):
        nonlocal next_bit
        cells[f"$enable${name}"] = {
            "hide_name": 0, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [next_bit]}}
        next_bit += 1
        return next_bit - 1

    def load_on(name, cell, clock, enable):
        if cell["type"] in ENABLED:
            cell["type"] = ENABLED[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
        elif cell["type"] in ENABLED.values():
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                sys.exit(f"miter: {name} has an active-low load enable")
            enable = gate_cell("$and", name, cell["connections"]["EN"][0], enable)
        else:
            sys.exit(f"miter: {name} ({cell['type']}) has no load-enable form")
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit(f"miter: {name} takes a falling edge")
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]

    def assumption_logic():
        """Assumptions and the logic cells that feed nothing else."""
        readers = {}
        for name, cell in cells.items():
            for port, connected in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in connected:
                        readers.setdefault(bit, set()).add(name)
        port_bits = {bit for port in module["ports"].values() for bit in port["bits"]}
        found = {name for name, cell in cells.items()
                 if cell["type"] == "$check" and cell["parameters"].get("FLAVOR") == "assume"}
        grown = True
        while grown:
            grown = False
            for name, cell in cells.items():
                if name in found or not cell["type"].startswith("$") or cell["type"] in FLOP_TYPES | set(
                        ENABLED.values()) | {"$check", "$dlatch", "$mem", "$mem_v2"}:
                    continue
                driven = [bit for port, connected in cell["connections"].items()
                          if cell["port_directions"].get(port) == "output" for bit in connected]
                if all(readers.get(bit, set()) <= found and bit not in port_bits for bit in driven):
                    found.add(name)
                    grown = True
        return found

    def reaches_only_clock_pins(bits, what, assumptions=False):
        allowed = assumption_logic() if assumptions else set()
        for name, cell in cells.items():
            if name in allowed:
                continue
            for port, connected in cell["connections"].items():
                if (port != "CLK" and cell["port_directions"].get(port) == "input"
                        and set(connected) & bits):
                    sys.exit(f"miter: {what} reaches {name}.{port}")
        for name, port in module["ports"].items():
            if port["direction"] == "output" and set(port["bits"]) & bits:
                sys.exit(f"miter: {what} reaches output {name}")

    # Clock gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            ports = cell["connections"]
            enable = gate_cell("$or", name, ports["GATE"][0], ports["SCE"][0])
            module["netnames"][f"{name}.enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
            gates[ports["GCLK"][0]] = (ports["CLK"][0], enable)
            del cells[name]
    reaches_only_clock_pins(set(gates), "a gated clock")
    gated = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            load_on(name, cell, *gates[clock])
            gated += 1

    # Clocks as edge flags
    # The front end leaves the undriven global clock as a constant, which
    # later passes would take for a clock that never ticks. The solver in
    # turn fixes the value of any input that clocks a flop, so a clock that
    # is also an edge flag would never rise. Every flop of a unit with
    # several clocks therefore moves to a new input that only ticks, and each
    # unit clock becomes the load enable of its flops.
    global_clock = module["netnames"]["global_clock"]["bits"][0]
    clocks = {cell["connections"]["CLK"][0] for cell in cells.values()
              if "CLK" in cell["connections"]} - {global_clock}
    tick = min(clocks)
    if len(clocks) > 1:
        # An assumption may read a unit clock, which is its edge flag below
        reaches_only_clock_pins(clocks, "a clock", assumptions=True)
        tick = next_bit
        next_bit += 1
        module["ports"]["global_tick"] = {"direction": "input", "bits": [tick]}
        module["netnames"]["global_tick"] = {"hide_name": 0, "bits": [tick], "attributes": {}}
        for name, cell in list(cells.items()):
            clock = cell["connections"].get("CLK", [None])[0]
            if clock in clocks:
                load_on(name, cell, tick, clock)
    for cell in cells.values():
        if cell["connections"].get("CLK") == [global_clock]:
            cell["connections"]["CLK"] = [tick]

    # Memories kept whole step with the tick, which holds only where they
    # are written on the unit's one clock
    for name, cell in cells.items():
        if cell["type"] == "$mem_v2" and set(cell["connections"]["WR_CLK"]) - {tick}:
            sys.exit(f"miter: memory {name} is written on a clock other than the tick")

    shared = share_free_values(module)
    merged = merge_twins(module, twins, next_bit) if twins else 0
    if memories:
        merge_memories(module, memories)
    netlist_out.write_text(json.dumps(design))
    return len(gates), gated, len(clocks), merged, shared


def share_free_values(module):
    """Gives each free wire of release 3.0 (attribute anyseq) the value of
    its namesake in 2.1, as for a macro model's read word."""
    alias = {}
    for name, net in module["netnames"].items():
        twin = module["netnames"].get(name.replace("gated.", "reference.", 1))
        if (name.startswith("gated.") and net["attributes"].get("anyseq") and twin
                and len(twin["bits"]) == len(net["bits"])):
            alias.update(zip(net["bits"], twin["bits"]))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [alias.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [alias.get(bit, bit) for bit in net["bits"]]
    return len(alias)


def merge_twins(module, twins, next_bit):
    """Lets each 3.0 twin register read release 2.1's flop, and asserts in
    every tick that its next value equals 2.1's. With the state shared, the
    unchanged logic of the two sides is the same netlist, and what is left
    to prove is each gate's enable against 2.1's next-state logic."""
    cells = module["cells"]
    wanted = set(twins)
    merges = []
    for name, cell in cells.items():
        if not name.startswith("$driver$reference.") or cell["type"] not in FLOP_TYPES | set(ENABLED.values()):
            continue
        register = INDEX.sub("", name.removeprefix("$driver$reference."))
        twin = cells.get(name.replace("$driver$reference.", "$driver$gated.", 1))
        if register not in wanted or twin is None:
            continue
        if (twin["connections"]["CLK"] != cell["connections"]["CLK"]
                or len(twin["connections"]["Q"]) != len(cell["connections"]["Q"])):
            continue
        same_async = all(twin["connections"].get(port) == cell["connections"].get(port)
                         for port in ("ARST", "ALOAD", "AD", "SET", "CLR"))
        same_async &= all(twin["parameters"].get(key) == cell["parameters"].get(key)
                          for key in ("ARST_VALUE", "ARST_POLARITY", "ALOAD_POLARITY"))
        if same_async:
            merges.append((name, cell, name.replace("$driver$reference.", "$driver$gated.", 1), twin))

    # Rewire the 3.0 flops' outputs to 2.1's
    alias = {}
    for _, cell, _, twin in merges:
        alias.update(zip(twin["connections"]["Q"], cell["connections"]["Q"]))
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                cell["connections"][port] = [alias.get(bit, bit) for bit in bits]
    for _, _, twin_name, _ in merges:
        del cells[twin_name]
    for net in module["netnames"].values():
        net["bits"] = [alias.get(bit, bit) for bit in net["bits"]]
    for port in module["ports"].values():
        port["bits"] = [alias.get(bit, bit) for bit in port["bits"]]

    def new_bits(width):
        nonlocal next_bit
        next_bit += width
        return list(range(next_bit - width, next_bit))

    def mux(label, select, low, high):
        output = new_bits(len(low))
        cells[label] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": len(low)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": low, "B": high, "S": select, "Y": output}}
        return output

    # A flop held in its asynchronous reset takes the reset value whatever
    # its D input, which differs where a register of one side has no reset.
    def next_value(name, cell):
        value = cell["connections"]["D"]
        if "EN" in cell["connections"]:
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                sys.exit(f"miter: {name} has an active-low load enable")
            value = mux(f"$next${name}", cell["connections"]["EN"],
                        [alias.get(bit, bit) for bit in cell["connections"]["Q"]], value)
        if "ARST" in cell["connections"]:
            reset_value = str(cell["parameters"]["ARST_VALUE"]).rjust(len(value), "0")
            reset_bits = [bit for bit in reversed(reset_value)]
            low, high = value, reset_bits
            if int(str(cell["parameters"]["ARST_POLARITY"]), 2) != 1:
                low, high = high, low
            value = mux(f"$next_reset${name}", cell["connections"]["ARST"], low, high)
        if "ALOAD" in cell["connections"]:
            low, high = value, cell["connections"]["AD"]
            if int(str(cell["parameters"]["ALOAD_POLARITY"]), 2) != 1:
                low, high = high, low
            value = mux(f"$next_load${name}", cell["connections"]["ALOAD"], low, high)
        return value

    for name, cell, twin_name, twin in merges:
        width = len(cell["connections"]["Q"])
        equal = new_bits(1)
        cells[f"$twin_next${name}"] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": next_value(name, cell), "B": next_value(twin_name, twin), "Y": equal}}
        cells[f"$twin_check${name}"] = {
            "hide_name": 0, "type": "$check", "attributes": {"src": f"next value of {name[8:]}"},
            "parameters": {"ARGS_WIDTH": 0, "FLAVOR": "assert", "FORMAT": "", "PRIORITY": 0,
                           "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
            "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
            "connections": {"A": equal, "ARGS": [], "EN": ["1"], "TRG": []}}
    return len(merges)


def merge_memories(module, memories):
    """Lets each 3.0 twin memory's read ports read release 2.1's array, and
    asserts in every tick that each write port of 3.0 writes what 2.1's
    writes: the same enable bits and, where any is set, the same row and
    the same enabled data bits. Both arrays then hold the same words in
    every tick before the first failing assertion."""
    cells = module["cells"]
    by_name = {str(cell["parameters"]["MEMID"]).removeprefix("\\"): name
               for name, cell in cells.items() if cell["type"] == "$mem_v2"}
    next_bit = 1 + max(bit for item in list(cells.values()) for bits in item["connections"].values()
                       for bit in bits if isinstance(bit, int))
    next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values()
                                     for bit in net["bits"] if isinstance(bit, int)))

    def new_bits(width):
        nonlocal next_bit
        next_bit += width
        return list(range(next_bit - width, next_bit))

    for register in memories:
        name, twin_name = by_name.get("reference." + register), by_name.get("gated." + register)
        if name is None or twin_name is None:
            sys.exit(f"miter: twin memory {register} is not kept as a memory on both sides")
        cell, twin = cells[name], cells[twin_name]
        parameters, twin_parameters = cell["parameters"], twin["parameters"]
        for key in ("SIZE", "WIDTH", "OFFSET", "ABITS", "WR_PORTS", "WR_CLK_ENABLE", "WR_CLK_POLARITY",
                    "WR_PRIORITY_MASK", "WR_WIDE_CONTINUATION"):
            if str(parameters[key]) != str(twin_parameters[key]):
                sys.exit(f"miter: twin memories {register} differ in {key}")
        if cell["connections"]["WR_CLK"] != twin["connections"]["WR_CLK"]:
            sys.exit(f"miter: twin memories {register} are written on different clocks")
        if "1" in str(parameters["RD_CLK_ENABLE"]) + str(twin_parameters["RD_CLK_ENABLE"]):
            sys.exit(f"miter: memory {register} has a clocked read port")

        # Read ports of 3.0 join 2.1's array
        ports = int(str(parameters["RD_PORTS"]), 2)
        twin_ports = int(str(twin_parameters["RD_PORTS"]), 2)
        writes = int(str(parameters["WR_PORTS"]), 2)
        for key, value in twin_parameters.items():
            if key.startswith("RD_") and key not in ("RD_PORTS", "RD_TRANSPARENCY_MASK", "RD_COLLISION_X_MASK"):
                parameters[key] = str(value) + str(parameters[key])
        parameters["RD_PORTS"] = format(ports + twin_ports, "032b")
        for key in ("RD_TRANSPARENCY_MASK", "RD_COLLISION_X_MASK"):
            parameters[key] = "0" * max(1, (ports + twin_ports) * writes)
        for port, bits in twin["connections"].items():
            if port.startswith("RD_"):
                cell["connections"][port] = cell["connections"][port] + bits

        # Write ports asserted equal
        width = int(str(parameters["WIDTH"]), 2)
        address_bits = int(str(parameters["ABITS"]), 2)
        sides = []
        for side in (cell, twin):
            connections = side["connections"]
            sides.append([(connections["WR_EN"][k * width:(k + 1) * width],
                           connections["WR_ADDR"][k * address_bits:(k + 1) * address_bits],
                           connections["WR_DATA"][k * width:(k + 1) * width]) for k in range(writes)])
        for k, ((enable, address, data), (twin_enable, twin_address, twin_data)) in enumerate(zip(*sides)):
            label = f"{register}.write{k}"
            writing = new_bits(1)
            cells[f"$write_any${label}"] = {
                "hide_name": 0, "type": "$reduce_or", "attributes": {},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": enable, "Y": writing}}
            compared = []
            for tag, (port_enable, port_address, port_data) in (("reference", (enable, address, data)),
                                                               ("gated", (twin_enable, twin_address, twin_data))):
                masked = new_bits(width)
                cells[f"$write_data${label}.{tag}"] = {
                    "hide_name": 0, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width,
                                   "Y_WIDTH": width},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": port_data, "B": port_enable, "Y": masked}}
                row = new_bits(address_bits)
                cells[f"$write_row${label}.{tag}"] = {
                    "hide_name": 0, "type": "$mux", "attributes": {},
                    "parameters": {"WIDTH": address_bits},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": ["0"] * address_bits, "B": port_address, "S": writing, "Y": row}}
                compared.append(port_enable + row + masked)
            equal = new_bits(1)
            size = len(compared[0])
            cells[f"$write_equal${label}"] = {
                "hide_name": 0, "type": "$eq", "attributes": {},
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size, "B_WIDTH": size, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": compared[0], "B": compared[1], "Y": equal}}
            cells[f"$write_check${label}"] = {
                "hide_name": 0, "type": "$check", "attributes": {"src": f"write port {k} of {register}"},
                "parameters": {"ARGS_WIDTH": 0, "FLAVOR": "assert", "FORMAT": "", "PRIORITY": 0,
                               "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
                "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
                "connections": {"A": equal, "ARGS": [], "EN": ["1"], "TRG": []}}
        del cells[twin_name]


def label(name):
    return re.sub(r"\W+", "_", name).strip("_")


def reference_path(name):
    return "reference." + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--reference-rtl", required=True, type=pathlib.Path)
    parser.add_argument("--gated-rtl", required=True, type=pathlib.Path)
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--exclude", action="append", default=[],
                        help="register left out of the twin list (regular expression)")
    parser.add_argument("--output-when", action="append", default=[], metavar="OUTPUT=VALID",
                        help="output compared only while release 2.1's output VALID is high, "
                             "lane by lane where VALID has several bits")
    parser.add_argument("--no-memories", action="store_true",
                        help="read unpacked arrays as registers, for arrays written on several clocks")
    parser.add_argument("--memory", action="append", default=[], metavar="NAME",
                        help="read a model's packed word vector NAME as a memory and keep every memory "
                             "as an array of the solver, twins sharing one array (with --merge)")
    parser.add_argument("--invariants", type=pathlib.Path, action="append", default=[],
                        help="assumptions and helper invariants, included in the miter")
    parser.add_argument("--reset-sync", action="append", default=[], metavar="RESET=CLOCK",
                        help="drive reset input RESET from a model of the chip's reset synchronizer on CLOCK, "
                             "whose asynchronous input is free")
    parser.add_argument("--gated-clock", action="append", default=[], metavar="GATED=FREE",
                        help="clock input GATED rises only with FREE, as behind a clock gate")
    parser.add_argument("--gate", choices=["enable", "latch"], default="enable")
    parser.add_argument("--merge", action="store_true",
                        help="share the twin registers' state, asserting their next values equal")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--trial-depth", type=int, default=30)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    top = args.module
    out = args.out
    (out / "reference").mkdir(parents=True, exist_ok=True)
    (out / "gated").mkdir(parents=True, exist_ok=True)
    (out / "elaborate").mkdir(parents=True, exist_ok=True)

    # Release 2.1 copy, every module renamed
    reference_sources = module_files(args.reference_rtl, top)
    renamed = set()
    for path in reference_sources:
        renamed.update(MODULE_LINE.findall(path.read_text()))
    pattern = re.compile(r"\b(" + "|".join(sorted(renamed)) + r")\b")
    # The RTL's own concurrent assertions are left out on both sides. Some
    # state rules for the inputs, which the miter leaves free.
    properties = 0
    reference_files = []
    for path in reference_sources:
        copy = out / "reference" / path.name
        text, count = strip_properties(path.read_text())
        copy.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
        reference_files.append(copy)
        properties += count

    gated_files = []
    for path in module_files(args.gated_rtl, top):
        copy = out / "gated" / path.name
        text, count = strip_properties(path.read_text())
        copy.write_text(text)
        gated_files.append(copy)
        properties += count

    models = [path.resolve() for path in args.models]
    if args.memory:
        models = unpack_models(models, args.memory, out / "models")
    front_options = "--no-implicit-memories" if args.no_memories else ""
    work = out / "elaborate"
    reference_ports, clocks, registers, _, reference_bits, (unnamed, partial) = elaborate(
        reference_files + models, top + SUFFIX, args.parameter, work, front_options)
    gated_ports, _, gated_registers, gated_names, gated_bits, _ = elaborate(
        gated_files + models, top, args.parameter, work, front_options)

    # Ports: 3.0 adds test_enable and nothing else
    extra = set(gated_ports) - set(reference_ports)
    if extra != {"test_enable"} or any(gated_ports[name] != port
                                       for name, port in reference_ports.items()):
        sys.exit(f"miter: ports of {top} differ beyond test_enable: "
                 f"{sorted(set(gated_ports) ^ set(reference_ports))}")

    excluded = [re.compile(item) for item in args.exclude]
    twins, untwinned, left_out = [], [], []
    for name in sorted(registers):
        if any(item.fullmatch(name) for item in excluded):
            left_out.append(name)
        elif name in gated_names or INDEX.sub("", name) in gated_names:
            twins.append(name)
        else:
            untwinned.append(name)
    new_registers = sorted(name for name in gated_registers if name not in registers)

    # Twin memories kept as arrays share one array, so their words are not
    # compared by name. Reading every word by name also kept Yosys's check
    # pass busy for minutes.
    shared_memories = []
    if args.memory:
        if args.gate == "latch":
            sys.exit("miter: --memory needs the load-enable gate model")
        # Register names carry no index of their own, memory words do
        shared_memories = sorted({INDEX.sub("", name) for name in twins if INDEX.search(name)})
        twins = [name for name in twins if not INDEX.search(name)]

    inputs = [(name, width) for name, (direction, width) in reference_ports.items()
              if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in reference_ports.items()
               if direction == "output"]
    resets = [name for name, width in inputs if re.search(r"(^|_)rst_n$", name)]
    synchronized = dict(item.split("=") for item in args.reset_sync)
    gated_clocks = [item.split("=") for item in args.gated_clock]
    if set(synchronized) - set(resets):
        sys.exit(f"miter: --reset-sync names a reset that {top} does not have")
    if ({name for pair in gated_clocks for name in pair} | set(synchronized.values())) - set(clocks):
        sys.exit(f"miter: --reset-sync or --gated-clock names a clock that {top} does not have")
    # In a unit with one clock every tick is an edge of it, so a reset pulse
    # that ends between two edges needs a free input of its own (below).
    single_clock = len(clocks) == 1
    miter_inputs = [(name, width) for name, width in inputs if name not in synchronized]
    for name in synchronized:
        miter_inputs.append((f"{name}_async", 1))
        if single_clock:
            miter_inputs.append((f"{name}_pulse_ended", 1))
    parameters = ", ".join(f".{item.split('=')[0]}({item.split('=')[1]})" for item in args.parameter)
    parameters = f" #({parameters})" if parameters else ""

    def declare(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = [f"// Release 2.1 and release 3.0 {top} on the same inputs, test enable low",
             "module power_miter ("]
    lines.append(",\n".join(f"  input logic {declare(width)}{name}" for name, width in miter_inputs))
    lines += [");", ""]

    # Reset synchronizers
    # The model follows the chip's reset_sync: the reset falls with its
    # asynchronous input and rises on the second clock edge after that input
    # rose, so a flop on the same clock sees at least those edges in reset.
    for name, clock in synchronized.items():
        lines += [f"  logic {name};", f"  logic [1:0] {name}_stages;", ""]
        if single_clock:
            lines += [
                "  // A pulse that ends before the edge of its tick lets stage 1 load on",
                "  // that edge, as on the chip, and one that covers the edge does not.",
                f"  always_ff @(posedge {clock}) begin",
                f"    if (!{name}_async) begin",
                f"      {name}_stages <= {{1'b0, {name}_pulse_ended}};",
                "    end else begin",
                f"      {name}_stages <= {{{name}_stages[0], 1'b1}};",
                "    end", "  end", "",
                f"  assign {name} = {name}_async && {name}_stages[1];", ""]
        else:
            lines += [
                f"  always_ff @(posedge {clock} or negedge {name}_async) begin",
                f"    if (!{name}_async) begin",
                f"      {name}_stages <= 2'b00;",
                "    end else begin",
                f"      {name}_stages <= {{{name}_stages[0], 1'b1}};",
                "    end", "  end", "",
                f"  assign {name} = {name}_stages[1];", ""]
    if gated_clocks:
        lines += ["  // Gated clocks", "  always_comb begin"]
        lines += [f"    {gated}_within_{free}: assume (!{gated} || {free});" for gated, free in gated_clocks]
        lines += ["  end", ""]
    for name, width in outputs:
        lines.append(f"  logic {declare(width)}reference_{name};")
        lines.append(f"  logic {declare(width)}gated_{name};")
    lines.append("")
    for side, module in (("reference", top + SUFFIX), ("gated", top)):
        connections = [f"    .{name} ({name})" for name, _ in inputs]
        if side == "gated":
            connections.append("    .test_enable (1'b0)")
        connections += [f"    .{name} ({side}_{name})" for name, _ in outputs]
        lines.append(f"  {module}{parameters} {side} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Twins as bit vectors, since a typedef of the module may differ on the two sides
    lines.append("  // Twin registers")
    for index, name in enumerate(twins):
        width = registers[name]
        lines.append(f"  logic {declare(width)}reference_twin_{index}, gated_twin_{index};")
        lines.append(f"  assign reference_twin_{index} = {{>>{{reference.{name}}}}};")
        lines.append(f"  assign gated_twin_{index} = {{>>{{gated.{name}}}}};")
    lines.append("")

    lines += [
        "  // Start",
        "  // Every reset, or its synchronizer's input, is asserted in the first",
        "  // tick. Registers without a reset start equal on both sides, and the",
        "  // gate latches start free.",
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
    lines += [f"      assume (!{name}{'_async' if name in synchronized else ''});" for name in resets]
    lines += [f"      assume (reference_twin_{index} == gated_twin_{index});"
              for index in range(len(twins))]
    released = " && ".join(["!start"] + resets)
    reference_state = "{" + ", ".join(f"reference_twin_{index}" for index in range(len(twins))) + "}"
    gated_state = "{" + ", ".join(f"gated_twin_{index}" for index in range(len(twins))) + "}"
    lines += ["    end", "  end", "",
              "  // Both sides must be seen to load after the reset, or every proof below",
              "  // would hold for want of a trace.",
              f"  logic [$bits({reference_state})-1:0] reference_last, gated_last;", "",
              "  always_ff @(posedge global_clock) begin",
              f"    reference_last <= {reference_state};",
              f"    gated_last <= {gated_state};",
              "  end", "",
              "  always_comb begin",
              f"    reference_loads: cover ({released} && {reference_state} != reference_last);",
              f"    gated_loads: cover ({released} && {gated_state} != gated_last);",
              "  end", "", "  // Outputs", "  always_comb begin"]
    qualified = dict(item.split("=") for item in args.output_when)
    if set(qualified) - {name for name, _ in outputs} or set(qualified.values()) - {name for name, _ in outputs}:
        sys.exit(f"miter: --output-when names an output that {top} does not have")
    lines += [f"    output_{name}: assert (reference_{name} == gated_{name});" for name, _ in outputs
              if name not in qualified]
    # An output as wide as several lanes of its valid is compared lane by lane
    widths = dict(outputs)
    for name, valid in qualified.items():
        lanes = widths[valid]
        if widths[name] % lanes:
            sys.exit(f"miter: {name} does not split into the {lanes} lanes of {valid}")
        if lanes == 1:
            lines.append(f"    output_{name}: assert (!reference_{valid} || reference_{name} == gated_{name});")
            continue
        step = widths[name] // lanes
        lines += [f"    output_{name}_{lane}: assert (!reference_{valid}[{lane}]"
                  f" || reference_{name}[{lane * step + step - 1}:{lane * step}]"
                  f" == gated_{name}[{lane * step + step - 1}:{lane * step}]);" for lane in range(lanes)]
    lines += ["  end", "", "  // Twins equal, the helper invariants of the induction", "`ifdef TWINS",
              "  always_comb begin"]
    lines += [f"    twin_{label(name)}: assert (reference_twin_{index} == gated_twin_{index});"
              for index, name in enumerate(twins)]
    lines += ["  end", "`endif", ""]
    lines += [f'`include "{path.name}"' for path in args.invariants] + [""] * bool(args.invariants)
    lines += ["endmodule", ""]
    (out / "power_miter.sv").write_text("\n".join(lines))

    report = [f"module {top}: {reference_bits} register bits in release 2.1, {gated_bits} in 3.0",
              f"twins asserted equal: {len(twins)}",
              *[f"  shared array, writes asserted equal: {name}" for name in shared_memories],
              f"concurrent assertions of the RTL left out: {properties}"]
    report += [f"  left out: {name}" for name in left_out]
    report += [f"  reset {name} from a synchronizer on {clock}" + (", pulses between edges free" * single_clock)
               for name, clock in synchronized.items()]
    report += [f"  {gated} rises only with {free}" for gated, free in gated_clocks]
    report += [f"  output {name} compared only while {valid}" for name, valid in qualified.items()]
    report += [f"  no twin in 3.0: {name}" for name in untwinned]
    report += [f"  new in 3.0: {name}" for name in new_registers]
    report += [f"  driven in parts: {name}" for name in partial]
    if unnamed:
        report.append(f"  register bits without a name: {unnamed}")

    sources = " ".join(str(path.resolve()) for path in reference_files + gated_files + models)
    sources += f" {(out / 'power_miter.sv').resolve()}"
    include = " ".join(sorted({f"-I {path.resolve().parent}" for path in args.invariants}))
    read = f"read_slang --allow-use-before-declare {front_options} {include}"
    files, multiclock = [], True

    # Gate models: the kit's latch on the global clock, or the gate cut out and
    # its enable moved to the load enable of every flop behind it
    if args.gate == "latch":
        for task, define in (("prove", "-D TWINS"), ("trial", ""), ("reach", "")):
            files.append(f"{task}: {read} {define} --top power_miter {sources}")
        report.append("gate model: latch, every clock free on the global clock")
    else:
        # Memories are mapped to flops, or with --memory kept whole with
        # asynchronous read ports, so that the output registers stay twin flops
        memory = "opt_clean\nmemory_collect" if args.memory else "memory"
        for task, define in (("prove", "-D TWINS"), ("trial", "")):
            cut = work / f"{task}_cut.json"
            script = work / f"{task}.ys"
            script.write_text(
                f"{read} {define} --blackboxed-module {GATE_CELL} --top power_miter {sources}\n"
                f"hierarchy -top power_miter\nproc\nflatten\n{memory}\nwrite_json {cut}\n")
            result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"miter: the miter does not elaborate\n{result.stdout}{result.stderr}")
            gates, flops, clocks, merged, shared = explicit_clocks(
                cut, out / f"{task}.json", twins if (task == "prove" and args.merge) else (), shared_memories)
            files.append(f"{task}: read_json {task}.json")
            if task == "prove":
                report.append(f"gate model: load enable, {gates} gates before {flops} flop cells, "
                              f"{clocks} clocks" + (", each an edge flag" if clocks > 1 else ""))
                report.append(f"twin flop cells merged: {merged}")
                if args.memory:
                    report.append(f"twin memories sharing one array: {len(shared_memories)}")
                if shared:
                    report.append(f"free bits shared by the two sides: {shared}")
        # The cover runs on the model that the proof uses
        files.append("reach: read_json prove.json")
        multiclock = False

    sby = [
        "[tasks]", "prove", "trial", "reach", "",
        "[options]",
        "prove: mode prove",
        f"prove: depth {args.depth}",
        "trial: mode bmc",
        f"trial: depth {args.trial_depth}",
        "reach: mode cover",
        f"reach: depth {6 if synchronized else 4}",
        f"multiclock {'on' if multiclock else 'off'}",
    ]
    # After a synchronized reset the first load shows in tick 4 at the
    # earliest (tick 3 in a unit with one clock). Proving that none shows
    # before took minutes, so the cover skips those ticks.
    if synchronized:
        sby.append(f"reach: skip {3 if single_clock else 4}")
    sby += [
        f"timeout {args.timeout}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
    ]
    sby += files + ["prep -top power_miter", ""]
    if args.gate != "latch":
        sby += ["[files]"] + [str((out / f"{task}.json").resolve()) for task in ("prove", "trial")]
    (out / "power_miter.sby").write_text("\n".join(sby) + "\n")
    (out / "registers.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:2]) + f", {len(untwinned)} without twin, {len(new_registers)} new")


if __name__ == "__main__":
    main()
