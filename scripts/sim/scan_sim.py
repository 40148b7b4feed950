#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist"""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]

# Partition chains at the top, first engine chain of each instance
PARTITION_CHAINS = {"u_slice0": 0, "u_slice1": 4, "u_slice2": 8, "u_slice3": 12, "u_merge": 16}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTION = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.M)


def progress(message):
    print(f"Scan sim: {message}", flush=True)


def fail(message):
    print(f"Scan sim: {message}", flush=True)
    print("SCAN FAIL", flush=True)
    sys.exit(1)


def module_pins(text):
    """Pin directions and widths of every module in a model file"""
    pins = {}
    for block in re.split(r"^\s*endmodule", text, flags=re.M):
        header = re.search(r"^\s*module\s+(\w+)", block, re.M)
        if not header:
            continue
        ports = {}
        for direction, high, low, name in DIRECTION.findall(block):
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports[name] = (direction, width)
        pins[header.group(1)] = ports
    return pins


def lef_pins(path):
    """Pin directions and widths of the macros in a LEF"""
    pins = {}
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            match = re.match(r"(\w+)(?:\[(\d+)\])?$", pin)
            name, index = match.group(1), int(match.group(2) or 0)
            direction = "input" if words[1] == "INPUT" else "output"
            width = max(pins[macro].get(name, (direction, 0))[1], index + 1)
            pins[macro][name] = (direction, width)
            pin = None
    return pins


