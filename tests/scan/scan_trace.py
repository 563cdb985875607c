#!/usr/bin/env python3
# Scan chain trace

import argparse
import itertools
import re
import sys

SHIFT_CLOCK = "clk"
MODE_VALUES = {"test_mode": 1, "scan_en": 1, "rst_n": 1}
SCAN_INPUTS = [f"vid_{color}[{bit}]" for color in "rgb" for bit in range(8)]
SCAN_OUTPUTS = [f"las_{color}[{bit}]" for color in "rgb" for bit in range(2, 10)]
PHYSICAL_CLASSES = ("COVER", "PAD SPACER", "CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")


class TraceError(Exception):
    pass


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    # Parse into (kind, arguments, attributes, children) tuples
    root = ("library", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1][2][token] = value
            position = end + 1
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        position += 1
    return root


def compile_function(text):
    # Turn a Liberty function into a Python expression over 0 and 1
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_01]", token) is not None)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive():
        parts = [unary()]
        while peek() == "^":
            take()
            parts.append(unary())
        return "(" + " ^ ".join(parts) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(1 ^ {unary()})"
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise TraceError(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    source = either()
    if position != len(tokens):
        raise TraceError(f"cannot read Liberty function {text}")
    variables = sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", text)))
    return compile(source, text, "eval"), variables


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.three_state = {}
        self.flop = None
        self.clock_gate = {}


def read_liberty(path, cells):
    with open(path) as handle:
        library = liberty_groups(liberty_tokens(handle.read()))
    for group in library[3]:
        if group[0] != "library":
            continue
        for cell_group in group[3]:
            if cell_group[0] != "cell":
                continue
            cell = Cell(cell_group[1][0])
            for child in cell_group[3]:
                kind, arguments, attributes, _ = child
                if kind == "pin":
                    for pin in arguments:
                        cell.directions[pin] = attributes.get("direction", "").strip('"')
                        if "function" in attributes:
                            cell.functions[pin] = compile_function(attributes["function"])
                        if "three_state" in attributes:
                            cell.three_state[pin] = compile_function(attributes["three_state"])
                        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                            if attributes.get(role, "").strip('"') == "true":
                                cell.clock_gate[role] = pin
                elif kind == "ff":
                    cell.flop = {
                        "states": arguments,
                        "next_state": compile_function(attributes["next_state"]),
                        "clocked_on": compile_function(attributes["clocked_on"]),
                    }
            cells[cell.name] = cell


def evaluate(function, values):
    return eval(function[0], {}, {"v": values}) & 1


# Netlist reading

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.wires = set()


def net_name(token):
    return token.strip()


def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\[\s*\d+\s*:\s*\d+\s*\]|[().,;{}=]", text)
    position = tokens.index("module")
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        statement_end = position
        depth = 0
        while tokens[statement_end] != ";" or depth:
            depth += {"(": 1, ")": -1}.get(tokens[statement_end], 0)
            statement_end += 1
        statement = tokens[position:statement_end]
        position = statement_end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            bits = [None]
            names = statement[1:]
            if names and names[0].startswith("["):
                high, low = (int(value) for value in re.findall(r"\d+", names[0]))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                for bit in bits:
                    netlist.ports[name if bit is None else f"{name}[{bit}]"] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            netlist.wires.update(net_name(item).lstrip("\\") for item in statement[1:] if item != "," and not item.startswith("["))
            continue
        if keyword == "assign":
            target, source = net_name(statement[1]), net_name(statement[3])
            netlist.instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            continue
        cell, instance = keyword, net_name(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                close = index + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                inner = [item for item in statement[index + 3:close - 1] if item not in ("{", "}", ",")]
                if len(inner) == 1:
                    pins[pin] = net_name(inner[0])
                elif len(inner) > 1:
                    pins[pin] = [net_name(item) for item in inner]
                else:
                    pins[pin] = None
                index = close
            else:
                index += 1
        netlist.instances[instance] = (cell, pins)
    return netlist


def assign_cell():
    # Treat a continuous assignment as a buffer
    cell = Cell("assign")
    cell.directions = {"A": "input", "X": "output"}
    cell.functions = {"X": compile_function("A")}
    return cell


def index_nets(netlist, cells):
    for name, (cell_name, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None or isinstance(net, list):
                continue
            direction = cells[cell_name].directions.get(pin)
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            elif direction in ("input", "inout"):
                netlist.loads.setdefault(net, []).append((name, pin))


# Shift-mode values and paths

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.constants = {}

    def constant(self, net):
        # Value of a net in shift mode, or None where it depends on state
        if net is None:
            return None
        if re.fullmatch(r"\d+'[bB][01]", net):
            return int(net[-1])
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        value = None
        if net in MODE_VALUES and self.netlist.ports.get(net) == "input":
            value = MODE_VALUES[net]
        elif net in self.netlist.drivers:
            instance, pin = self.netlist.drivers[net]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            if cell.flop is None and pin in cell.functions and pin not in cell.three_state:
                value = self.combinational_constant(cell.functions[pin], pins)
        self.constants[net] = value
        return value

    def combinational_constant(self, function, pins):
        known = {}
        unknown = []
        for variable in function[1]:
            value = self.constant(pins.get(variable))
            if value is None:
                unknown.append(variable)
            else:
                known[variable] = value
        results = set()
        for assignment in itertools.product((0, 1), repeat=len(unknown)):
            results.add(evaluate(function, {**known, **dict(zip(unknown, assignment))}))
            if len(results) > 1:
                return None
        return results.pop()

    def passes(self, function, pins, through):
        # Return 0 or 1 when the function passes pin through (1: inverted), else None
        if through not in function[1]:
            return None
        known = {}
        unknown = []
        for variable in function[1]:
            if variable == through:
                continue
            value = self.constant(pins.get(variable))
            if value is None:
                unknown.append(variable)
            else:
                known[variable] = value
        if len(unknown) > 12:
            return None
        inversions = set()
        for assignment in itertools.product((0, 1), repeat=len(unknown)):
            values = {**known, **dict(zip(unknown, assignment))}
            low = evaluate(function, {**values, through: 0})
            high = evaluate(function, {**values, through: 1})
            if low == high:
                return None
            inversions.add(low)
        return inversions.pop() if len(inversions) == 1 else None

    def drives(self, cell, pins, output):
        # A three-state output counts only while its enable is held on
        if output not in cell.three_state:
            return True
        return self.combinational_constant(cell.three_state[output], pins) == 0

    def forward(self, net):
        # Follow a net through the cells that pass it in shift mode
        # Returns the scan-data pins and output ports it reaches, each with its inversion.
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.netlist.ports.get(current) == "output":
                reached.append(("port", current, inversion))
            for instance, pin in self.netlist.loads.get(current, []):
                cell_name, pins = self.netlist.instances[instance]
                cell = self.cells[cell_name]
                if cell.flop is not None:
                    if pin == "SCD":
                        reached.append(("flop", instance, inversion))
                    continue
                for output, function in cell.functions.items():
                    if cell.directions.get(output) not in ("output", "inout") or not self.drives(cell, pins, output):
                        continue
                    passed = self.passes(function, pins, pin)
                    target = pins.get(output)
                    if passed is not None and isinstance(target, str):
                        stack.append((target, inversion ^ passed))
        return reached

    def clock_root(self, instance):
        # Trace a flop's clock back to its port; returns the port and whether the flop takes the falling edge
        cell_name, pins = self.netlist.instances[instance]
        clocked_on = self.cells[cell_name].flop["clocked_on"]
        if len(clocked_on[1]) != 1:
            raise TraceError(f"{instance}: clock function of {cell_name} is not a single pin")
        pin = clocked_on[1][0]
        inversion = evaluate(clocked_on, {pin: 0})
        net = pins.get(pin)
        for _ in range(256):
            if net is None:
                raise TraceError(f"{instance}: clock pin is not connected")
            if self.netlist.ports.get(net) == "input":
                return net, inversion
            if net not in self.netlist.drivers:
                raise TraceError(f"{instance}: clock net {net} has no driver")
            driver, output = self.netlist.drivers[net]
            driver_cell_name, driver_pins = self.netlist.instances[driver]
            driver_cell = self.cells[driver_cell_name]
            if driver_cell.clock_gate:
                enables = [driver_cell.clock_gate.get(role) for role in ("clock_gate_enable_pin", "clock_gate_test_pin")]
                if not any(role and self.constant(driver_pins.get(role)) == 1 for role in enables):
                    raise TraceError(f"{instance}: clock gate {driver} is not held open in shift mode")
                net = driver_pins.get(driver_cell.clock_gate["clock_gate_clock_pin"])
                continue
            if driver_cell.flop is not None or output not in driver_cell.functions:
                raise TraceError(f"{instance}: clock comes from {driver} ({driver_cell_name}) in shift mode")
            function = driver_cell.functions[output]
            found = [(source, self.passes(function, driver_pins, source)) for source in function[1]]
            found = [(source, passed) for source, passed in found if passed is not None]
            if len(found) != 1:
                raise TraceError(f"{instance}: clock path stops at {driver} ({driver_cell_name}), no single input passes in shift mode")
            source, passed = found[0]
            inversion ^= passed
            net = driver_pins.get(source)
        raise TraceError(f"{instance}: clock path is deeper than 256 cells")

    def takes_scan_data(self, instance):
        # The flop loads SCD, not D, while scan_en is high
        cell_name, pins = self.netlist.instances[instance]
        return self.passes(self.cells[cell_name].flop["next_state"], pins, "SCD") == 0


def flop_outputs(tracer, instance):
    # List the nets a flop drives from its state, with their inversion
    cell_name, pins = tracer.netlist.instances[instance]
    cell = tracer.cells[cell_name]
    states = cell.flop["states"]
    outputs = []
    for pin, function in cell.functions.items():
        if len(function[1]) == 1 and function[1][0] in states and isinstance(pins.get(pin), str):
            state = function[1][0]
            outputs.append((pins[pin], evaluate(function, {state: 0}) ^ (state == states[-1] and len(states) > 1)))
    return outputs


def trace_chain(tracer, chain, placed):
    # Walk one chain from its scan-in port to its scan-out port
    scan_in, scan_out = SCAN_INPUTS[chain], SCAN_OUTPUTS[chain]
    if tracer.netlist.ports.get(scan_in) != "input":
        raise TraceError(f"chain {chain}: no input port {scan_in}")
    sources = [(scan_in, 0)]
    flops = []
    while True:
        reached = [(kind, name, inversion ^ base) for net, base in sources for kind, name, inversion in tracer.forward(net)]
        next_flops = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1] in SCAN_OUTPUTS]
        where = f"after {flops[-1][0]}" if flops else f"at {scan_in}"
        if len(next_flops) > 1:
            names = ", ".join(item[1] for item in next_flops)
            raise TraceError(f"chain {chain}: splits {where} into {len(next_flops)} scan inputs ({names})")
        if not next_flops:
            if not flops:
                raise TraceError(f"chain {chain}: {scan_in} reaches no scan flop")
            if [item[1] for item in ports] != [scan_out]:
                found = ", ".join(item[1] for item in ports) or "no scan-out port"
                raise TraceError(f"chain {chain}: ends {where} on {found}, expected {scan_out}")
            return flops, ports[0][2]
        if ports:
            raise TraceError(f"chain {chain}: {ports[0][1]} is reached {where}, inside the chain")

        # Check the next flop and continue from its outputs
        _, instance, inversion = next_flops[0]
        if instance in placed:
            raise TraceError(f"chain {chain}: {instance} is already in chain {placed[instance]}")
        if not tracer.takes_scan_data(instance):
            raise TraceError(f"chain {chain}: {instance} does not load SCD with scan_en high")
        root, falling = tracer.clock_root(instance)
        if root != SHIFT_CLOCK:
            raise TraceError(f"chain {chain}: {instance} is clocked from {root}, not {SHIFT_CLOCK}, in shift mode")
        placed[instance] = chain
        flops.append((instance, falling))
        sources = [(net, inversion ^ output_inversion) for net, output_inversion in flop_outputs(tracer, instance)]


# Models for the remaining cells

def model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, header in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S):
            ports[name] = {re.findall(r"\w+", item)[-1] for item in header.split(",") if re.findall(r"\w+", item)}
    return ports


