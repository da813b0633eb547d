# Flat gate-level netlist reader and the scan chain and cone queries of the netlist simulations
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|dlyb\w*|probec?_p)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LATCH = re.compile(r"__dlxtn_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w+_\d+$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for i, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.aliases = []
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                width = None
                if match[2]:
                    width = (int(match[3]), int(match[4]))
                self.ports[net_name(match[5])] = (match[1], width)
                continue
            if words[0] == "assign":
                left, right = statement.split("=", 1)
                self.aliases.append((net_name(left.split(None, 1)[1]), net_name(right)))
                continue
            if words[0] in ("wire", "module", "endmodule", "supply0", "supply1", "reg"):
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                continue
            master = match[1]
            name = net_name(match[2])
            pins = {}
            for connection in split_top(match[3]):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
                if pin and pin[2].strip() and not pin[2].strip().startswith("{"):
                    pins[pin[1]] = net_name(pin[2])
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias_loads = {}
        for left, right in self.aliases:
            self.alias_loads.setdefault(right, []).append(left)
            self.drivers.setdefault(left, ("assign", right))

    def port_bits(self, name):
        direction, width = self.ports[name]
        low, high = sorted(width)
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def chain(self, start, end_ports):
        # Scan data path from one net: through buffers, inverters, lockup latches and assigns to exactly one
        # scan data pin or chain output
        flops = []
        lockups = []
        inversion = 0
        net = start
        visited = set()
        while True:
            terminals = []
            frontier = [(net, 0, [])]
            seen = set()
            while frontier:
                current, parity, latches = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in end_ports:
                    terminals.append(("port", current, parity, latches))
                for alias in self.alias_loads.get(current, []):
                    frontier.append((alias, parity, latches))
                for inst, pin in self.loads.get(current, []):
                    master, pins = self.instances[inst]
                    if SCAN_FLOP.search(master) and pin == "SCD":
                        terminals.append(("flop", inst, parity, latches))
                    elif LATCH.search(master) and pin == "D" and "Q" in pins:
                        frontier.append((pins["Q"], parity, latches + [inst]))
                    elif BUFFER.search(master) and pin == "A" and "X" in pins:
                        frontier.append((pins["X"], parity, latches))
                    elif INVERTER.search(master) and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"], parity ^ 1, latches))
            if len(terminals) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in terminals) or "nothing"
                raise ValueError(f"scan path from net {net} reaches {found}")
            kind, name, parity, latches = terminals[0]
            inversion ^= parity
            lockups += latches
            if kind == "port":
                return flops, lockups, inversion, name
            if name in visited:
                raise ValueError(f"scan path loops at {name}")
            visited.add(name)
            flops.append(name)
            master, pins = self.instances[name]
            if "Q" not in pins:
                raise ValueError(f"scan flop {name} has no Q connection")
            net = pins["Q"]

    def fanin_cone(self, nets):
        # Every instance that drives the given nets, directly or through any number of cells
        cone = set()
        frontier = list(nets)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            inst, pin = driver
            if inst == "assign":
                frontier.append(pin)
                continue
            if inst in cone:
                continue
            cone.add(inst)
            for input_pin, input_net in self.instances[inst][1].items():
                if input_pin not in OUTPUT_PINS:
                    frontier.append(input_net)
        return cone


def trace_chains(netlist_path, chains_path, report_path):
    netlist = Netlist(netlist_path)
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    rows = []
    with open(report_path, "w") as report:
        for index, start in enumerate(inputs):
            flops, lockups, inversion, end = netlist.chain(start, set(outputs))
            if end != f"scan_out[{index}]":
                raise ValueError(f"{start} ends at {end}")
            rows.append((len(flops), inversion))
            report.write(f"chain {index} length {len(flops)} lockups {len(lockups)} inversion {inversion}\n")
            for name in lockups:
                report.write(f"  lockup {name}\n")
            for name in flops:
                report.write(f"  {name}\n")
    with open(chains_path, "w") as chains:
        for length, inversion in rows:
            chains.write(f"{length} {inversion}\n")
    for index, (length, inversion) in enumerate(rows):
        print(f"chain {index}: {length} scan flops, inversion {inversion}")


def plain(name):
    return re.sub(r"\W", "_", name)