class Netlist:
    """Flat gate-level netlist as written by OpenROAD"""

    def __init__(self, path, pins):
        self.pins = pins
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        tokens = TOKEN.findall(path.read_text())
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def references(self, tokens):
        """Expand an expression into bit names, most significant first"""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                bits.extend(f"1'b{digit}" for digit in value[1:].zfill(int(width)))
                index += 1
                continue
            name = self.name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in self.widths and self.widths[name] > 1:
                bits.extend(f"{name}[{bit}]" for bit in range(self.widths[name] - 1, -1, -1))
            else:
                bits.append(name)
            index += 1
        return bits

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.top = tokens[1]
            return
        if head in ("input", "output", "wire"):
            width = 1
            names = tokens[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for token in names:
                if token != ",":
                    self.widths[self.name(token)] = width
                    if head != "wire":
                        self.ports[self.name(token)] = (head, width)
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.references(tokens[1:equal])
            right = self.references(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
            return

        # Instance: CELL NAME ( .PIN(expr), ... )
        cell, instance = tokens[0], self.name(tokens[1])
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = self.references(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[instance] = (cell, connections)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def connect(self):
        """Find the driver of every net"""
        self.drivers = {}
        for name, (direction, width) in self.ports.items():
            if direction == "input":
                for bit in range(width):
                    key = f"{name}[{bit}]" if width > 1 else name
                    self.drivers[self.resolve(key)] = ("port", key, None)
        missing = set()
        for instance, (cell, connections) in self.instances.items():
            if cell not in self.pins:
                missing.add(cell)
                continue
            for pin, bits in connections.items():
                direction, width = self.pins[cell].get(pin, ("input", 1))
                if direction != "output":
                    continue
                for offset, bit in enumerate(bits):
                    index = len(bits) - 1 - offset
                    pin_bit = f"{pin}[{index}]" if width > 1 else pin
                    self.drivers[self.resolve(bit)] = (instance, pin_bit, cell)
        return missing

    def pin_net(self, instance, pin_bit):
        cell, connections = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if match and match.group(1) in connections:
            bits = connections[match.group(1)]
            return self.resolve(bits[len(bits) - 1 - int(match.group(2))])
        return self.resolve(connections[pin_bit][0])


def trace(netlist, chain, stubs):
    """Follow scan_out[chain] back to scan_in[chain]"""
    width = netlist.ports["scan_out"][1]
    net = netlist.resolve(f"scan_out[{chain}]" if width > 1 else "scan_out")
    result = {"flops": [], "stages": [], "inversions": 0, "buffers": 0}
    seen = set()
    while True:
        if net in seen:
            return result, f"loops at net {net}"
        seen.add(net)
        if net not in netlist.drivers:
            return result, f"net {net} has no driver"
        instance, pin, cell = netlist.drivers[net]
        if instance == "port":
            expected = f"scan_in[{chain}]" if netlist.ports["scan_in"][1] > 1 else "scan_in"
            if pin != expected:
                return result, f"starts at port {pin}"
            break
        if re.match(r"SDFH", cell) and pin == "QN":
            result["flops"].append(instance)
            result["stages"].append(instance)
            result["inversions"] += 1
            net = netlist.pin_net(instance, "SI")
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            result["buffers"] += 1
            net = netlist.pin_net(instance, "A")
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            result["buffers"] += 1
            result["inversions"] += 1
            net = netlist.pin_net(instance, "A")
        elif cell in stubs and pin.startswith("scan_out["):
            result["stages"].append(f"{instance}/{pin}")
            net = netlist.pin_net(instance, pin.replace("scan_out", "scan_in"))
        else:
            return result, f"passes through pin {pin} of {instance} ({cell})"
    result["flops"].reverse()
    result["stages"].reverse()
    return result, None


def stub_source(pins, names):
    """Partition stubs that hold each chain in one flop and drive 0 elsewhere"""
    lines = []
    for macro in names:
        ports = pins[macro]
        declarations = []
        for name, (direction, width) in sorted(ports.items()):
            vector = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  {direction} logic {vector}{name}")
        lines.append(f"module {macro} (\n" + ",\n".join(declarations) + "\n);")
        for name, (direction, width) in sorted(ports.items()):
            if direction == "output" and name != "scan_out":
                lines.append(f"  assign {name} = '0;")
        lines.append("  always_ff @(posedge core_clk) scan_out <= scan_in;")
        lines.append("endmodule\n")
    return "\n".join(lines)


def testbench(netlist, cycles):
    inputs = []
    outputs = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            inputs.append(f"  logic {vector}{name};")
        else:
            outputs.append(f"  wire {vector}{name};")
    clocks = [name for name in netlist.ports if name.endswith("clk")]
    resets = [name for name in netlist.ports if name.endswith("rst_n")]
    others = [name for name, (direction, _) in netlist.ports.items()
              if direction == "input" and name not in clocks + resets + ["scan_en", "scan_in"]]
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    clocks_low = " ".join(f"{name} = 1'b0;" for name in clocks)
    clocks_high = " ".join(f"{name} = 1'b1;" for name in clocks)
    return f"""`timescale 1ns/1ps
// Scan shift testbench

module scan_tb;

{chr(10).join(inputs)}
{chr(10).join(outputs)}

  {netlist.top} dut (
{connections}
  );

  logic [{netlist.ports['scan_in'][1] - 1}:0] pattern [0:{cycles - 1}];
  integer log_file;
  integer cycle;

  // Shift at 100 MHz with the resets released and functional inputs at 0
  initial begin
    $readmemb("pattern.mem", pattern);
    log_file = $fopen("scan_out.log", "w");
    {clocks_low}
    {"".join(f"{name} = 1'b1; " for name in resets)}
    {"".join(f"{name} = '0; " for name in others)}
    scan_en = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5;
      {clocks_high}
      #5;
      {clocks_low}
      $fdisplay(log_file, "%b", scan_out);
      if (cycle % 500 == 0) begin
        $display("Scan sim: cycle %0d of {cycles}", cycle);
      end
    end
    $fclose(log_file);
    $finish;
  end

endmodule
"""


def judge(chain, length, parity, pattern, lines, width):
    """Compare the shifted stream with the pattern, return a fault or None"""
    column = width - 1 - chain
    outputs = [line[column] for line in lines]
    inputs = [row[column] for row in pattern]

    # Output line j holds scan_out after j+1 edges, so it carries input j+1-length
    def expected(line, lag, invert):
        bit = inputs[line + 1 - lag]
        return str(int(bit) ^ invert)

    window = range(max(length - 1, 0), len(outputs))
    unknown = sum(1 for line in window if outputs[line] not in "01")
    wrong = sum(1 for line in window if outputs[line] in "01" and outputs[line] != expected(line, length, parity))
    if unknown == 0 and wrong == 0:
        return None, len(window)

    # Measure the length that the stream shows, for the message
    measured = None
    for lag in range(1, len(outputs) + 1):
        for invert in (0, 1):
            compared = [line for line in range(max(lag - 1, 0), len(outputs)) if outputs[line] in "01"]
            if len(compared) >= 32 and all(outputs[line] == expected(line, lag, invert) for line in compared):
                measured = (lag, invert)
                break
        if measured:
            break
    if measured is None and wrong == 0:
        shape = "unknown at the output"
    elif measured is None:
        shape = "broken, no shift length matches"
    elif measured[0] > length:
        shape = f"too long, {measured[0]} stages"
    elif measured[0] < length:
        shape = f"too short, {measured[0]} stages"
    else:
        shape = "inverted" if measured[1] != parity else "unknown bits at the output"
    return f"{shape} ({unknown} unknown and {wrong} wrong bits of {len(window)})", len(window)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Read the chains that the flow stitches
    config = arguments.config.read_text()
    match = re.search(r"^export SCAN_CHAINS\s*=\s*(.+)$", config, re.M)
    if not match:
        fail(f"no SCAN_CHAINS in {arguments.config}")
    stitched = {}
    for entry in match.group(1).split():
        clock, numbers = entry.split("=")
        for number in numbers.split(","):
            stitched[int(number)] = clock

    # Read the models and the netlist
    started = time.time()
    models = [arguments.cells, REPO / "sim/ICGx1_ASAP7_75t_R.sv", REPO / "sim/ICG_sizes_ASAP7_75t_R.sv"] + sorted((REPO / "sim").glob("fakeram*.sv"))
    pins = {}
    for path in models:
        pins.update(module_pins(path.read_text()))
    stubs = {}
    for lef in arguments.lef:
        if not lef.exists():
            fail(f"missing partition view {lef}")
        stubs.update(lef_pins(lef))
    pins.update(stubs)
    netlist = Netlist(arguments.netlist, pins)
    missing = netlist.connect()
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports or "scan_en" not in netlist.ports:
        fail("the netlist has no scan_in, scan_out or scan_en port")
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDFH")}
    other_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if re.match(r"(DFF|ASYNC|SDFL|DHL|DLL)", cell))
    progress(f"{arguments.netlist.name}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
             f"{len(other_flops)} other flops and latches, read in {time.time() - started:.1f} s")

    # Trace every chain from its output back to its input
    width = netlist.ports["scan_out"][1]
    chains = {}
    faults = []
    on_chain = set()
    report = []
    for chain in range(width):
        result, fault = trace(netlist, chain, stubs)
        if fault:
            faults.append(f"chain {chain}: {fault} after {len(result['stages'])} stages")
            continue
        length = len(result["stages"])
        parity = result["inversions"] % 2
        chains[chain] = (length, parity)
        on_chain.update(result["flops"])
        first = result["stages"][0] if length else "-"
        last = result["stages"][-1] if length else "-"
        line = (f"chain {chain}: {length} stages, {len(result['flops'])} SDFH, {result['buffers']} buffers and inverters, "
                f"parity {'inverting' if parity else 'non-inverting'}, {first} to {last}")
        progress(line)
        report.append(line)
        for stage in result["stages"]:
            if "/scan_out[" in stage:
                instance, pin = stage.split("/scan_out[")
                expected = PARTITION_CHAINS.get(instance, -1) + int(pin.rstrip("]"))
                if expected != chain:
                    faults.append(f"chain {chain} runs through {stage}, which the interface gives to chain {expected}")
    for chain in stitched:
        if chain >= width:
            faults.append(f"chain {chain} of SCAN_CHAINS has no scan_out bit")
    off_chain = sorted(scan_flops - on_chain)
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    (out / "chains.txt").write_text("\n".join(report + faults) + "\n")
    if faults:
        for fault in faults:
            progress(fault)
        fail(f"{len(faults)} structural faults in the netlist, no simulation run")

    # Write the pattern and the testbench
    cycles = max(length for length, _ in chains.values()) + arguments.margin
    generator = random.Random(arguments.seed)
    pattern = ["".join(str(generator.randint(0, 1)) for _ in range(width)) for _ in range(cycles)]
    (out / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (out / "scan_tb.sv").write_text(testbench(netlist, cycles))
    if stubs:
        (out / "partition_stubs.sv").write_text(stub_source(stubs, sorted({cell for cell, _ in netlist.instances.values() if cell in stubs})))

    # Build and run in Icarus
    sources = [out / "scan_tb.sv", arguments.netlist] + models
    if stubs:
        sources.append(out / "partition_stubs.sv")
    started = time.time()
    progress(f"building {cycles} shift cycles in Icarus")
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(out / "scan_tb.vvp")] + [str(path) for path in sources],
                           capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        fail(f"Icarus build failed, see {out / 'build.log'}")
    progress(f"built in {time.time() - started:.1f} s")
    started = time.time()
    (out / "scan_out.log").unlink(missing_ok=True)
    with open(out / "run.log", "w") as log:
        run = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    if run.returncode != 0 or not (out / "scan_out.log").exists():
        print(run.stdout[-3000:])
        fail(f"simulation failed, see {out / 'run.log'}")
    progress(f"simulated in {time.time() - started:.1f} s")

    # Judge each chain
    lines = (out / "scan_out.log").read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        fail(f"scan_out.log has {len(lines)} lines, {cycles} expected")
    failed = 0
    for chain, (length, parity) in sorted(chains.items()):
        fault, compared = judge(chain, length, parity, pattern, lines, width)
        if fault:
            failed += 1
            progress(f"chain {chain}: FAIL, {fault}")
        else:
            progress(f"chain {chain}: pass, {compared} bits out after {length} shifts")
    if failed:
        fail(f"{failed} of {len(chains)} chains fail")
    progress(f"all {len(chains)} chains shift")
    print("SCAN PASS", flush=True)


if __name__ == "__main__":
    main()
