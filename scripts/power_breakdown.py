#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STDCELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

# Clock cells are told by cell and by name. Clock gates (ICG) and the clock inverters (CKINV) are
# clock cells whatever their name. The tree builder's buffers (clkbuf, clkload, cts) and the flow's
# own macro, port and trunk clock cells use ordinary buffers, so only their names give them away.
CLOCK_CELL = re.compile(r"^(ICG|CKINV)")
CLOCK_NAME = re.compile(r"^(macro_clock_|port_clock_leaf_|clkbuf|clkload|cts|clk_trunk|clk_tap|clk_delay)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# cells the flow inserted, known by name and placed at the top of the block
FLOW_ROWS = [
    (CLOCK_NAME, "flow: clock tree"),
    (re.compile(r"^hold\d"), "flow: hold buffers"),
    (re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d"), "flow: repair buffers"),
    (re.compile(r"^(input|output|port_buffer)\d"), "flow: port buffers"),
    (re.compile(r"^eco_scan_en"), "flow: scan enable buffers"),
    (re.compile(r"^(ANTENNA|PHY_|TAP_|FILLER|DECAP)"), "flow: physical cells"),
]

UNITS = {
    "acl_counter": [
        (r"^g_bank\[\d+\]\.u_bank\.u_queue\.", "bank queues"),
        (r"^g_bank\[\d+\]\.u_bank\.u_(counter|burst)_ram\.", "counter and burst srams"),
        (r"^g_bank\[\d+\]\.u_bank\.u_rmw\.", "read-modify-write"),
        (r"^g_bank\[\d+\]\.u_bank\.(issue|compute|forward|write|result_reserve)", "read-modify-write"),
        (r"^g_bank\[\d+\]\.u_bank\.updated", "burst state and window"),
        (r"^(u_window\.|walking|walk_entry|hold\$|bank_hold|bank_close|upd_stall)", "burst state and window"),
        (r"^(update_valid|update_index|update_len)", "crossbar and input registers"),
        (r"^res_out_", "result feedthrough"),
        (r"^(g_flip\[\d+\]\.|flip_valid|flip_kind|flip_index|flip_epoch)", "flip queues"),
        (r"^u_cfg_node\.", "config node"),
    ],
    "acl_match": [
        (r"^u_key\.header", "header register"),
        (r"^u_key\.", "key extract"),
        (r"^u_fields\.", "field srams"),
        (r"^u_and\.", "partial and and and tree"),
        (r"^u_encoder\.", "priority encoder"),
        (r"^u_action\.u_sram\.", "action sram"),
        (r"^u_action\.", "action and update registers"),
        (r"^u_flags\.", "burst flags"),
        (r"^u_cfg\.", "config node"),
    ],
    "manas_acl": [
        (r"^u_reset\.", "reset synchronizers"),
        (r"^u_ingress\.", "ingress"),
        (r"^u_length_line\.", "length line"),
        (r"^tick_q", "tick register"),
        (r"^u_merge\.", "merge"),
        (r"^u_ring_node\.", "ring node"),
        (r"^u_ring_crossing\.", "ring crossing"),
        (r"^u_config_hub\.", "config hub"),
    ],
}
ANONYMOUS = re.compile(r"^_\d+_$")
OTHER = "other"
PARTITION_FEED = "logic into the partitions"


def fail(text):
    print(f"FAIL power breakdown: {text}")
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number: {line.strip()}")
            if abs(total - (internal + switching + leakage)) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path} line {number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], total * 1e3))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)


def read_connections(path):
    """Nets driven and read by each instance of a flat netlist."""
    if not path.is_file():
        fail(f"no netlist {path}")
    drives = {}
    reads = {}
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    pin = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
    for statement in statements(path):
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "module", "endmodule", "input", "output", "inout", "wire", "assign") \
                or statement.startswith("endmodule"):
            continue
        match = instance.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        outputs, inputs = set(), set()
        for port, net in pin.findall(body):
            for bit in re.split(r"[{},]", net):
                bit = bit.strip().lstrip("\\").strip()
                if not bit or re.match(r"^\d+'[bhd]", bit):
                    continue
                (outputs if STDCELL.search(cell) and port in OUTPUT_PINS else inputs).add(bit)
        drives[name] = outputs
        reads[name] = inputs
    return drives, reads


def group_of(cell, name, macros, partitions):
    if cell in partitions:
        return "partitions"
    if cell in macros or not STDCELL.search(cell):
        return "sram"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.match(name):
        return "clock"
    if REGISTER_CELL.match(cell):
        return "register"
    return "combinational"


def named_unit(level, name, cell, partitions):
    if cell in partitions:
        return f"partition {name} ({cell})"
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    for pattern, row in FLOW_ROWS:
        if pattern.match(name):
            return row
    return None


