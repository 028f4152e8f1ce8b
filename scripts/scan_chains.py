import re
import sys
from collections import defaultdict

CHAINS = 32
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, literal, index, other = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif literal is not None:
            yield "literal", literal
        elif index is not None:
            yield "index", index
        else:
            yield "char", other


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "char" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))


def net_names(items):
    # A net is a name with an optional bit index; constants and concatenation braces are not nets.
    names = []
    for position, (kind, value) in enumerate(items):
        if kind != "name":
            continue
        if position + 1 < len(items) and items[position + 1][0] == "index":
            value += items[position + 1][1]
        names.append(value)
    return names


def parse(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in statements(text):
        if not statement:
            continue
        kind, word = statement[0]
        if word == "assign":
            equal = next(i for i, item in enumerate(statement) if item == ("char", "="))
            left = net_names(statement[1:equal])
            right = net_names(statement[equal + 1:])
            if len(left) == 1:
                drivers[left[0]] = ("assign", right[0] if len(right) == 1 else None)
                if len(right) == 1:
                    loads[right[0]].append(("assign", left[0]))
            continue
        if kind != "name" or len(statement) < 3 or statement[1][0] != "name":
            continue
        if word in ("module", "input", "output", "wire", "inout", "endmodule"):
            continue
        cell_type, instance = word, statement[1][1]
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position] == ("char", ".") and statement[position + 1][0] == "name":
                pin = statement[position + 1][1]
                depth = 0
                inner = []
                position += 2
                while True:
                    item = statement[position]
                    if item == ("char", "("):
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif item == ("char", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    inner.append(item)
                    position += 1
                names = net_names(inner)
                pins[pin] = names[0] if len(names) == 1 and len(inner) <= 2 else None
            position += 1
        cells[instance] = (cell_type, pins)
        for pin, net in pins.items():
            if net is not None:
                loads[net].append((instance, pin))
        output = output_pin(cell_type)
        if output and pins.get(output):
            drivers[pins[output]] = (instance, input_pin(cell_type))
    return cells, loads, drivers


def output_pin(cell_type):
    if BUFFER.match(cell_type):
        return "Y"
    if cell_type.startswith("ICG"):
        return "GCLK"
    return None


def input_pin(cell_type):
    if BUFFER.match(cell_type):
        return "A"
    if cell_type.startswith("ICG"):
        return "CLK"
    return None


def chain_sinks(net, cells, loads):
    # Follow a net through buffers and inverters to the scan inputs and ports that it reaches.
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            sinks.append(("port", current, parity))
        for instance, pin in loads.get(current, []):
            if instance == "assign":
                pending.append((pin, parity))
                continue
            cell_type, pins = cells[instance]
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                sinks.append(("flop", instance, parity))
            elif BUFFER.match(cell_type) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], parity ^ (1 if INVERTER.match(cell_type) else 0)))
    return sinks


def clock_root(net, cells, drivers):
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        if instance == "assign":
            net = pin
        else:
            net = cells[instance][1].get(pin)
        if net is None:
            return "unconnected"
    return "loop"


def main():
    netlist, table_path, words_path = sys.argv[1:4]
    cells, loads, drivers = parse(netlist)
    scan_flops = {name for name, (cell_type, _) in cells.items() if SCAN_FLOP.match(cell_type)}
    faults = []
    rows = []
    on_chain = set()

    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = 0
        length = 0
        clocks = set()
        ending = None
        while ending is None:
            sinks = chain_sinks(net, cells, loads)
            if len(sinks) != 1:
                ending = f"{net} reaches {len(sinks)} scan inputs or ports after {length} flops"
                break
            kind, name, hop_parity = sinks[0]
            parity ^= hop_parity
            if kind == "port":
                ending = "" if name == f"scan_out[{chain}]" else f"ends at {name}"
                break
            if name in on_chain:
                ending = f"meets {name} a second time"
                break
            on_chain.add(name)
            length += 1
            pins = cells[name][1]
            clocks.add(clock_root(pins.get("CLK"), cells, drivers))
            net = pins.get("QN")
            parity ^= 1
            if net is None:
                ending = f"{name} has no QN net"
        if ending == "" and length == 0:
            ending = "holds no flop"
        if ending == "" and len(clocks) != 1:
            ending = f"mixes clocks {' '.join(sorted(clocks))}"
        clock = " ".join(sorted(clocks)) or "none"
        rows.append((chain, clock, length, parity, ending))
        if ending:
            faults.append(f"chain {chain} {ending}")

    with open(table_path, "w") as table:
        table.write("chain clock length inverting fault\n")
        for chain, clock, length, parity, ending in rows:
            table.write(f"{chain} {clock} {length} {parity} {ending or '-'}\n")

    # One word a chain for the bench: inverting flag in bit 15, length below it.
    with open(words_path, "w") as words:
        for chain, clock, length, parity, ending in rows:
            if ending or length >= 1 << 15:
                words.write("xxxx\n")
            else:
                words.write(f"{(parity << 15) | length:04x}\n")

    missing = len(scan_flops - on_chain)
    if missing:
        faults.append(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    for fault in faults:
        print(f"fault: {fault}")
    longest = max(row[2] for row in rows)
    print(f"traced {CHAINS - sum(1 for row in rows if row[4])} of {CHAINS} chains, "
          f"{len(on_chain)} of {len(scan_flops)} scan flops, longest {longest}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