def write_copy(netlist_path, cone_path, roots):
    # The netlist, or the fan-in cone of the root instances' outputs traced to the block's ports, in a module
    # with the block's ports. Instances get plain names, because Icarus reads an escaped name in a delay file
    # as a hierarchy.
    netlist = Netlist(netlist_path)
    if not roots:
        cone = set(netlist.instances)
    else:
        nets = []
        for root in roots:
            if root not in netlist.instances:
                raise ValueError(f"no instance {root}")
            master, pins = netlist.instances[root]
            nets += [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        cone = netlist.fanin_cone(nets)
    names = {}
    for name in cone:
        if plain(name) in names:
            raise ValueError(f"instances {name} and {names[plain(name)]} have the same plain name")
        names[plain(name)] = name
    text = open(netlist_path).read()
    header, body = text.split(");", 1)
    used = set()
    for name in cone:
        used.update(netlist.instances[name][1].values())
    with open(cone_path, "w") as out:
        out.write(header + ");")
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] == "endmodule":
                continue
            if words[0] in ("input", "output"):
                out.write(statement + ";")
            elif words[0] == "wire":
                if "[" in words[1] or net_name(statement.split(None, 1)[1]) in used:
                    out.write(statement + ";")
            elif words[0] == "assign":
                if not roots:
                    out.write(statement + ";")
            else:
                match = re.match(r"(\s*\S+\s+)(\\\S+\s|[\w$]+)(\s*\(.*)", statement, flags=re.S)
                if match and net_name(match[2]) in cone:
                    out.write(match[1] + plain(net_name(match[2])) + " " + match[3] + ";")
        out.write("\nendmodule\n")
    masters = {}
    for name in cone:
        master = netlist.instances[name][0]
        masters[master] = masters.get(master, 0) + 1
    print(f"{len(cone)} instances")
    if roots:
        for master in sorted(masters):
            print(f"  {masters[master]:4d} {master}")


def sdf_name(text):
    # An SDF instance or pin name, unescaped, with the instance part in its plain form
    name = text.replace("\\", "")
    if "." not in name:
        return None, name
    instance, pin = name.rsplit(".", 1)
    return plain(instance), pin


def write_sdf_subset(sdf_path, cone_path, subset_path):
    # Delays of the cone's cells and of the wires between them and the ports, under the cone's plain names
    instances = Netlist(cone_path).instances
    cone = set(instances)
    blocks = []
    block = []
    depth = 0
    header = []
    for line in open(sdf_path):
        if depth == 1 and line.strip() == "(CELL":
            block = [line]
        elif block:
            block.append(line)
        else:
            header.append(line)
        depth += line.count("(") - line.count(")")
        if block and depth == 1:
            blocks.append(block)
            block = []
    cells = 0
    wires = 0
    with open(subset_path, "w") as out:
        out.writelines(header[:-1])
        for block in blocks:
            line = next(line for line in block if line.strip().startswith("(INSTANCE"))
            instance = line.strip()[len("(INSTANCE"):-1].strip()
            if instance == "":
                for line in block:
                    words = line.split()
                    if words and words[0] == "(INTERCONNECT":
                        ends = [sdf_name(word) for word in words[1:3]]
                        if all(owner is None or owner in cone for owner, _ in ends):
                            names = [pin if owner is None else f"{owner}.{pin}" for owner, pin in ends]
                            out.write(f"    (INTERCONNECT {names[0]} {names[1]} {' '.join(words[3:])}\n")
                            wires += 1
                    else:
                        out.write(line)
            elif plain(instance.replace("\\", "")) in cone:
                name = plain(instance.replace("\\", ""))
                out.writelines(line if not line.strip().startswith("(INSTANCE") else f"  (INSTANCE {name})\n"
                               for line in block)
                cells += 1
        out.write(header[-1])
    print(f"delays of {cells} cells and {wires} wires kept")
    timed = [name for name, (master, _) in instances.items() if not re.search(r"__conb_\d+$", master)]
    if cells != len(timed):
        raise ValueError(f"{len(timed) - cells} of {len(timed)} timed cells in the cone have no delays")


if __name__ == "__main__":
    if sys.argv[1] == "chains":
        trace_chains(*sys.argv[2:5])
    elif sys.argv[1] == "sdf":
        write_sdf_subset(*sys.argv[2:5])
    elif sys.argv[1] == "copy":
        write_copy(sys.argv[2], sys.argv[3], sys.argv[4].split(",") if len(sys.argv) > 4 else [])
    else:
        sys.exit(f"unknown query {sys.argv[1]}")