def lef_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            macros[name] = (kind.group(1).strip() if kind else "", re.findall(r"^\s*PIN\s+(\S+)", body, flags=re.M))
    return macros


def physical_stubs(netlist, models, macros, path):
    # Write empty models for the layout-only cells that have no simulation model
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell != "assign" and cell not in models})
    lines = ["// Layout-only cells without function", "// Generated by tests/scan/scan_trace.py from the kit's LEF, do not edit.", ""]
    for cell in missing:
        if cell not in macros or not macros[cell][0].startswith(PHYSICAL_CLASSES):
            raise TraceError(f"cell {cell} has no simulation model and is not a layout-only cell")
        pins = macros[cell][1]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  input {pin};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


def check_names(netlist):
    # A net and an instance may not share a name in one module
    for name in netlist.instances:
        if name.lstrip("\\") in netlist.wires:
            raise TraceError(f"{name} names both a net and an instance, which Verilog does not allow")


def check_pins(netlist, models):
    # Every connected pin must exist on its model
    for name, (cell, pins) in netlist.instances.items():
        if cell == "assign":
            continue
        extra = [pin for pin in pins if pin not in models[cell]]
        if extra:
            raise TraceError(f"{name} ({cell}) connects {', '.join(extra)}, which its model lacks; write the netlist without supply pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stubs", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Read the cell functions and the netlist
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print(f"trace: {len(cells)} cells with Liberty views", flush=True)
    netlist = read_netlist(arguments.netlist)
    print(f"trace: {arguments.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits", flush=True)

    # Complete the models
    models = model_ports(arguments.models)
    stubbed = physical_stubs(netlist, models, lef_macros(arguments.lef), arguments.stubs)
    if stubbed:
        print(f"trace: empty models for {', '.join(stubbed)}", flush=True)
    models.update(model_ports([arguments.stubs]))
    check_names(netlist)
    check_pins(netlist, models)
    cells["assign"] = assign_cell()
    for cell_name, _ in netlist.instances.values():
        cells.setdefault(cell_name, Cell(cell_name))
    index_nets(netlist, cells)

    # Trace every chain
    tracer = Tracer(netlist, cells)
    placed = {}
    rows = []
    for chain in range(len(SCAN_INPUTS)):
        flops, inversion = trace_chain(tracer, chain, placed)
        falling = sum(edge for _, edge in flops)
        head = next((index for index, (_, edge) in enumerate(flops) if not edge), len(flops))
        order = "" if head == falling else ", not all at the head"
        print(f"trace: chain {chain:2d} {SCAN_INPUTS[chain]:>8} to {SCAN_OUTPUTS[chain]:<9} {len(flops):4d} flops, "
              f"{falling:3d} falling-edge{order}{', inverted' if inversion else ''}", flush=True)
        edges = "".join("f" if edge else "r" for _, edge in flops)
        rows.append(f"{chain} {len(flops)} {inversion} {SCAN_INPUTS[chain]} {SCAN_OUTPUTS[chain]} {edges}")

    # Every clocked flop belongs to a chain
    # Spare flops have their clock tied off, so they take no part in the shift.
    flops = []
    spares = 0
    for name, (cell_name, pins) in netlist.instances.items():
        flop = cells[cell_name].flop
        if flop is None:
            continue
        if tracer.constant(pins.get(flop["clocked_on"][1][0])) is None:
            flops.append(name)
        else:
            spares += 1
    outside = [name for name in flops if name not in placed]
    if outside:
        raise TraceError(f"{len(outside)} of {len(flops)} clocked flops are in no chain, for example {outside[0]}")
    if spares:
        print(f"trace: {spares} flops with a tied clock left out as spare cells", flush=True)
    with open(arguments.chains, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    lengths = [len(row.split()[5]) for row in rows]
    print(f"trace: {len(flops)} flops in {len(rows)} chains, {min(lengths)} to {max(lengths)} long", flush=True)


if __name__ == "__main__":
    try:
        main()
    except TraceError as error:
        print(f"fail: trace: {error}", flush=True)
        sys.exit(1)