def attribute(names, units, drives, reads):
    """Synthesis cells without a name take the unit that most of the cells they feed belong to,
    through buffers that the flow inserted; those still open take the unit of their drivers."""
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for name in names:
        for net in reads.get(name, ()):
            loads[net].add(name)
        for net in drives.get(name, ()):
            drivers[net].add(name)
    logic = {name: (PARTITION_FEED if unit.startswith("partition ") else unit)
             for name, unit in units.items() if unit and not unit.startswith("flow:")}
    open_cells = [name for name in names if name not in logic and not CLOCK_NAME.match(name)]
    for neighbours in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in open_cells:
                if name in logic:
                    continue
                votes = collections.Counter()
                if neighbours == "loads":
                    nets = drives.get(name, ())
                    for net in nets:
                        votes.update(logic[other] for other in loads[net] if other in logic)
                else:
                    nets = reads.get(name, ())
                    for net in nets:
                        votes.update(logic[other] for other in drivers[net] if other in logic)
                if votes:
                    logic[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return logic


def print_table(title, rows, total, reference):
    print(f"\n{title}")
    print(f"  {'':44s} {'mW':>10s} {'share':>8s}")
    for label, value in rows:
        print(f"  {label:44s} {value:10.3f} {100 * value / total if total else 0:7.2f}%")
    print(f"  {'sum':44s} {total:10.3f}")
    print(f"  {'report power_mw':44s} {reference:10.3f}")


def main():
    parser = argparse.ArgumentParser(description="workload power of one level by group and by unit")
    parser.add_argument("--build", required=True, help="build folder holding signoff/LEVEL")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--limits", help="the level's sign-off limits, signoff/LEVEL.limits.toml by default")
    parser.add_argument("--instances", help="instance table, the sign-off's by default")
    parser.add_argument("--netlist", help="routed netlist, the sign-off's by default")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    args = parser.parse_args()

    signoff = pathlib.Path(args.build) / "signoff"
    level_dir = signoff / args.level
    instances_path = pathlib.Path(args.instances or level_dir / "power" / "instances.tsv")
    report_path = level_dir / "report.json"
    limits_path = pathlib.Path(args.limits or f"signoff/{args.level}.limits.toml")
    netlist_path = pathlib.Path(args.netlist or level_dir / "layout" / "final.v")
    for path, what in ((report_path, "report"), (limits_path, "limits")):
        if not path.is_file():
            fail(f"no {what} {path}")

    rows = read_instances(instances_path)
    try:
        reference = float(json.loads(report_path.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power_mw ({error})")
    with limits_path.open("rb") as stream:
        allowances = tomllib.load(stream).get("power", {}).get("macro_mw", {})

    # a hardened partition counts with the figure of its own sign-off report
    partitions = {}
    for _, cell, _ in rows:
        report = signoff / cell / "report.json"
        if not STDCELL.search(cell) and cell not in allowances and cell not in partitions:
            if not report.is_file():
                fail(f"macro {cell} has neither an allowance in {limits_path} nor a report {report}")
            partitions[cell] = float(json.loads(report.read_text())["figures"]["power_mw"])

    drives, reads = read_connections(netlist_path)
    names = [name for name, _, _ in rows]
    units = {name: named_unit(args.level, name, cell, partitions) for name, cell, _ in rows}
    logic = attribute(names, units, drives, reads)

    groups = collections.Counter()
    by_unit = collections.Counter()
    macro_count = collections.Counter()
    for name, cell, power in rows:
        group = group_of(cell, name, allowances, partitions)
        unit = units[name] or logic.get(name) or OTHER
        if group == "partitions":
            power = partitions[cell]
            groups[f"partition {name} ({cell}, its report)"] += power
        else:
            groups[group] += power
        if group == "sram":
            macro_count[cell] += 1
        by_unit[unit] += power
    allowance = sum(count * float(allowances[cell]) for cell, count in macro_count.items() if cell in allowances)

    print(f"{args.level}: {len(rows)} instances from {instances_path}")
    for cell, count in sorted(macro_count.items()):
        print(f"  {count} x {cell}, allowance {allowances.get(cell, 0)} mW each")

    group_rows = [("sram macros, Liberty", groups.pop("sram", 0.0)), ("sram macros, fixed allowance", allowance)]
    group_rows += [(label, groups.pop(key, 0.0)) for key, label in
                   (("clock", "clock network"), ("register", "registers"), ("combinational", "combinational"))]
    group_rows += sorted(groups.items())
    by_unit[OTHER] += 0.0
    unit_rows = sorted(by_unit.items(), key=lambda item: (item[0] == OTHER, item[0].startswith("flow:"), -item[1]))
    unit_rows.append(("sram allowance (fixed)", allowance))

    status = 0
    for title, table in (("by group", group_rows), ("by unit", unit_rows)):
        total = sum(value for _, value in table)
        print_table(f"{args.level} workload power {title}", table, total, reference)
        error = 100 * abs(total - reference) / reference if reference else float("inf")
        if error > args.tolerance_pct:
            print(f"FAIL power breakdown {args.level} {title}: sum {total:.3f} mW is {error:.3f}% off "
                  f"power_mw {reference:.3f} mW (limit {args.tolerance_pct}%)")
            status = 1
    if status == 0:
        print(f"PASS power breakdown {args.level}: {reference:.3f} mW, rows within {args.tolerance_pct}%")
    sys.exit(status)


if __name__ == "__main__":
    main()
