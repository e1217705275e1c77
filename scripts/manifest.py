#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys


# the func views keep the plain name
def liberty_name(level, corner, mode):
    return f"{level}_{corner}.lib" if mode == "func" else f"{level}_{corner}_{mode}.lib"


def expected_files(levels, top, corners, modes, instances):
    files = []
    for level in levels:
        files.append((f"{level}/{level}.gds", level, "gds", "-", "-"))
        files.append((f"{level}/{level}.lef", level, "lef", "-", "-"))
        for mode in modes:
            for corner in corners:
                files.append((f"{level}/{liberty_name(level, corner, mode)}", level, "liberty", corner, mode))
        files.append((f"{level}/{level}.v", level, "netlist", "-", "-"))
        for corner in corners:
            files.append((f"{level}/{level}_{corner}.spef", level, "spef", corner, "-"))
        for mode in modes:
            files.append((f"{level}/{level}.{mode}.sdc", level, "sdc", "-", mode))
        if level != top:
            continue
        for mode in modes:
            for corner in corners:
                folder = f"{level}/timing/{mode}_{corner}"
                files.append((f"{folder}/summary.txt", level, "flat summary", corner, mode))
                files.append((f"{folder}/setup.rpt", level, "flat setup", corner, mode))
                files.append((f"{folder}/hold.rpt", level, "flat hold", corner, mode))
                for instance in instances:
                    files.append((f"{folder}/{instance}.rpt", level, "flat instance paths", corner, mode))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        return None, None
    return head.stdout.strip(), "-dirty" if status.stdout.strip() else ""


# the library header's modification and access times, twelve shorts after the version record
def gds_stamped(path):
    with open(path, "rb") as stream:
        header = stream.read(6 + 28)
    if len(header) < 34 or struct.unpack(">HH", header[6:10]) != (28, 0x0102):
        return "no library header"
    if any(struct.unpack(">12h", header[10:34])):
        return "time stamps in the library header"
    return None


def netlist_ports(path):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if not match:
                continue
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is None:
                    ports.add(name)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
    return ports


def lef_pins(path, macro):
    pins = set()
    inside = False
    pin = None
    supply = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[0] == "PIN":
                pin = words[1]
                supply = False
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supply = True
            elif pin and words[:2] == ["END", pin]:
                if not supply:
                    pins.add(pin)
                pin = None
            elif inside and words[:2] == ["END", macro]:
                break
    return pins


# pins of the one cell and the count of timing groups under each
def liberty_pins(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    cells = []
    arcs = {}
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        group = match.group(1)
        name = match.group(2).strip().strip('"')
        stack.append((group, name))
        if group == "cell":
            cells.append(name)
        elif group == "pin":
            arcs.setdefault(name, 0)
        elif group == "timing":
            pins = [name for kind, name in stack if kind == "pin"]
            if pins:
                arcs[pins[-1]] += 1
    return cells, arcs


def check_views(root, level, corners, modes, untimed):
    errors = []
    ports = netlist_ports(os.path.join(root, level, f"{level}.v"))
    if not ports:
        return [f"{level}: no ports in the netlist"]

    pins = lef_pins(os.path.join(root, level, f"{level}.lef"), level)
    if pins != ports:
        errors.append(f"{level}.lef: pins differ from the netlist's ports, missing {sorted(ports - pins)[:5]}, "
                      f"extra {sorted(pins - ports)[:5]}")

    for mode, corner in [(mode, corner) for mode in modes for corner in corners]:
        name = liberty_name(level, corner, mode)
        cells, arcs = liberty_pins(os.path.join(root, level, name))
        if cells != [level]:
            errors.append(f"{name}: cells {cells}, expected {level} alone")
        if set(arcs) != ports:
            errors.append(f"{name}: pins differ from the netlist's ports, missing {sorted(ports - set(arcs))[:5]}, "
                          f"extra {sorted(set(arcs) - ports)[:5]}")
        bare = sorted(pin for pin, count in arcs.items() if count == 0 and (mode, pin) not in untimed)
        if bare:
            errors.append(f"{name}: {len(bare)} pins without a timing arc, {bare[:5]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--untimed", nargs="*", default=[], help="MODE:PORT, a port that may have no timing arc in a mode")
    parser.add_argument("--start-commit", help="commit at the start of the build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    untimed = set()
    for entry in args.untimed:
        mode, _, pin = entry.partition(":")
        if not pin or mode not in args.modes:
            parser.error(f"--untimed {entry}: expected MODE:PORT with a mode of --modes")
        untimed.add((mode, pin))

    files = expected_files(args.levels, args.top, args.corners, args.modes, args.instances)
    errors = []
    for path, *_ in files:
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full):
            errors.append(f"{path}: missing")
        elif os.path.getsize(full) == 0:
            errors.append(f"{path}: empty")

    known = {path for path, *_ in files}
    for level in args.levels:
        for folder, _, names in os.walk(os.path.join(args.dir, level)):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), args.dir)
                if path not in known:
                    errors.append(f"{path}: not part of the hand-off")

    if not errors:
        for path, level, kind, *_ in files:
            if kind == "gds":
                problem = gds_stamped(os.path.join(args.dir, path))
                if problem:
                    errors.append(f"{path}: {problem}")
        for level in args.levels:
            errors += check_views(args.dir, level, args.corners, args.modes, untimed)

    head, dirty = source_commit()
    commit = f"{head}{dirty}"
    if head is None:
        errors.append("no git commit for the checkout")
    elif args.start_commit is not None and args.start_commit != head:
        errors.append(f"the checkout moved from {args.start_commit or 'no commit'} to {head} during the build")

    if errors:
        for error in errors:
            print(f"FAIL manifest: {error}", file=sys.stderr)
        return 1

    rows = ["file\tlevel\tkind\tcorner\tmode\tsha256\tcommit"]
    for path, level, kind, corner, mode in files:
        rows.append("\t".join([path, level, kind, corner, mode, sha256(os.path.join(args.dir, path)), commit]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"PASS manifest: {len(files)} files, commit {commit}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
