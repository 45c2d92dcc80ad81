#!/usr/bin/env python3
"""Scan shift simulation of a Carpinus-NMS netlist."""

import argparse
import gzip
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_COUNT = 16
PERIOD_NS = 5.0
RESET_CYCLES = 8
IDLE_CYCLES = 4
SEED = 7

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)")
DRIVING_PINS = ("QN", "Y")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"^\s*(pin|ff|latch|statetable|bus|pg_pin)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_0-9]+)\s*:\s*(.*?)\s*;\s*$")


class ScanFlushError(Exception):
    pass


def log(text):
    print(f"scan flush: {text}", flush=True)


# Chain file

def read_chains(path):
    chains = {}
    outputs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ScanFlushError(f"{path}:{number}: expected chain, position, instance and inversion")
        chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if instance == f"scan_out[{chain}]":
            outputs[chain] = (position, inverted)
            continue
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise ScanFlushError(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append((instance, inverted))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ScanFlushError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, members in chains.items():
        if chain not in outputs:
            raise ScanFlushError(f"{path}: chain {chain} has no scan_out row")
        if outputs[chain][0] != len(members):
            raise ScanFlushError(f"{path}: chain {chain} scan_out row at {outputs[chain][0]}, "
                                 f"after {len(members)} flops")
    return chains, outputs


def inverting_stages(members, output_inverted):
    """Links of a chain, scan_out included, that the chain file marks as inverting."""
    marks = [0] + [inverted for _, inverted in members] + [output_inverted]
    return sum(1 for before, after in zip(marks, marks[1:]) if before != after)


# Netlist

def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module ")
    header_end = text.find(";", start)
    top = text[start + len("module "):header_end].split("(")[0].strip()

    ports = {}
    masters = {}
    instances = {}
    connections_of = {}
    drivers = {}
    for statement in text[header_end + 1:].split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            ports[name] = (direction, width)
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("wire", "assign", "module", "endmodule"):
            continue
        master, name, connections = instance.groups()
        name = name[1:] if name.startswith("\\") else name
        instances[name] = master
        masters.setdefault(master, set()).update(PIN.findall(connections))
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections + " ")}
        connections_of[name] = pins
        for pin in DRIVING_PINS:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return top, ports, masters, instances, connections_of, drivers


def traced_chain(chain, instances, connections_of, drivers):
    """Flops from scan_in to scan_out through SI and QN, buffers and inverters, and the inverter count."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net is None or net in seen or net not in drivers:
            return flops[::-1], inverters, f"no path back from {net}"
        seen.add(net)
        name, pin = drivers[net]
        master = instances[name]
        if master.startswith("SDF") and pin == "QN":
            flops.append(name)
            net = connections_of[name].get("SI")
        elif master.startswith(("BUF", "HB", "INV")):
            inverters += master.startswith("INV")
            net = connections_of[name].get("A")
        else:
            return flops[::-1], inverters, f"{net} is driven by {master} {name}"
    return flops[::-1], inverters, None


def compare_chains(chains, outputs, instances, connections_of, drivers):
    """Differences between the chains traced in the netlist and the chain file, by chain."""
    differences = {}
    for chain, members in chains.items():
        flops, inverters, error = traced_chain(chain, instances, connections_of, drivers)
        names = [instance for instance, _ in members]
        if error:
            differences[chain] = f"{error} after {len(flops)} flops"
        elif flops != names:
            position = next(index for index, (got, want) in enumerate(zip(flops + [None], names + [None]))
                            if got != want)
            differences[chain] = f"netlist has {len(flops)} flops, first differs at position {position}"
        elif (len(flops) + inverters) % 2 != outputs[chain][1]:
            differences[chain] = f"netlist inverts scan_out {1 - outputs[chain][1]}"
    return differences


# Liberty

def liberty_files(platform):
    files = sorted((Path(platform) / "lib" / "NLDM").glob("*_TT_*.lib*"))
    return [path for path in files if "_SRAM_" not in path.name]


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            group_depth = 0
            for line in stream:
                if cell is None:
                    match = CELL.match(line)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"name": match.group(1), "pins": [], "state": [], "attributes": {}}
                        cell_depth = depth + 1
                elif depth == cell_depth:
                    match = GROUP.match(line)
                    attribute = ATTRIBUTE.match(line)
                    if match:
                        kind = match.group(1)
                        names = [name.strip().strip('"') for name in match.group(2).split(",")]
                        group = {"kind": kind, "names": names, "attributes": {}}
                        group_depth = depth + 1
                        if kind in ("pin", "bus"):
                            cell["pins"].append(group)
                        elif kind != "pg_pin":
                            cell["state"].append(group)
                    elif attribute:
                        cell["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
                elif group is not None and depth == group_depth:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        group["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if cell is not None and depth < cell_depth:
                    cells[cell["name"]] = cell
                    cell = None
    return cells


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def function_to_verilog(text):
    """Liberty function to a Verilog expression: ! and ' first, then ^, then * and juxtaposition, then +."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ScanFlushError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"~{primary()}"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ScanFlushError(f"unbalanced function {text!r}")
            value = f"({value})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ScanFlushError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if peek() is not None:
        raise ScanFlushError(f"trailing text in function {text!r}")
    return result


