#!/usr/bin/env python3
# Scan capture tables

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_trace  # noqa: E402
from scan_trace import TraceError  # noqa: E402

MACRO_PREFIX = "RM_IHPSG13_"
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")
MACRO_OUTPUT = "i_SRAM_1P_behavioral_bm_bist.dr_r"


def plain(name):
    return name.lstrip("\\")


def escaped(name):
    # Escape every instance name, since most hold dots and brackets
    return "\\" + plain(name) + " "


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", plain(name))]


def unit_of(name):
    parts = plain(name).split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]


def state_writes(models_text, cell):
    # Find the registers that hold a flop model's state and whether each is inverted
    match = re.search(rf"\bmodule\s+{re.escape(cell.name)}\s*\((.*?)\bendmodule", models_text, flags=re.S)
    if match is None:
        raise TraceError(f"no model of {cell.name}")
    body = match.group(1)
    state, inverse = cell.flop["states"][0], cell.flop["states"][-1]
    if not re.search(rf"\breg\s+{state}\s*;", body):
        raise TraceError(f"the model of {cell.name} keeps no register {state}")
    writes = [(state, 0)]
    if inverse != state:
        if re.search(rf"\breg\s+{inverse}\s*;", body):
            writes.append((inverse, 1))
        else:
            shadow = re.search(rf"\bassign\s+{inverse}\s*=\s*~\s*(\w+)\s*;", body)
            if shadow is None or not re.search(rf"\breg\s+{shadow.group(1)}\s*;", body):
                raise TraceError(f"cannot find the register behind {inverse} in the model of {cell.name}")
            writes.append((shadow.group(1), 0))
    return writes


def read_design(path, cells):
    netlist = scan_trace.read_netlist(path)
    for cell_name, _ in netlist.instances.values():
        cells.setdefault(cell_name, scan_trace.Cell(cell_name))
    scan_trace.index_nets(netlist, cells)
    return netlist


def chain_inversions(tracer, chain, flops):
    # Give each flop's state as the scan-in bit or its inverse, by walking the traced order again
    sources = [(scan_trace.SCAN_INPUTS[chain], 0)]
    inversions = []
    for instance, _ in flops:
        found = None
        for net, base in sources:
            for kind, name, inversion in tracer.forward(net):
                if kind == "flop" and name == instance:
                    found = base ^ inversion
        if found is None:
            raise TraceError(f"chain {chain}: lost the path to {instance}")
        inversions.append(found)
        sources = [(net, found ^ output) for net, output in scan_trace.flop_outputs(tracer, instance)]
    return inversions


def clock_source(netlist, cells, instance):
    # Walk back from a flop or macro clock pin to the clock gate in front of it, if any
    cell_name, pins = netlist.instances[instance]
    cell = cells[cell_name]
    net = pins.get(cell.flop["clocked_on"][1][0]) if cell.flop else pins.get("A_CLK")
    for _ in range(64):
        if not isinstance(net, str) or net not in netlist.drivers:
            return None
        driver, output = netlist.drivers[net]
        driver_cell = cells[netlist.instances[driver][0]]
        if driver_cell.clock_gate:
            return driver
        function = driver_cell.functions.get(output)
        if driver_cell.flop is not None or function is None or len(function[1]) != 1:
            return None
        net = netlist.instances[driver][1].get(function[1][0])
    return None


