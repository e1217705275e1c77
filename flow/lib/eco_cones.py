"""usage: eco_cones.py ROUTED.v NEW.v OUT.v REPORT PATTERN... -- LIBERTY...

For each register of ROUTED.v that a pattern names, OUT.v takes the whole D cone of NEW.v beside
the routed cells, with the routed register, macro and port pins of the same names as its inputs.
"""

import fnmatch
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ_]+|[{}(),.;]")


def norm(token):
    return token[1:] if token.startswith("\\") else token


def read_directions(paths):
    """cell -> {pin: direction}, buses as their bare name"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = cells.setdefault(cell.group(1), {})
            heads = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", body))
            for index, pin in enumerate(heads):
                end = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                direction = re.search(r"direction\s*:\s*(\w+)", body[pin.end():end])
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
    return cells


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.parse()

    def parse(self):
        text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), self.text)
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
        tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
        position = 0
        while tokens[position][0] != "module":
            position += 1
        while tokens[position][0] != ";":
            position += 1
        position += 1
        count = len(tokens)
        while position < count:
            word = tokens[position][0]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                declared = []
                while tokens[position][0] != ";":
                    declared.append(tokens[position][0])
                    position += 1
                position += 1
                if word != "wire":
                    for name in declared[1:]:
                        if name not in (",",):
                            self.ports[norm(name)] = word
                continue
            if word == "assign":
                raise SystemExit("eco_cones: assign statements are not handled")
            cell = word
            name = norm(tokens[position + 1][0])
            first = tokens[position][1]
            position += 2
            if tokens[position][0] != "(":
                raise SystemExit(f"eco_cones: cannot read instance {name}")
            position += 1
            pins = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                if tokens[position][0] != ".":
                    raise SystemExit(f"eco_cones: cannot read pins of {name}")
                pin = tokens[position + 1][0]
                position += 3
                value = []
                depth = 1
                while depth:
                    token = tokens[position][0]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if not depth:
                            break
                    value.append(token)
                    position += 1
                position += 1
                if value and value[0] == "{":
                    bits = [t for t in value[1:-1] if t != ","]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = value[0]
            position += 1
            if tokens[position][0] != ";":
                raise SystemExit(f"eco_cones: no end of instance {name}")
            self.instances[name] = (cell, pins)
            self.spans[name] = (first, tokens[position][2])
            position += 1


def base_pin(pin):
    return pin.split("[")[0]


def main():
    args = sys.argv[1:]
    split = args.index("--")
    routed_path, new_path, out_path, report_path = args[:4]
    patterns = args[4:split]
    directions = read_directions(args[split + 1:])

    routed = Netlist(routed_path)
    new = Netlist(new_path)

    def is_output(cell, pin):
        pins = directions.get(cell)
        if pins is None:
            raise SystemExit(f"eco_cones: no library cell {cell}")
        direction = pins.get(base_pin(pin))
        if direction is None:
            raise SystemExit(f"eco_cones: {cell} has no pin {pin}")
        return direction == "output"

    def is_sequential(cell):
        return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")) or cell.startswith("fake")

    # drivers of the new netlist's nets
    driver = {}
    for name, (cell, pins) in new.instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[norm(net)] = (name, pin)

    # routed netlist: the raw token on each register, macro and port pin
    routed_pin = {}
    for name, (cell, pins) in routed.instances.items():
        if is_sequential(cell):
            for pin, net in pins.items():
                routed_pin[(name, pin)] = net

    targets = [name for name, (cell, _) in new.instances.items()
               if is_sequential(cell) and not cell.startswith(("ICG", "fake"))
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not targets:
        raise SystemExit("eco_cones: no register matches " + " ".join(patterns))

    copied = {}
    leaves = {}
    lines = []

    def leaf(net):
        key = norm(net)
        if key in leaves:
            return leaves[key]
        if key in driver:
            name, pin = driver[key]
            if (name, pin) not in routed_pin:
                raise SystemExit(f"eco_cones: routed netlist has no {name}/{pin}")
            leaves[key] = routed_pin[(name, pin)]
        elif key in new.ports and new.ports[key] == "input":
            if key not in routed.ports:
                raise SystemExit(f"eco_cones: routed netlist has no port {key}")
            leaves[key] = net
        else:
            raise SystemExit(f"eco_cones: net {net} has no driver in the new netlist")
        return leaves[key]

    def copy_net(net):
        """routed token of a net of the new netlist, copying its cone as needed"""
        key = norm(net)
        if re.match(r"\d+'", key):
            return key
        if key not in driver:
            return leaf(net)
        name, pin = driver[key]
        cell, pins = new.instances[name]
        if is_sequential(cell):
            return leaf(net)
        stack = [name]
        while stack:
            current = stack[-1]
            if current in copied:
                stack.pop()
                continue
            cell, pins = new.instances[current]
            pending = []
            for input_pin, input_net in pins.items():
                if is_output(cell, input_pin):
                    continue
                input_key = norm(input_net)
                if input_key in driver:
                    source, _ = driver[input_key]
                    if not is_sequential(new.instances[source][0]) and source not in copied:
                        pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            connections = []
            for input_pin, input_net in pins.items():
                input_key = norm(input_net)
                if is_output(cell, input_pin):
                    target = "eco_n" + re.sub(r"\W", "_", input_key)
                elif re.match(r"\d+'", input_key):
                    target = input_key
                elif input_key in driver and not is_sequential(new.instances[driver[input_key][0]][0]):
                    target = "eco_n" + re.sub(r"\W", "_", input_key)
                else:
                    target = leaf(input_net)
                connections.append(f".{input_pin}({target})")
            copied[current] = f"  {cell} eco_c{len(copied)} ({', '.join(connections)});"
            stack.pop()
        return "eco_n" + re.sub(r"\W", "_", key)

    edits = []
    for name in sorted(targets):
        if name not in routed.instances:
            raise SystemExit(f"eco_cones: routed netlist has no register {name}")
        d_net = new.instances[name][1].get("D")
        if d_net is None:
            raise SystemExit(f"eco_cones: {name} has no D in the new netlist")
        root = copy_net(d_net)
        edits.append((name, root))

    text = routed.text
    for name, root in sorted(edits, key=lambda edit: routed.spans[edit[0]][0], reverse=True):
        first, last = routed.spans[name]
        block = text[first:last]
        changed, count = re.subn(r"\.D\((\s*)[^()]*?(\s*)\)", lambda m: f".D({m.group(1)}{root}{m.group(2)})", block)
        if count != 1:
            raise SystemExit(f"eco_cones: cannot move D of {name}")
        text = text[:first] + changed + text[last:]

    nets = sorted({n for line in copied.values() for n in re.findall(r"\beco_n\w+", line)})
    insert = ["", "  // next-state cones of the changed registers, from the new netlist"]
    insert += [f"  wire {net};" for net in nets]
    insert += [copied[name] for name in copied]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(insert) + "\n" + text[end:]
    with open(out_path, "w") as file:
        file.write(text)

    with open(report_path, "w") as file:
        file.write(f"registers {len(edits)}\n")
        file.write(f"copied_cells {len(copied)}\n")
        file.write(f"cone_inputs {len(leaves)}\n")
        for name, root in edits:
            file.write(f"register {name}\n")
    print(f"eco_cones: {len(edits)} registers, {len(copied)} cells copied, {len(leaves)} cone inputs")


if __name__ == "__main__":
    main()