# Cell models

def edge_of(expression):
    expression = expression.strip()
    if re.fullmatch(r"!\s*\(?\s*[A-Za-z_]\w*\s*\)?", expression):
        return "negedge", expression.lstrip("!").strip("() ")
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return "posedge", expression
    raise ScanFlushError(f"clock expression {expression!r} is not a single pin")


def state_value(setting, variable):
    values = {"L": "1'b0", "H": "1'b1", "N": variable}
    if setting not in values:
        raise ScanFlushError(f"clear_preset_var value {setting!r} has no model")
    return values[setting]


def cell_module(cell):
    name = cell["name"]
    pins = [pin for pin in cell["pins"] if pin["kind"] == "pin" and pin["attributes"].get("direction") in ("input", "output")]
    if any(pin["kind"] == "bus" for pin in cell["pins"]):
        raise ScanFlushError(f"{name}: bus pins have no model")
    ports = ",\n".join(
        f"    {pin['attributes']['direction']} wire {pin['names'][0]}" for pin in pins)
    body = []

    # integrated clock gate
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ScanFlushError(f"{name}: clock gate type {gating} has no model")
        clock = [pin["names"][0] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        enables = [pin["names"][0] for pin in pins
                   if pin["attributes"].get("clock_gate_enable_pin") == "true"
                   or pin["attributes"].get("clock_gate_test_pin") == "true"]
        gated = [pin["names"][0] for pin in pins if pin["attributes"].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ScanFlushError(f"{name}: clock gate pins not found")
        body.append("    logic enable_latch;")
        body.append("    always_latch begin")
        body.append(f"        if (!{clock[0]})")
        body.append(f"            enable_latch = {' | '.join(enables)};")
        body.append("    end")
        body.append(f"    assign {gated[0]} = {clock[0]} & enable_latch;")
        return module_text(name, ports, body)

    # flops and latches
    for group in cell["state"]:
        kind = group["kind"]
        attributes = group["attributes"]
        if kind == "statetable":
            raise ScanFlushError(f"{name}: state table without a clock-gate type has no model")
        # Keep the state in a one-entry array: the simulator then schedules the
        # nonblocking update of a long flop chain in linear time, not quadratic.
        variable, complement = group["names"]
        body.append(f"    logic state_{variable} [1];")
        body.append(f"    wire {variable} = state_{variable}[0];")
        body.append(f"    wire {complement} = ~{variable};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear is not None:
            body.append(f"    wire clear_{variable} = {function_to_verilog(clear)};")
        if preset is not None:
            body.append(f"    wire preset_{variable} = {function_to_verilog(preset)};")
        if kind == "ff":
            edge, clock = edge_of(attributes["clocked_on"])
            events = [f"{edge} {clock}"]
            if clear is not None:
                events.append(f"posedge clear_{variable}")
            if preset is not None:
                events.append(f"posedge preset_{variable}")
            body.append(f"    always @({' or '.join(events)}) begin")
            operator = "<="
            load = function_to_verilog(attributes["next_state"])
        elif kind == "latch":
            body.append("    always_latch begin")
            operator = "="
            load = None
        else:
            continue
        branches = []
        if clear is not None and preset is not None:
            both = state_value(attributes.get("clear_preset_var1", "L"), variable)
            branches.append((f"clear_{variable} && preset_{variable}", both))
        if clear is not None:
            branches.append((f"clear_{variable}", "1'b0"))
        if preset is not None:
            branches.append((f"preset_{variable}", "1'b1"))
        if kind == "latch":
            branches.append((function_to_verilog(attributes["enable"]), function_to_verilog(attributes["data_in"])))
        else:
            branches.append((None, load))
        for number, (condition, value) in enumerate(branches):
            keyword = "if" if number == 0 else "else if"
            if condition is None:
                body.append(f"        {'else ' if number else ''}state_{variable}[0] {operator} {value};")
            else:
                body.append(f"        {keyword} ({condition})")
                body.append(f"            state_{variable}[0] {operator} {value};")
        body.append("    end")

    # outputs
    for pin in pins:
        if pin["attributes"]["direction"] != "output":
            continue
        function = pin["attributes"].get("function")
        if function is None:
            raise ScanFlushError(f"{name}: output {pin['names'][0]} has no function")
        if "three_state" in pin["attributes"]:
            raise ScanFlushError(f"{name}: three-state output has no model")
        body.append(f"    assign {pin['names'][0]} = {function_to_verilog(function)};")
    return module_text(name, ports, body)


def module_text(name, ports, body):
    header = f"module {name} (\n{ports}\n);" if ports else f"module {name} ();"
    return "\n".join([header, *body, "endmodule", ""])


def write_cell_models(path, masters, platform, macros):
    wanted = {master for master in masters if master not in macros}
    cells = read_liberty(liberty_files(platform), wanted)
    modules = ["// Cell models from the Liberty functions", ""]
    for master in sorted(wanted):
        if master in cells:
            modules.append(cell_module(cells[master]))
        elif not masters[master]:
            # physical-only cells such as taps have no pins and no function
            modules.append(module_text(master, "", []))
        else:
            raise ScanFlushError(f"no Liberty model for {master}")
    Path(path).write_text("\n".join(modules))
    return len(wanted)


# Stimulus and expected data

def chain_streams(length_max):
    """Pattern of each chain: 0011 repeated, then a walking one, both offset by the chain number."""
    fill = 4 * ((length_max + 3) // 4)
    walk = length_max + CHAIN_COUNT
    streams = []
    for chain in range(CHAIN_COUNT):
        pattern = [1 if (bit + chain) % 4 >= 2 else 0 for bit in range(fill)]
        pattern += [1 if bit == chain else 0 for bit in range(walk)]
        streams.append(pattern)
    return streams, fill


def expected_outputs(streams, lengths, inversions, cycles):
    expected = [[0] * CHAIN_COUNT for _ in range(cycles)]
    checked = [[0] * CHAIN_COUNT for _ in range(cycles)]
    for chain in range(CHAIN_COUNT):
        for bit, value in enumerate(streams[chain]):
            cycle = bit + lengths[chain]
            expected[cycle][chain] = value ^ inversions[chain]
            checked[cycle][chain] = 1
    return expected, checked


def write_words(path, rows):
    Path(path).write_text("".join("".join(str(row[chain]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
                                  for row in rows))


def testbench_text(top, ports, work, cycles):
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("core_clk", "core_rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"        .{name}({name})")
        elif direction == "input":
            connections.append(f"        .{name}({width}'d0)")
        else:
            connections.append(f"        .{name}()")
    connection_text = ",\n".join(connections)
    half = PERIOD_NS / 2
    return f"""// Scan flush testbench
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CYCLES = {cycles};
    localparam int CHAINS = {CHAIN_COUNT};

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] stimulus [CYCLES];
    logic [CHAINS-1:0] expected [CYCLES];
    logic [CHAINS-1:0] checked [CYCLES];
    int first_mismatch [CHAINS];
    int mismatches [CHAINS];
    int bits [CHAINS];
    int received_file;
    int failed;

    {top} dut (
{connection_text}
    );

    always #{half} core_clk = ~core_clk;

    initial begin
        $readmemb("{work}/stimulus.mem", stimulus);
        $readmemb("{work}/expected.mem", expected);
        $readmemb("{work}/checked.mem", checked);
        received_file = $fopen("{work}/received.mem", "w");
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_mismatch[chain] = -1;
            mismatches[chain] = 0;
            bits[chain] = 0;
        end

        // reset with shift off, then release
        repeat ({RESET_CYCLES}) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat ({IDLE_CYCLES}) @(negedge core_clk);
        $display("scan flush: reset done, shifting %0d cycles at {PERIOD_NS} ns", CYCLES);

        // sample each scan_out before the next bit goes in
        scan_en = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            $fdisplay(received_file, "%b", scan_out);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (checked[cycle][chain]) begin
                    bits[chain]++;
                    if (scan_out[chain] !== expected[cycle][chain]) begin
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = cycle;
                            $display("scan flush: chain %0d first mismatch at cycle %0d, expected %b, got %b",
                                     chain, cycle, expected[cycle][chain], scan_out[chain]);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            scan_in = stimulus[cycle];
            @(negedge core_clk);
            if (cycle % 1000 == 999)
                $display("scan flush: %0d of %0d cycles", cycle + 1, CYCLES);
        end
        $fclose(received_file);

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan flush: chain %0d bits %0d mismatches %0d first %0d",
                     chain, bits[chain], mismatches[chain], first_mismatch[chain]);
            if (mismatches[chain] != 0 || bits[chain] == 0)
                failed++;
        end
        if (failed != 0)
            $display("SCAN FLUSH FAIL");
        else
            $display("SCAN FLUSH PASS");
        $finish;
    end

endmodule
"""


# Diagnosis of a failing chain

def apparent_shift(stream, received, chain):
    """Shift and inversion under which the pattern matches the received bits, if any."""
    observed = [int(row[CHAIN_COUNT - 1 - chain]) for row in received]
    for delay in range(1, len(observed) - len(stream) + 1):
        for inversion in (0, 1):
            if all(observed[bit + delay] == value ^ inversion for bit, value in enumerate(stream)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--platform", required=True, help="platform folder with the Liberty files")
    parser.add_argument("--sim", default="sim", help="folder of the SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()
    started = time.time()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("received.mem", "simulation.log"):
        (work / stale).unlink(missing_ok=True)

    # read the chains and the netlist
    log(f"netlist {arguments.netlist}")
    log(f"chains {arguments.chains}")
    chains, outputs = read_chains(arguments.chains)
    top, ports, masters, instances, connections_of, drivers = read_netlist(arguments.netlist)
    log(f"{len(instances)} instances of {len(masters)} cells in {top}")
    for port, width in (("scan_in", CHAIN_COUNT), ("scan_out", CHAIN_COUNT), ("scan_en", 1),
                        ("core_clk", 1), ("core_rst_n", 1)):
        if ports.get(port, (None, 0))[1] != width:
            raise ScanFlushError(f"{top} has no {width}-bit port {port}")
    for chain, members in chains.items():
        for position, (instance, _) in enumerate(members):
            master = instances.get(instance)
            if master is None or not master.startswith("SDF"):
                raise ScanFlushError(f"chain {chain} position {position}: {instance} is "
                                     f"{master or 'not in the netlist'}")

    # Trace every chain in the netlist as well. The clock tree stage cuts the chains
    # again, so a chain file paired with another stage's netlist shows up here by name.
    differences = compare_chains(chains, outputs, instances, connections_of, drivers)
    for chain, text in sorted(differences.items()):
        log(f"chain {chain} differs from the chain file: {text}")
    log(f"{CHAIN_COUNT - len(differences)} of {CHAIN_COUNT} chains traced in the netlist match the chain file")

    # models of the cells and macros
    macros = {}
    for model in sorted(Path(arguments.sim).glob("fakeram*.sv")):
        macros[model.stem] = model.resolve()
    count = write_cell_models(work / "cells.sv", masters, arguments.platform, macros)
    log(f"{count} cell models written from Liberty")
    missing = [macro for macro in masters if macro.startswith("fakeram") and macro not in macros]
    if missing:
        raise ScanFlushError(f"no model of {', '.join(missing)} in {arguments.sim}")

    # patterns, expected outputs and the testbench
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    inversions = [outputs[chain][1] for chain in range(CHAIN_COUNT)]
    flips = [inverting_stages(chains[chain], outputs[chain][1]) for chain in range(CHAIN_COUNT)]
    length_max = max(lengths)
    streams, fill = chain_streams(length_max)
    cycles = len(streams[0]) + length_max
    expected, checked = expected_outputs(streams, lengths, inversions, cycles)
    stimulus = [[streams[chain][cycle] if cycle < len(streams[chain]) else 0 for chain in range(CHAIN_COUNT)]
                for cycle in range(cycles)]
    write_words(work / "stimulus.mem", stimulus)
    write_words(work / "expected.mem", expected)
    write_words(work / "checked.mem", checked)
    (work / "scan_flush_tb.sv").write_text(testbench_text(top, ports, work, cycles))
    log(f"{len(streams[0])} pattern bits a chain ({fill} of 0011, then a walking one), {cycles} shift cycles")

    # build
    sources = [work / "scan_flush_tb.sv", work / "cells.sv", *[macros[name] for name in sorted(macros)
                                                                if name in masters], Path(arguments.netlist)]
    # Skip the dataflow optimizer and compile the model unoptimized: both save more
    # build time on a hundred thousand cells than the short run loses.
    command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads), "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--top-module", "scan_flush_tb", "--Mdir", str(work / "obj"), "-o", "scan_flush",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               *[str(source) for source in sources]]
    log(f"building with {arguments.threads} jobs")
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(build.stdout)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        raise ScanFlushError(f"build failed, see {work / 'build.log'}")
    log(f"built in {time.time() - started:.0f} s")

    # simulate
    run = subprocess.run([str(work / "obj" / "scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    (work / "simulation.log").write_text(run.stdout)
    results = {}
    for line in run.stdout.splitlines():
        if "first mismatch" in line or line.startswith("scan flush: reset") or "cycles" in line:
            print(line, flush=True)
        match = re.match(r"scan flush: chain (\d+) bits (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    verdict = [line for line in run.stdout.splitlines() if line.startswith("SCAN FLUSH ")]
    if run.returncode != 0 or len(results) != CHAIN_COUNT or not verdict:
        print(run.stdout[-4000:])
        raise ScanFlushError(f"simulation did not finish, see {work / 'simulation.log'}")

    # report each chain
    received = (work / "received.mem").read_text().split()
    print(f"{'chain':>5} {'length':>6} {'inversions':>10} {'inverted':>8} {'bits':>5} {'mismatches':>10} "
          f"{'first':>6}  result")
    failures = 0
    for chain in range(CHAIN_COUNT):
        bits, mismatches, first = results[chain]
        result = "pass"
        if mismatches or bits == 0:
            failures += 1
            shift = apparent_shift(streams[chain], received, chain)
            if shift is None:
                result = "FAIL, no shift of the pattern matches"
            else:
                result = f"FAIL, behaves as {shift[0]} flops, inverted {shift[1]}"
        if chain in differences:
            if result == "pass":
                failures += 1
                result = "FAIL"
            result += ", traced chain differs"
        first_text = "-" if first < 0 else f"{first - lengths[chain]}"
        print(f"{chain:>5} {lengths[chain]:>6} {flips[chain]:>10} {inversions[chain]:>8} {bits:>5} {mismatches:>10} "
              f"{first_text:>6}  {result}")
    log(f"inversions counts the inverting links, inverted is scan_out's, first is the pattern bit "
        f"of the first mismatch; run took {time.time() - started:.0f} s")
    if failures or verdict[-1] != "SCAN FLUSH PASS":
        log(f"FAIL, {failures} of {CHAIN_COUNT} chains")
        return 1
    log(f"PASS, {CHAIN_COUNT} chains of {min(lengths)} to {length_max} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanFlushError, OSError) as error:
        log(f"FAIL, {error}")
        sys.exit(2)