def cone(netlist, cells, net):
    # List the flops that drive a net through logic alone
    flops = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if not isinstance(current, str) or current in seen or current not in netlist.drivers:
            continue
        seen.add(current)
        driver, output = netlist.drivers[current]
        cell_name, pins = netlist.instances[driver]
        cell = cells[cell_name]
        if cell.flop is not None:
            flops.add(driver)
            continue
        function = cell.functions.get(output)
        if function is None:
            continue
        stack.extend(pins.get(variable) for variable in function[1])
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--access", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Read the cell functions and both netlists
    cells = {}
    for path in arguments.liberty:
        scan_trace.read_liberty(path, cells)
    cells["assign"] = scan_trace.assign_cell()
    models_text = ""
    for path in arguments.models:
        with open(path) as handle:
            models_text += handle.read()
    netlist = scan_trace.read_netlist(arguments.netlist)
    print(f"tables: {arguments.netlist}: {len(netlist.instances)} instances", flush=True)
    models = scan_trace.model_ports(arguments.models)
    scan_trace.physical_stubs(netlist, models, scan_trace.lef_macros(arguments.lef), arguments.stubs)
    models.update(scan_trace.model_ports([arguments.stubs]))
    scan_trace.check_names(netlist)
    scan_trace.check_pins(netlist, models)
    for cell_name, _ in netlist.instances.values():
        cells.setdefault(cell_name, scan_trace.Cell(cell_name))
    scan_trace.index_nets(netlist, cells)
    reference = read_design(arguments.reference, cells)
    print(f"tables: {arguments.reference}: {len(reference.instances)} instances", flush=True)

    # Trace every chain of the netlist under test
    tracer = scan_trace.Tracer(netlist, cells)
    placed = {}
    chain_rows = []
    chain_flops = []
    for chain in range(len(scan_trace.SCAN_INPUTS)):
        flops, inversion = scan_trace.trace_chain(tracer, chain, placed)
        inversions = chain_inversions(tracer, chain, flops)
        edges = "".join("f" if falling else "r" for _, falling in flops)
        chain_rows.append(f"{chain} {len(flops)} {inversion} {scan_trace.SCAN_INPUTS[chain]} "
                          f"{scan_trace.SCAN_OUTPUTS[chain]} {edges}")
        chain_flops.append([(instance, falling, state) for (instance, falling), state in zip(flops, inversions)])
    print(f"tables: {len(placed)} flops in {len(chain_rows)} chains", flush=True)

    # Match the chain flops with the reference registers by name
    reference_flops = {plain(name): name for name, (cell_name, _) in reference.instances.items()
                       if cells[cell_name].flop is not None}
    matched = [(chain, position, item) for chain, flops in enumerate(chain_flops)
               for position, item in enumerate(flops) if plain(item[0]) in reference_flops]
    chain_names = {plain(name) for name in placed}
    only_reference = sorted(name for name in reference_flops if name not in chain_names)
    print(f"tables: {len(matched)} registers in both netlists, {len(placed) - len(matched)} chain flops "
          f"and {len(only_reference)} reference registers without a partner", flush=True)
    for name in only_reference[:8]:
        print(f"tables: reference register {name} is in no chain", flush=True)
    if not matched:
        raise TraceError("no chain flop has a register of the same name in the reference")
    falling_names = {plain(item[0]) for flops in chain_flops for item in flops if item[1]}

    # Find the clock gates and the line buffer macros of the reference
    gates = sorted((name for name, (cell_name, _) in reference.instances.items() if cells[cell_name].clock_gate), key=natural)
    macros = sorted((name for name, (cell_name, _) in reference.instances.items() if cell_name.startswith(MACRO_PREFIX)),
                    key=natural)
    if not macros:
        raise TraceError(f"the reference has no {MACRO_PREFIX} macro")
    tested_macros = [name for name, (cell_name, _) in netlist.instances.items() if cell_name.startswith(MACRO_PREFIX)]
    if len(tested_macros) != len(macros):
        raise TraceError(f"the netlist under test has {len(tested_macros)} macros, the reference {len(macros)}")
    bank_of = {}
    for macro in macros:
        gate = clock_source(reference, cells, macro)
        if gate is None:
            raise TraceError(f"{plain(macro)}: no clock gate drives A_CLK in the reference")
        if macro not in netlist.instances or not netlist.instances[macro][0].startswith(MACRO_PREFIX):
            raise TraceError(f"{plain(macro)}: no macro of that name in the netlist under test")
        bank_of[gate] = macro
    print(f"tables: {len(gates)} clock gates in the reference, {len(bank_of)} of them in front of "
          f"{len(macros)} macros", flush=True)

    # Group the registers by the gate that clocks them
    gate_index = {gate: index for index, gate in enumerate(gates)}
    register_gate = {}
    gate_registers = {gate: [] for gate in gates}
    for _, _, (instance, _, _) in matched:
        gate = clock_source(reference, cells, reference_flops[plain(instance)])
        register_gate[plain(instance)] = gate_index[gate] if gate else -1
        if gate:
            gate_registers[gate].append(plain(instance))

    # Bias the flops that decide each bank enable at the capture edge
    # The macro port registers take the falling edge, so they load their inputs before the gate opens, and the
    # flops behind those inputs are biased instead.
    biased = set()
    for gate in bank_of:
        enable = reference.instances[gate][1].get(cells[reference.instances[gate][0]].clock_gate["clock_gate_enable_pin"])
        for flop in cone(reference, cells, enable):
            if plain(flop) in falling_names:
                flop_cell, flop_pins = reference.instances[flop]
                for variable in cells[flop_cell].flop["next_state"][1]:
                    biased.update(plain(name) for name in cone(reference, cells, flop_pins.get(variable)))
            else:
                biased.add(plain(flop))
    biased &= chain_names
    print(f"tables: {len(biased)} registers biased to open and close the bank gates", flush=True)

    # Write the chain and register tables
    with open(arguments.chains, "w") as handle:
        handle.write("\n".join(chain_rows) + "\n")
    with open(arguments.registers, "w") as handle:
        for chain, position, (instance, falling, state) in matched:
            name = plain(instance)
            handle.write(f"{chain} {position} {state} {int(falling)} {int(name in biased)} {register_gate[name]} "
                         f"{unit_of(name)} {name}\n")

    # Write the gate table
    macro_index = {macro: index for index, macro in enumerate(macros)}
    with open(arguments.gates, "w") as handle:
        for gate in gates:
            cell = cells[reference.instances[gate][0]]
            enable = reference.instances[gate][1].get(cell.clock_gate["clock_gate_enable_pin"])
            if gate in bank_of:
                unit = unit_of(gate)
            elif gate_registers[gate]:
                # Put a gate whose registers span units in the unit that holds most of them
                units = [unit_of(name) for name in gate_registers[gate]]
                unit = max(sorted(set(units)), key=units.count)
            else:
                unit = "none"
            handle.write(f"{macro_index.get(bank_of.get(gate), -1)} {len(gate_registers[gate])} {unit} {plain(gate)} "
                         f"{plain(enable) if isinstance(enable, str) else 'constant'}\n")

    # Write the accesses to both netlists
    lines = ["// Register and gate access", "// Generated by tests/scan/capture_tables.py, do not edit.", "",
             f"  localparam int REGISTERS = {len(matched)};", f"  localparam int GATES = {len(gates)};",
             f"  localparam int MACROS = {len(macros)};", ""]
    writes = {}
    reads = []
    loads = []
    captures = []
    for index, (_, _, (instance, _, _)) in enumerate(matched):
        dut_cell = cells[netlist.instances[instance][0]]
        reference_name = reference_flops[plain(instance)]
        reference_cell = cells[reference.instances[reference_name][0]]
        if reference_cell.name not in writes:
            writes[reference_cell.name] = state_writes(models_text, reference_cell)
        state = dut_cell.flop["states"][0]
        reads.append(f"    loaded[{index}] = dut.{escaped(instance)}.{state};")
        for variable, inverted in writes[reference_cell.name]:
            value = f"!loaded[{index}]" if inverted else f"loaded[{index}]"
            loads.append(f"    reference.{escaped(reference_name)}.{variable} <= {value};")
        captures.append(f"    captured[{index}] = dut.{escaped(instance)}.{state};")
        captures.append(f"    expected[{index}] = reference.{escaped(reference_name)}.{reference_cell.flop['states'][0]};")
    lines += ["  // Read the loaded state of the netlist under test", "  task automatic read_loaded();"] + reads + ["  endtask", ""]
    lines += ["  // Copy the loaded state into the reference", "  task automatic load_reference();"] + loads
    for macro in macros:
        lines.append(f"    reference.{escaped(macro)}.{MACRO_OUTPUT} <= dut.{escaped(macro)}.{MACRO_OUTPUT};")
    lines += ["  endtask", ""]
    lines += ["  // Read the captured state of both netlists", "  task automatic read_captured();"] + captures + ["  endtask", ""]
    lines += ["  // Sample every gate enable of the reference", "  task automatic sample_enables();"]
    for index, gate in enumerate(gates):
        pin = cells[reference.instances[gate][0]].clock_gate["clock_gate_enable_pin"]
        lines.append(f"    enables[{index}] = reference.{escaped(gate)}.{pin};")
    lines += ["  endtask", ""]
    lines.append("  // Count macro and bank gate clock pulses in the capture window")
    for gate, macro in sorted(bank_of.items(), key=lambda item: macro_index[item[1]]):
        index = macro_index[macro]
        output = next(pin for pin, direction in cells[reference.instances[gate][0]].directions.items() if direction == "output")
        for clock in MACRO_CLOCKS:
            lines.append(f"  always @(posedge dut.{escaped(macro)}.{clock}) if (window) {clock.lower()}_pulses[{index}]++;")
        lines.append(f"  always @(posedge reference.{escaped(gate)}.{output}) if (window) gate_pulses[{index}]++;")
    lines.append("")
    with open(arguments.access, "w") as handle:
        handle.write("\n".join(lines))
    print(f"tables: wrote {arguments.registers}, {arguments.gates} and {arguments.access}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except TraceError as error:
        print(f"fail: tables: {error}", flush=True)
        sys.exit(1)
