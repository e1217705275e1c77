#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit


def normalize(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def expand(module, text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expand(module, part))
        return bits
    if re.match(r"^\d+'[bB]", text):
        value = text.split("'")[1][1:].replace("_", "")
        return [f"const{digit}" for digit in value]
    part = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", text)
    if part:
        name, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    name = normalize(text)
    if name in module.ranges:
        return module.bits(name)
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def statements(text):
    """Split a structural netlist into statements, keeping escaped names whole."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
    rest = "".join(current).strip()
    if rest:
        yield rest


def parse_netlist(path, modules):
    module = None
    for statement in statements(pathlib.Path(path).read_text()):
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("`"):
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = re.match(r"module\s+(\S+?)\s*[(;]", statement + ";").group(1)
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            declaration = re.match(r"^(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            kind, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = normalize(name)
                if msb is not None:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    module.ports.append(name)
                    module.direction[name] = kind
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(expand(module, left), expand(module, right)):
                module.alias[target] = source
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"scan: cannot read statement in {path}: {statement[:120]}")
        cell, name, body = instance.groups()
        connections = {}
        for part in split_top(body):
            pin = re.match(r"^\s*\.\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$", part, re.S)
            if not pin:
                continue
            connections[normalize(pin.group(1))] = expand(module, pin.group(2))
        module.instances.append((cell, normalize(name), connections))


class Tracer:
    def __init__(self, modules, buffer_depth=32):
        self.modules = modules
        self.buffer_depth = buffer_depth
        self.loads = {}
        self.chain_cache = {}

    def load_map(self, module):
        if module.name not in self.loads:
            loads = {}
            for index, (cell, name, connections) in enumerate(module.instances):
                for pin, bits in connections.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(module.resolve(bit), []).append((index, pin, position, len(bits)))
            outputs = {}
            for port in module.ports:
                if module.direction[port] == "output":
                    for bit in module.bits(port):
                        outputs.setdefault(module.resolve(bit), []).append(bit)
            self.loads[module.name] = (loads, outputs)
        return self.loads[module.name]

    def next_hops(self, module, net):
        """Scan inputs and scan outputs reached from a net, through buffers and inverters."""
        loads, outputs = self.load_map(module)
        hops = []
        frontier = [(net, 0, [])]
        visited = {net}
        for _ in range(self.buffer_depth + 1):
            following = []
            for bit, inversions, through in frontier:
                for port_bit in outputs.get(bit, []):
                    if port_bit.startswith("scan_out["):
                        hops.append(("out", port_bit, inversions, through))
                for index, pin, position, width in loads.get(bit, []):
                    cell, name, connections = module.instances[index]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        hops.append(("flop", index, inversions, through))
                    elif cell in self.modules and pin == "scan_in":
                        hops.append(("block", (index, width - 1 - position), inversions, through))
                    elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                        output = connections.get("Y", [None])[0]
                        if output is None:
                            continue
                        output = module.resolve(output)
                        if output not in visited:
                            visited.add(output)
                            inverted = inversions + (1 if INVERTER.match(cell) else 0)
                            following.append((output, inverted, through + [name]))
            frontier = following
            if not frontier:
                break
        return hops

    def trace(self, module_name, chain):
        """Flops of one chain from scan_in[chain], the inversions on it and the scan_out bit it ends on."""
        key = (module_name, chain)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        net = module.resolve(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"loop at net {net}")
            visited.add(net)
            hops = self.next_hops(module, net)
            if len(hops) == 0:
                raise ChainError(f"broken after {len(flops)} flops at net {net}")
            if len(hops) > 1:
                raise ChainError(f"forks after {len(flops)} flops at net {net}: {describe(module, hops)}")
            kind, target, inverted, _ = hops[0]
            inversions += inverted
            if kind == "out":
                end = int(re.match(r"scan_out\[(\d+)\]", target).group(1))
                break
            cell, name, connections = module.instances[target if kind == "flop" else target[0]]
            if kind == "flop":
                flops.append(name)
                inversions += 1
                output = connections.get("QN")
                if not output:
                    raise ChainError(f"{name} has no QN net")
                net = module.resolve(output[0])
                continue
            sub_flops, sub_inversions, sub_end = self.trace(cell, target[1])
            flops.extend(f"{name}/{flop}" for flop in sub_flops)
            inversions += sub_inversions
            bits = connections.get("scan_out")
            if not bits:
                raise ChainError(f"{name} has no scan_out connection")
            net = module.resolve(bits[len(bits) - 1 - sub_end])
        result = (flops, inversions, end)
        self.chain_cache[key] = result
        return result


class ChainError(Exception):
    pass


def count_flops(modules, name):
    """Flops of a module and of the levels instantiated in it; full scan puts every one on a chain."""
    count = 0
    for cell, _, _ in modules[name].instances:
        if FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += count_flops(modules, cell)
    return count


def describe(module, hops):
    words = []
    for kind, target, _, _ in hops:
        if kind == "out":
            words.append(target)
        elif kind == "flop":
            words.append(module.instances[target][1])
        else:
            words.append(f"{module.instances[target[0]][1]}/scan_in[{target[1]}]")
    return ", ".join(words[:4])


def prepare_cells(kit_dir, out_dir, delay):
    """The kit's models in each flavour, physical cells too, in one file, with a small clock-to-output delay on every register.

    Zero-delay registers behind clock buffers and gates race the chain: a later delta clock would
    sample the new value of the flop ahead of it and drop a bit. The kit repeats its primitives in
    every file, so they are kept once.
    """
    out_dir.mkdir(parents=True, exist_ok=True)
    primitives = {}
    modules = []
    block = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
    sources = sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [pathlib.Path(kit_dir) / "empty.v"]
    for source in sources:
        text = source.read_text()
        for match in block.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = block.sub("", text)
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{delay} (\2, \3);", text, flags=re.M)
        modules.append(text)
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        for text in modules:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    target = out_dir / "cells.v"
    target.write_text("\n".join(parts) + "\n")
    return [target]


def write_bench(path, module, clocks, chain_count, cycles, period, pattern_file):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        msb, lsb = module.ranges.get(port, (0, 0))
        width = abs(msb - lsb) + 1
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        if module.direction[port] == "output":
            lines.append(f"  wire {vector}{port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
            lines.append(f"  always #{period / 2} {port} = ~{port};")
        elif port == "scan_en":
            lines.append(f"  reg {port} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{port} = {width}'d0;")
        connections.append(f"    .{port}({port})")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("      $display(\"out %0d %b\", cycle, scan_out);")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="level netlists, the top's first")
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--limit", type=int, default=250)
    parser.add_argument("--plan", type=int, default=225)
    parser.add_argument("--extra", type=int, default=160, help="pattern bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile", default="iverilog -g2012")
    parser.add_argument("--run", default="vvp -n")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line):
        print(line)
        report.append(line)

    def finish(passed):
        say(f"{'PASS' if passed else 'FAIL'} scan {args.top}")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        sys.exit(0 if passed else 1)

    modules = {}
    for netlist in args.netlist:
        if not pathlib.Path(netlist).is_file():
            say(f"scan {args.top}: no netlist {netlist}")
            finish(False)
        parse_netlist(netlist, modules)
    if args.top not in modules:
        say(f"scan {args.top}: module {args.top} not in {args.netlist[0]}")
        finish(False)
    top = modules[args.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        say(f"scan {args.top}: no scan_in or scan_out vector")
        finish(False)
    chain_count = abs(top.ranges["scan_in"][0] - top.ranges["scan_in"][1]) + 1
    say(f"scan {args.top}: {chain_count} chains in {', '.join(args.netlist)}")

    # structure: flops and inversions from each scan_in to its scan_out
    tracer = Tracer(modules)
    chains = {}
    passed = True
    for chain in range(chain_count):
        try:
            flops, inversions, end = tracer.trace(args.top, chain)
        except ChainError as error:
            say(f"FAIL chain {chain}: {error}")
            passed = False
            continue
        if end != chain:
            say(f"FAIL chain {chain}: ends at scan_out[{end}]")
            passed = False
            continue
        chains[chain] = (len(flops), inversions % 2)
    all_flops = count_flops(modules, args.top)
    if not chains:
        say("no chain traced")
        finish(False)

    # stimulus: one known random word a cycle, long enough to fill the longest chain and compare after it
    longest = max(length for length, _ in chains.values())
    cycles = longest + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(word[chain]) for chain in reversed(range(chain_count))) + "\n"
                                    for word in pattern))

    clocks = [name for name in args.clocks.split() if name in top.direction]
    if not clocks:
        say(f"scan {args.top}: none of the clocks {args.clocks} is a port")
        finish(False)
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, top, clocks, chain_count, cycles, 10.0, pattern_file.resolve())
    cells = prepare_cells(args.cells, out / "cells", "0.01")

    start = time.time()
    simulation = out / "sim.vvp"
    command = args.compile.split() + ["-o", str(simulation), "-s", "scan_shift_tb", str(bench)] + \
        [str(cell) for cell in cells] + args.models + args.netlist
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        say(f"scan {args.top}: compile failed, see {out / 'compile.log'}")
        say(compiled.stderr.strip()[-2000:])
        finish(False)
    ran = subprocess.run(args.run.split() + [str(simulation)], capture_output=True, text=True)
    (out / "run.log").write_text(ran.stdout + ran.stderr)
    outputs = {}
    for line in ran.stdout.splitlines():
        if line.startswith("out "):
            _, cycle, word = line.split()
            outputs[int(cycle)] = word
    if ran.returncode != 0 or "shift done" not in ran.stdout or len(outputs) != cycles:
        say(f"scan {args.top}: simulation did not finish ({len(outputs)} of {cycles} cycles), see {out / 'run.log'}")
        finish(False)
    say(f"shifted {cycles} cycles in {time.time() - start:.0f} s, {all_flops} flops in {args.top} and below")

    # out at cycle t is in at cycle t - length, inverted once per QN and inverter on the way
    say("chain  length  inverts  compared  mismatches  result")
    traced = 0
    for chain in range(chain_count):
        if chain not in chains:
            continue
        length, parity = chains[chain]
        traced += length
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            seen = outputs[cycle][chain_count - 1 - chain]
            expected = str(pattern[cycle - length][chain] ^ parity)
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = (cycle, seen, expected)
        result = "ok"
        if length == 0:
            result = "FAIL no flop"
        elif mismatches:
            result = f"FAIL first at cycle {first[0]}: {first[1]} for {first[2]}"
        elif length > args.limit:
            result = f"FAIL over {args.limit}"
        elif length > args.plan:
            result = f"ok, over the plan of {args.plan}"
        if result.startswith("FAIL"):
            passed = False
        say(f"{chain:5d}  {length:6d}  {'yes' if parity else 'no':>7s}  {cycles - length:8d}  {mismatches:10d}  {result}")
    lengths = [length for length, _ in chains.values()]
    say(f"chains {len(chains)} of {chain_count} traced, {traced} flops on them of {all_flops}, "
        f"length {min(lengths)} to {max(lengths)} (limit {args.limit}, plan {args.plan})")
    if traced != all_flops:
        say(f"FAIL {all_flops - traced} flops are on no chain")
        passed = False
    finish(passed)


if __name__ == "__main__":
    main()
