#!/usr/bin/env python3
"""Functional patch of a placed netlist from a resynthesised one.

Both netlists are simulated on the same random values at every register output and input port. A net of
the new netlist whose signature matches a net of the old one is taken from the old netlist; the rest of
each changed register's fan-in cone is copied. The edits go out as JSON for the database script.
"""
import argparse
import gzip
import json
import os
import random
import re
import subprocess
from pathlib import Path

PATTERN_BITS = 8192
MIN_ONES = 24          # signatures this close to constant are rebuilt, never matched


# LIBERTY FUNCTIONS
def read_liberty_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^'&|]|\S", expression)
    out = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                return None
            out.append(f"v[{token!r}]")
        elif token == "!":
            out.append("M^")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            return None
    # '!' binds to the next operand only; wrap each negated operand
    code = " ".join(out)
    return eval("lambda v, M: " + fix_negation(code))


def fix_negation(code):
    # M^ x  ->  (M^x) for a name or a parenthesised group
    parts = code.split()
    result = []
    index = 0
    while index < len(parts):
        if parts[index] == "M^":
            operand, index = take_operand(parts, index + 1)
            result.append(f"(M^{operand})")
        else:
            result.append(parts[index])
            index += 1
    return " ".join(result)


def take_operand(parts, index):
    if parts[index] == "M^":
        operand, index = take_operand(parts, index + 1)
        return f"(M^{operand})", index
    if parts[index] == "(":
        depth = 0
        start = index
        while True:
            if parts[index] == "(":
                depth += 1
            elif parts[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        inner = fix_negation(" ".join(parts[start + 1:index]))
        return f"({inner})", index + 1
    return parts[index], index + 1


def kit_libraries():
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(str(lib_dir / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
        files.append(str(lib_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    return files


# NETLISTS
def yosys_json(verilog, libs, out_json, scratch):
    script = Path(scratch) / (Path(out_json).stem + ".ys")
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [f"read_verilog -noblackbox {verilog}", "hierarchy -top cgra_tile", "flatten", f"write_json {out_json}"]
    script.write_text("\n".join(lines) + "\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True, env={"TMPDIR": "/tmp", "PATH": "/usr/bin:/bin:" + os.environ["PATH"]})


def base_name(name):
    name = name.lstrip("\\").replace("/", ".")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        module = data["modules"]["cgra_tile"]
        self.ports = module["ports"]
        self.net_names = {}
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if isinstance(bit, int):
                    current = self.net_names.get(bit)
                    hidden = info.get("hide_name", 0)
                    if current is None or (current[1] and not hidden):
                        self.net_names[bit] = (name if len(info["bits"]) == 1 else f"{name}[{info['bits'].index(bit) + info.get('offset', 0)}]", hidden)
        self.cells = {}
        self.driver = {}
        for name, cell in module["cells"].items():
            entry = {"type": cell["type"], "conns": {}, "dirs": cell.get("port_directions", {})}
            for pin, bits in cell["connections"].items():
                entry["conns"][pin] = bits[0]
                if entry["dirs"].get(pin) == "output":
                    self.driver[bits[0]] = (name, pin)
            self.cells[name] = entry

    def name_of(self, bit):
        return self.net_names.get(bit, (f"bit{bit}", 1))[0]


def is_register(cell, library):
    info = library.get(cell["type"])
    return info is not None and info["sequential"]


def simulate(netlist, leaf_value, library, mask):
    values = {"0": 0, "1": mask, "x": 0, "z": 0}
    functions = {}
    for name, cell in netlist.cells.items():
        if is_register(cell, library):
            for pin, bit in cell["conns"].items():
                if cell["dirs"].get(pin) == "output":
                    values[bit] = leaf_value(("reg", base_name(name), pin))
    for port, info in netlist.ports.items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                values[bit] = leaf_value(("port", port, index))
    state = {}
    for bit in list(netlist.driver):
        if bit in values:
            continue
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values or state.get(current) == 2:
                stack.pop()
                continue
            cell_name, pin = netlist.driver.get(current, (None, None))
            if cell_name is None:
                values[current] = leaf_value(("undriven", current))
                stack.pop()
                continue
            cell = netlist.cells[cell_name]
            pending = [b for p, b in cell["conns"].items() if cell["dirs"].get(p) == "input" and b not in values and state.get(b) != 2]
            if state.get(current) == 1 or not pending:
                evaluate(netlist, cell_name, values, library, functions, mask)
                state[current] = 2
                stack.pop()
            else:
                state[current] = 1
                stack.extend(pending)
    return values


def evaluate(netlist, cell_name, values, library, functions, mask):
    cell = netlist.cells[cell_name]
    info = library[cell["type"]]
    inputs = {p: values.get(b, 0) for p, b in cell["conns"].items() if cell["dirs"].get(p) == "input"}
    for pin, bit in cell["conns"].items():
        if cell["dirs"].get(pin) != "output":
            continue
        key = (cell["type"], pin)
        if key not in functions:
            expression = info["pins"].get(pin, (None, None))[1]
            functions[key] = compile_function(expression, set(inputs)) if expression else None
        function = functions[key]
        values[bit] = function(inputs, mask) & mask if function else 0


# PROOF
# Simulation only proposes; a pair of nets counts as equal when ABC proves it. Both netlists' cones are
# written into one BLIF over shared register outputs and ports, with one XOR output a pair. A proved
# output becomes constant 0; any other output, undecided ones included, counts as different.
def prove_equal(pairs, old, new, library, scratch, conflicts=20000):
    if not pairs:
        return set()
    lines = [".model proof"]
    inputs = {}
    body = []
    emitted = set()
    tables = {}

    def leaf_name(key):
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
        return inputs[key]

    def emit(netlist, side, bit):
        if bit in ("0", "1"):
            return f"c{bit}"
        stack = [bit]
        while stack:
            current = stack[-1]
            if (side, current) in emitted:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            cell = netlist.cells[driver[0]] if driver else None
            if cell is None or is_register(cell, library):
                if cell is None:
                    port = next(((name, info["bits"].index(current)) for name, info in netlist.ports.items()
                                 if current in info["bits"]), None)
                    key = ("port", *port) if port else ("undriven", side, current)
                else:
                    key = ("reg", base_name(driver[0]), driver[1])
                body.append(f".names {leaf_name(key)} {side}{current}\n1 1")
                emitted.add((side, current))
                stack.pop()
                continue
            ins = [(pin, b) for pin, b in cell["conns"].items() if cell["dirs"].get(pin) == "input"]
            pending = [b for _, b in ins if b not in ("0", "1") and (side, b) not in emitted]
            if pending:
                stack.extend(pending)
                continue
            key = (cell["type"], driver[1], tuple(pin for pin, _ in ins))
            if key not in tables:
                expression = library[cell["type"]]["pins"][driver[1]][1]
                function = compile_function(expression, {pin for pin, _ in ins})
                rows = []
                for combo in range(1 << len(ins)):
                    values = {pin: (combo >> index) & 1 for index, (pin, _) in enumerate(ins)}
                    if function(values, 1) & 1:
                        rows.append("".join(str((combo >> index) & 1) for index in range(len(ins))))
                tables[key] = rows
            names = " ".join(f"c{b}" if b in ("0", "1") else f"{side}{b}" for _, b in ins)
            rows = tables[key]
            body.append(f".names {names} {side}{current}\n" + ("\n".join(f"{row} 1" for row in rows) if rows else ""))
            emitted.add((side, current))
            stack.pop()
        return f"{side}{bit}"

    outputs = []
    for index, (old_bit, new_bit) in enumerate(pairs):
        a = emit(old, "o", old_bit)
        b = emit(new, "n", new_bit)
        body.append(f".names {a} {b} p{index}\n10 1\n01 1")
        outputs.append(f"p{index}")
    lines.append(".inputs " + " ".join(inputs.values()))
    lines.append(".outputs " + " ".join(outputs))
    lines.append(".names c0")
    lines.append(".names c1\n1")
    lines.extend(body)
    lines.append(".end")
    miter = Path(scratch) / "proof.blif"
    result = Path(scratch) / "proof_out.blif"
    miter.write_text("\n".join(lines) + "\n")
    result.unlink(missing_ok=True)
    script = f"read_blif {miter}; strash; &get -n; &sat -a -z -C {conflicts}; &put; write_blif {result}"
    done = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if done.returncode or not result.exists():
        raise SystemExit(f"ABC proof failed to run: {done.stdout[-2000:]} {done.stderr[-2000:]}")
    proved = set()
    blocks = re.split(r"^(?=\.)", result.read_text(), flags=re.M)
    for block in blocks:
        rows = block.strip().split("\n")
        header = rows[0].split()
        if len(header) == 2 and header[0] == ".names" and re.fullmatch(r"p\d+", header[1]):
            if all(row.strip() == "0" for row in rows[1:]):
                proved.add(int(header[1][1:]))
    return proved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesised RTL")
    parser.add_argument("--libs", nargs="+", default=kit_libraries())
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty_functions(args.libs)
    yosys_json(args.old, args.libs, Path(args.scratch) / "old.json", args.scratch)
    yosys_json(args.new, args.libs, Path(args.scratch) / "new.json", args.scratch)
    old = Netlist(Path(args.scratch) / "old.json")
    new = Netlist(Path(args.scratch) / "new.json")

    mask = (1 << PATTERN_BITS) - 1
    generator = random.Random(args.seed)
    leaves = {}

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(PATTERN_BITS)
        return leaves[key]

    # REGISTERS ON BOTH SIDES
    old_registers = {base_name(n): n for n, c in old.cells.items() if is_register(c, library)}
    new_registers = {base_name(n): n for n, c in new.cells.items() if is_register(c, library)}
    old_values = simulate(old, leaf_value, library, mask)
    new_values = simulate(new, leaf_value, library, mask)

    # OLD NETS BY SIGNATURE
    # Clock and scan nets are never tapped, nor nets inside the register file's hierarchy.
    old_by_signature = {}
    for bit, value in old_values.items():
        if not isinstance(bit, int) or bit not in old.driver:
            continue
        cell_name, pin = old.driver[bit]
        cell = old.cells[cell_name]
        if is_register(cell, library) and not pin.startswith("QN"):
            continue
        if cell["type"].startswith(("ICG", "TIE")):
            continue
        name = old.name_of(bit)
        if name.startswith("clknet") or "/" in name:
            continue
        ones = bin(value).count("1")
        if ones < MIN_ONES or PATTERN_BITS - ones < MIN_ONES:
            continue
        old_by_signature.setdefault(value, (bit, name))

    # INPUT BUFFERS
    input_bits = {bit for info in old.ports.values() if info["direction"] == "input" for bit in info["bits"]}
    port_buffers = {}
    for name, cell in sorted(old.cells.items()):
        if cell["type"].startswith("BUF") and cell["conns"]["A"] in input_bits:
            port_buffers.setdefault(cell["conns"]["A"], cell["conns"]["Y"])

    # CHANGED ENDPOINTS
    data_pins = {"D", "ENA"}
    changed = []
    for base, new_name in sorted(new_registers.items()):
        new_cell = new.cells[new_name]
        old_name = old_registers.get(base)
        for pin, bit in new_cell["conns"].items():
            if pin not in data_pins:
                continue
            if old_name is None:
                changed.append((base, pin, bit))
                continue
            old_bit = old.cells[old_name]["conns"].get(pin)
            if old_values.get(old_bit) != new_values.get(bit):
                changed.append((base, pin, bit))
    # Scan outputs are tied low in the RTL and stitched in the layout, so they are not compared.
    for port, info in new.ports.items():
        if info["direction"] != "output" or port.startswith("scan_out"):
            continue
        for index, bit in enumerate(info["bits"]):
            old_bit = old.ports[port]["bits"][index]
            if old_values.get(old_bit) != new_values.get(bit):
                changed.append((("port", port, index), "port", bit))

    # Every register input and output port that simulation found equal must also be proved equal.
    same = []
    flagged = {(base, pin) for base, pin, _ in changed}
    for base, new_name in sorted(new_registers.items()):
        old_name = old_registers.get(base)
        if old_name is None:
            continue
        for pin, bit in new.cells[new_name]["conns"].items():
            old_bit = old.cells[old_name]["conns"].get(pin)
            if pin in data_pins and (base, pin) not in flagged and old_bit is not None:
                same.append((base, pin, old_bit, bit))
    for port, info in new.ports.items():
        if info["direction"] != "output" or port.startswith("scan_out"):
            continue
        for index, bit in enumerate(info["bits"]):
            if (("port", port, index), "port") not in flagged:
                same.append((("port", port, index), "port", old.ports[port]["bits"][index], bit))
    proved = prove_equal([(old_bit, bit) for _, _, old_bit, bit in same], old, new, library, args.scratch)
    unproved = [entry for index, entry in enumerate(same) if index not in proved]
    for base, pin, _, bit in unproved:
        changed.append((base, pin, bit))
    print(f"proof: {len(proved)} of {len(same)} register inputs and ports proved unchanged, "
          f"{len(unproved)} more taken as changed")

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # CONES
    # A net that simulation matches to an old net is taken from the database only once ABC proves the two
    # equal; an unproved match is copied as logic and the cones are built again.
    banned = set()
    for attempt in range(1, 11):
        cells_out = []
        nets_out = {}
        resolved = {}
        matches = {}
        counter = [0]

        def new_net(bit):
            if bit not in nets_out:
                nets_out[bit] = f"eco_net_{len(nets_out) + 1}"
            return nets_out[bit]

        def resolve(bit):
            if bit in ("0", "1"):
                return {"const": bit}
            if bit in resolved:
                return resolved[bit]
            value = new_values.get(bit)
            driver = new.driver.get(bit)
            if driver and is_register(new.cells[driver[0]], library):
                base = base_name(driver[0])
                if base in old_registers:
                    old_bit = old.cells[old_registers[base]]["conns"].get(driver[1])
                    resolved[bit] = {"old": old.name_of(old_bit)}
                else:
                    resolved[bit] = {"new": new_net(bit)}
                return resolved[bit]
            # An input port's new loads hang on the database's own input buffer, since sign-off wants a
            # buffer between every port and its logic (run r18 found rst_n wired straight to a new gate).
            if driver is None:
                for port, info in new.ports.items():
                    if bit in info["bits"]:
                        old_bit = old.ports[port]["bits"][info["bits"].index(bit)]
                        resolved[bit] = {"old": old.name_of(port_buffers.get(old_bit, old_bit))}
                        return resolved[bit]
                raise SystemExit(f"undriven net {new.name_of(bit)} in the new netlist")
            if value in old_by_signature and bit not in banned:
                matches[bit] = old_by_signature[value][0]
                resolved[bit] = {"old": old_by_signature[value][1]}
                return resolved[bit]
            cell_name, out_pin = driver
            cell = new.cells[cell_name]
            # Synthesis's buffers are not copied; the database's own repair sizes the new nets.
            if cell["type"].startswith("BUFx"):
                resolved[bit] = resolve(cell["conns"]["A"])
                return resolved[bit]
            net = new_net(bit)
            resolved[bit] = {"new": net}
            counter[0] += 1
            entry = {"name": f"eco_{counter[0]}", "master": cell["type"], "conns": {}}
            for pin, pin_bit in cell["conns"].items():
                if cell["dirs"].get(pin) == "output":
                    entry["conns"][pin] = {"new": net} if pin == out_pin else {"new": new_net(pin_bit)}
                else:
                    entry["conns"][pin] = resolve(pin_bit)
            cells_out.append(entry)
            return resolved[bit]

        rewires = []
        for base, pin, bit in changed:
            rewires.append({"endpoint": base if isinstance(base, str) else list(base), "pin": pin, "net": resolve(bit)})
        flops = []
        for base in added:
            cell = new.cells[new_registers[base]]
            # The synthesized name is kept, suffix and all, as for every other register of the tile.
            entry = {"name": new_registers[base].lstrip("\\"), "master": cell["type"], "conns": {},
                     "clock": new.name_of(cell["conns"]["CLK"])}
            for pin, bit in cell["conns"].items():
                if pin == "CLK":
                    continue
                entry["conns"][pin] = resolve(bit) if cell["dirs"].get(pin) == "input" else resolve_output(bit, resolved, new_net)
            flops.append(entry)

        pairs = sorted(matches.items())
        proved = prove_equal([(old_bit, bit) for bit, old_bit in pairs], old, new, library, args.scratch)
        failed = [bit for index, (bit, _) in enumerate(pairs) if index not in proved]
        print(f"proof, round {attempt}: {len(proved)} of {len(pairs)} reused nets proved, {len(failed)} copied instead")
        if not failed:
            break
        banned.update(failed)
    else:
        raise SystemExit("reused nets still unproved after ten rounds")

    report = {
        "old_registers": len(old_registers),
        "new_registers": len(new_registers),
        "changed_endpoints": len(changed),
        "added_registers": added,
        "removed_registers": [old_registers[b] for b in removed],
        "new_cells": len(cells_out),
        "new_nets": len(nets_out),
        "patterns": PATTERN_BITS,
        "reused_nets_proved": len(pairs),
    }
    json.dump({"report": report, "cells": cells_out, "nets": sorted(nets_out.values()), "rewires": rewires,
               "flops": flops, "removed": report["removed_registers"],
               "register_names": {b: old_registers[b] for b in old_registers}}, open(args.out, "w"), indent=1)
    print(json.dumps(report, indent=1))
    for base, pin, bit in changed:
        print("changed", base, pin)


def resolve_output(bit, resolved, new_net):
    if bit not in resolved:
        resolved[bit] = {"new": new_net(bit)}
    return resolved[bit]


if __name__ == "__main__":
    main()
