#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist and checks what comes out."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = pathlib.Path(FLOW_HOME) / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")

# The Liberty reader leaves out clock-gate cells, so their function is written here.
ICG_MODEL = """
module {name} (input ENA, input SE, input CLK, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"scan_shift: no {group} {flavour} SS Liberty in {LIB_DIR}")
            files.append(found[-1])
    return files


def cell_models(out_dir, netlist_text):
    """Behavioural models of the kit cells that the netlist uses, from their Liberty functions."""
    models = out_dir / "cells.v"
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", netlist_text, re.MULTILINE))
    icgs = sorted(cell for cell in used if cell.startswith("ICG"))
    script = out_dir / "cells.ys"
    lines = []
    for path in liberty_files():
        lines.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}")
    lines.append(f"write_verilog -noattr {models}.raw")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan_shift: yosys could not read the Liberty files\n{result.stderr[-2000:]}")
    raw = pathlib.Path(f"{models}.raw").read_text()
    # drop the empty clock-gate modules and put the latch models in their place
    kept = []
    for block in re.split(r"(?=^module )", raw, flags=re.MULTILINE):
        match = re.match(r"module (\w+)", block)
        if match and match.group(1) in icgs:
            continue
        kept.append(block)
    text = "".join(kept) + "".join(ICG_MODEL.format(name=name) for name in icgs)
    # taps, fill and decaps have no signal pins
    for cell in sorted(used):
        if re.match(r"(TAPCELL|FILLER|DECAP)", cell) and f"module {cell}" not in text:
            text += f"\nmodule {cell} ();\nendmodule\n"
    models.write_text(text)
    missing = sorted(cell for cell in used if f"module {cell}" not in text)
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(missing[:5])}")
    return models


def top_ports(netlist_text, top):
    match = re.search(rf"^module {top}\b(.*?)^endmodule", netlist_text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"scan_shift: module {top} not found in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1),
                                              re.MULTILINE):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            bits = 1
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = abs(high - low) + 1
            ports[name] = (direction, bits)
    return ports


# NETLIST TRACE
# A chain is followed from each scan_in port bit through SI and QN, across buffers and inverters, and through
# the chains of every block whose module is in the netlists, up to a scan_out port bit.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}  # bus name -> bit indices, most significant first
        self.outputs = set()
        self.instances = []  # (cell, name, {pin: [net bits]})


def parse_netlist(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == ")":
            return []
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if token[0].isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            return ["CONST"] * width
        name = name_of(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        if name in module.widths:
            return [f"{name}[{index}]" for index in module.widths[name]]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                indices = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        bits = [name]
                        if indices is not None:
                            module.widths[name] = indices
                            bits = [f"{name}[{index}]" for index in indices]
                        if token == "output":
                            module.outputs.update(bits)
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                target = expression(module)
                position += 1
                source = expression(module)
                position += 1
                for target_bit, source_bit in zip(target, source):
                    module.instances.append(("assign", f"assign {target_bit}", {"A": [source_bit], "Y": [target_bit]}))
            else:
                cell = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        if depth == 0:
                            break
                    position += 1
                name = name_of(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = name_of(tokens[position + 1])
                        position += 3
                        pins[pin] = expression(module)
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((cell, name, pins))
        position += 1
    return modules


def pin_bits(modules, cell, pin, nets):
    """Names each bit of a connection after the pin of the block it reaches, most significant first."""
    if cell in modules and pin in modules[cell].widths:
        return [f"{pin}[{index}]" for index in modules[cell].widths[pin]][-len(nets):]
    return [pin] * len(nets)


class ChainTrace:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.traced = {}
        self.visited = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        for cell, name, pins in module.instances:
            if cell.startswith("SDFH") and "SI" in pins:
                loads.setdefault(pins["SI"][0], []).append(("flop", name, pins))
            elif re.match(r"(BUF|HB|INV|assign)", cell) and "A" in pins and "Y" in pins:
                kind = "inverter" if cell.startswith("INV") else "buffer"
                loads.setdefault(pins["A"][0], []).append((kind, name, pins))
            elif cell in self.modules:
                for pin, nets in pins.items():
                    for bit, net in zip(pin_bits(self.modules, cell, pin, nets), nets):
                        if bit.startswith("scan_in"):
                            loads.setdefault(net, []).append(("block", name, (cell, bit, pins)))
        self.loads[module.name] = loads
        self.visited[module.name] = set()

    def successors(self, module, net):
        """Scan inputs and ports that a net reaches through buffers and inverters, with the inversion on the way."""
        found, queue, seen = [], [(net, 0)], {net}
        while queue:
            net, inverted = queue.pop()
            if net in module.outputs and net.startswith("scan_out"):
                found.append(("port", net, None, inverted))
            for kind, name, pins in self.loads[module.name].get(net, ()):
                if kind in ("buffer", "inverter"):
                    output = pins["Y"][0]
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ (kind == "inverter")))
                else:
                    found.append((kind, name, pins, inverted))
        return found

    def chain(self, module_name, port):
        """Flops, inverters, end port and blocks of the chain from one scan_in bit of a module."""
        if (module_name, port) in self.traced:
            return self.traced[module_name, port]
        module = self.modules[module_name]
        self.index(module)
        flops, inverters, blocks = 0, 0, []
        net = port
        while True:
            found = self.successors(module, net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                sys.exit(f"scan_shift: in {module_name} the chain from {port} reaches {places} after {net}")
            kind, name, pins, inverted = found[0]
            inverters += inverted
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in self.visited[module_name]:
                    sys.exit(f"scan_shift: in {module_name} the chain from {port} reaches {name} twice")
                self.visited[module_name].add(name)
                flops += 1
                net = (pins.get("QN") or ["an open QN"])[0]
                continue
            cell, bit, block_pins = pins
            key = f"{name}/{bit}"
            if key in self.visited[module_name]:
                sys.exit(f"scan_shift: in {module_name} the chain from {port} reaches {key} twice")
            self.visited[module_name].add(key)
            inner_flops, inner_inverters, end, _ = self.chain(cell, bit)
            flops += inner_flops
            inverters += inner_inverters
            blocks.append(name)
            nets = block_pins[end.split("[")[0]]
            net = dict(zip(pin_bits(self.modules, cell, end.split("[")[0], nets), nets))[end]
        self.traced[module_name, port] = (flops, inverters, end, blocks)
        return self.traced[module_name, port]

    def check_coverage(self):
        """Every scan flop of a traced module sits on a chain, and every scan input of its blocks is used."""
        for module_name, visited in self.visited.items():
            module = self.modules[module_name]
            flops = {name for cell, name, pins in module.instances if cell.startswith("SDFH")}
            missed = flops - visited
            inputs = set()
            for cell, name, pins in module.instances:
                if cell in self.modules:
                    for pin, nets in pins.items():
                        inputs.update(f"{name}/{bit}" for bit in pin_bits(self.modules, cell, pin, nets)
                                      if bit.startswith("scan_in"))
            missed |= inputs - visited
            if missed:
                sys.exit(f"scan_shift: {len(missed)} scan flops or block inputs of {module_name} are on no chain, "
                         f"for example {sorted(missed)[0]}")


def trace_chains(netlist_text, top, chains):
    tracer = ChainTrace(parse_netlist(netlist_text))
    traced = []
    for index in range(chains):
        flops, inverters, end, blocks = tracer.chain(top, f"scan_in[{index}]")
        if end != f"scan_out[{index}]":
            sys.exit(f"scan_shift: the chain from scan_in[{index}] ends at {end}")
        traced.append((flops, inverters, blocks))
    tracer.check_coverage()
    return traced


def write_bench(path, top, ports, clock, chains, lengths, held, seed, cycles, inversions=None):
    rng = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, bits) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{bits - 1}:0] {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  integer cycle;")
    lines.append(f"  integer errors;")
    pattern_bits = cycles
    patterns = [[rng.randint(0, 1) for _ in range(pattern_bits)] for _ in chains]
    for index, pattern in enumerate(patterns):
        literal = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  reg [{pattern_bits - 1}:0] pattern_{index} = {pattern_bits}'b{literal};")
        lines.append(f"  reg [{pattern_bits - 1}:0] seen_{index};")
    lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("  initial begin")
    for name, (direction, bits) in ports.items():
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"    {name} = {bits}'d{value};")
    lines.append("    errors = 0;")
    lines.append(f"    for (cycle = 0; cycle < {pattern_bits}; cycle = cycle + 1) begin")
    for index, (scan_in, scan_out) in enumerate(chains):
        lines.append(f"      {scan_in} = pattern_{index}[cycle];")
    lines.append(f"      @(posedge {clock});")
    lines.append("      #1;")
    for index, (scan_in, scan_out) in enumerate(chains):
        lines.append(f"      seen_{index}[cycle] = {scan_out};")
    lines.append("    end")
    # Each SDFH stage drives the next from QN, so a chain of n flops passes the bit inverted when n is odd. The
    # value at scan_out after edge c is the bit shifted in at edge c - n + 1.
    if inversions is None:
        inversions = lengths
    for index, length in enumerate(lengths):
        invert = inversions[index] % 2
        lines.append(f"    for (cycle = {length - 1}; cycle < {pattern_bits}; cycle = cycle + 1) begin")
        lines.append(f"      if (seen_{index}[cycle] !== (pattern_{index}[cycle - {length - 1}] ^ 1'b{invert})) begin")
        lines.append(f"        if (errors < 10) $display(\"SCAN MISMATCH chain {index} cycle %0d\", cycle);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
        lines.append("    end")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $display(\"SCAN SHIFT FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", help="comma-separated flop count of each chain, traced in the netlists if not given")
    parser.add_argument("--chains-from", help="chains.txt of an earlier traced run, for a netlist that is broken on purpose")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--block", action="append", default=[],
                        help="module verilated once as a hierarchical block and shared by its instances")
    parser.add_argument("--unoptimized", action="store_true", help="compile the model's C++ without optimization")
    arguments = parser.parse_args()

    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist_text = "".join(pathlib.Path(path).read_text() for path in arguments.netlist)
    ports = top_ports(netlist_text, arguments.top)
    inversions = None
    if arguments.lengths:
        lengths = [int(value) for value in arguments.lengths.split(",")]
    elif arguments.chains_from:
        rows = [line.split() for line in pathlib.Path(arguments.chains_from).read_text().splitlines()]
        rows = [row for row in rows if row and row[0] == "CHAIN"]
        lengths = [int(row[3]) for row in rows]
        inversions = [int(row[3]) + int(row[4]) for row in rows]
    else:
        traced = trace_chains(netlist_text, arguments.top, arguments.chains)
        lengths = [flops for flops, inverters, blocks in traced]
        inversions = [flops + inverters for flops, inverters, blocks in traced]
        report = [f"CHAIN scan_in[{index}] scan_out[{index}] {flops} {inverters} {' '.join(blocks) or '-'}"
                  for index, (flops, inverters, blocks) in enumerate(traced)]
        (out_dir / "chains.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
    if len(lengths) != arguments.chains:
        sys.exit("scan_shift: one length per chain is needed")
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(arguments.chains)]
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value, 0)
    models = cell_models(out_dir, netlist_text)
    cycles = max(lengths) + 64
    bench = out_dir / "scan_shift_tb.v"
    write_bench(bench, arguments.top, ports, arguments.clock, chains, lengths, held, arguments.seed, cycles, inversions)

    # Verilator is left to generate the model and make builds it afterwards. With --build, a hierarchical run ends in
    # "make -j hier_build", which verilates the block once for each of its two rule targets into the same folder and
    # builds its library from two make processes, so the library can be archived without the block's model class.
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb", "-Mdir", str(out_dir / "obj")]

    # Verilator writes the code of a module again for each instance. A hierarchical block is compiled once for all
    # of them, and its wrapper hands its outputs on by nonblocking assignment, which keeps block-to-block links free
    # of races.
    if arguments.block:
        blocks = out_dir / "blocks.vlt"
        blocks.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in arguments.block))
        command += ["--hierarchical", str(blocks)]

    # Unoptimized C++ builds in about a third of the time and still runs a shift of some thousand cycles in a minute.
    if arguments.unoptimized:
        command += ["-CFLAGS", "-O0"]
    command += [str(models), *arguments.model, *arguments.netlist, str(bench)]
    verilate = subprocess.run(command, capture_output=True, text=True)
    log = verilate.stdout + verilate.stderr
    if verilate.returncode == 0:
        build = subprocess.run(["make", "-C", str(out_dir / "obj"), "-f", "Vscan_shift_tb.mk", "-j", str(arguments.jobs)],
                               capture_output=True, text=True)
        log += build.stdout + build.stderr
    (out_dir / "build.log").write_text(log)
    if verilate.returncode != 0 or build.returncode != 0:
        sys.exit(f"scan_shift: the bench did not build, see {out_dir / 'build.log'}")
    run = subprocess.run([str(out_dir / "obj/Vscan_shift_tb")], capture_output=True, text=True, timeout=1800)
    (out_dir / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout.strip())
    if "SCAN SHIFT PASS" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
