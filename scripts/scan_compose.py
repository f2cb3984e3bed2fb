#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    if not found:
        fail(f"no module in {path}")
    return found


def port_widths(body):
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        high, low, name = match.groups()
        widths[plain(name)] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def bits(connection, width):
    connection = connection.strip()
    if connection.startswith("{"):
        items = [plain(item) for item in connection[1:-1].split(",")]
    else:
        items = [plain(connection)]
    if len(items) != width:
        range_match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", items[0]) if len(items) == 1 else None
        if not range_match:
            fail(f"can't split '{connection}' into {width} bits")
        name, high, low = range_match.group(1), int(range_match.group(2)), int(range_match.group(3))
        step = -1 if high >= low else 1
        items = [f"{name}[{index}]" for index in range(high, low + step, step)]
    return list(reversed(items))


def instances(body):
    found = []
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins)}
        found.append((cell, plain(name), connections))
    return found


def read_chains(path):
    chains = {}
    chain = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
                fail(f"{path} line {number}: bad line '{line}'")
            chain = int(words[1])
            if chain in chains:
                fail(f"{path}: chain {chain} listed twice")
            chains[chain] = (int(words[2]), [])
        elif chain is None or len(words) != 1:
            fail(f"{path} line {number}: bad line '{line}'")
        else:
            chains[chain][1].append(words[0])
    return chains


def main():
    if len(sys.argv) != 7:
        print("usage: scan_compose.py top netlist.v chains.txt block block_netlist.v block_chains.txt", file=sys.stderr)
        sys.exit(2)
    top, netlist, chain_path, block, block_netlist, block_chain_path = sys.argv[1:]

    top_modules = modules(netlist)
    if top not in top_modules:
        fail(f"no module {top} in {netlist}")
    block_modules = modules(block_netlist)
    if block not in block_modules:
        fail(f"no module {block} in {block_netlist}")
    top_body = top_modules[top]
    top_ports = port_widths(top_body)
    block_ports = port_widths(block_modules[block])
    width = top_ports.get("scan_in", 0)
    if not width or top_ports.get("scan_out") != width:
        fail(f"{top} has no scan_in and scan_out of one width")
    block_width = block_ports.get("scan_in", 0)
    if not block_width or block_ports.get("scan_out") != block_width:
        fail(f"{block} has no scan_in and scan_out of one width")

    own = read_chains(chain_path)
    block_chains = read_chains(block_chain_path)
    for chain in range(block_width):
        if chain not in block_chains:
            fail(f"{block_chain_path} has no chain {chain}")
        length, flops = block_chains[chain]
        if length != len(flops):
            fail(f"{block_chain_path}: chain {chain} is declared with {length} flops and lists {len(flops)}")

    # loads of every net: buffers and inverters to follow, block scan inputs and scan_out ports to stop at
    loads = {}
    driven = {}
    block_outputs = {}
    block_count = 0
    for cell, name, connections in instances(top_body):
        if cell == block:
            block_count += 1
            for pin in ("scan_in", "scan_out"):
                if pin not in connections:
                    fail(f"{name} has no {pin} connection")
            for index, net in enumerate(bits(connections["scan_in"], block_width)):
                loads.setdefault(net, []).append(("block", name, index))
            for index, net in enumerate(bits(connections["scan_out"], block_width)):
                block_outputs[(name, index)] = net
        elif re.match(r"(BUF|INV|HB)", cell):
            if "A" not in connections or "Y" not in connections:
                continue
            loads.setdefault(plain(connections["A"]), []).append(("cell", name, cell.startswith("INV")))
            driven[name] = plain(connections["Y"])
        elif connections.get("SI") is not None:
            loads.setdefault(plain(connections["SI"]), []).append(("flop", name, 0))
    if block_count == 0:
        fail(f"no {block} instance in {top}")

    # from a net to the next scan input or scan_out port, through buffers
    def follow(net, inverted=False, depth=0):
        if depth > 64:
            fail(f"buffer loop at {net}")
        ends = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append(("port", int(net[9:-1]), inverted))
        for kind, name, detail in loads.get(net, []):
            if kind == "cell":
                ends += follow(driven[name], inverted ^ detail, depth + 1)
            elif kind == "block":
                ends.append(("block", (name, detail), inverted))
            else:
                ends.append(("flop", name, inverted))
        return ends

    output = []
    used = set()
    for chain in range(width):
        if chain in own:
            length, flops = own[chain]
            output.append(f"chain {chain} {length}")
            output += flops
            continue
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            ends = follow(net)
            if len(ends) != 1:
                fail(f"chain {chain}: {net} reaches {len(ends)} scan inputs or ports")
            kind, target, inverted = ends[0]
            if inverted:
                fail(f"chain {chain}: an odd number of inverters after {net}")
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                break
            if kind == "flop":
                fail(f"chain {chain}: {net} reaches the own flop {target}, which no own chain lists")
            if target in used:
                fail(f"chain {chain}: {target[0]} chain {target[1]} is reached twice")
            used.add(target)
            instance, index = target
            flops += [f"{instance}/{flop}" for flop in block_chains[index][1]]
            net = block_outputs[target]
        output.append(f"chain {chain} {len(flops)}")
        output += flops

    missing = block_count * block_width - len(used)
    if missing:
        fail(f"{missing} chains of the {block} instances are on no chain of {top}")
    print("# composed from the chain lists of both levels, a slash separating the instance")
    print("\n".join(output))


main()
