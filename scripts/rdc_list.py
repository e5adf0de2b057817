#!/usr/bin/env python3
"""Reset-domain crossings of a flattened Yosys JSON netlist of vpu_top."""
import json
import sys
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
DATA_PINS = ("D", "EN", "SRST", "AD", "ALOAD")
RESET_PINS = ("ARST", "CLR", "SET", "ALOAD")

# A register's reset domain is the synchronizer that its asynchronous reset comes from.
DOMAINS = {"u_core_reset.": "core", "u_host_reset.": "host", "u_host_reset_clk.": "host"}

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"][sys.argv[2]]
cells = module["cells"]

names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
            names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

# drivers
driver = {}
flops = []
q_name = {}
for name, cell in cells.items():
    if cell["type"] in FLOPS:
        flops.append(name)
        q_name[name] = names.get(cell["connections"]["Q"][0], name).split("[")[0]
        kind = "flop"
    elif cell["type"].startswith("$"):
        kind = "logic"
    else:
        kind = "box"
    if kind == "flop":
        outputs = [cell["connections"]["Q"]]
    else:
        outputs = [cell["connections"][pin] for pin, direction in cell.get("port_directions", {}).items()
                   if direction == "output"]
    for bits in outputs:
        for bit in bits:
            driver[bit] = (kind, name)


def sources(bits):
    """Registers, boxes and ports reached backwards from bits through logic."""
    found, seen, stack = set(), set(), [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        kind, name = driver.get(bit, ("port", names.get(bit, str(bit))))
        if kind == "logic":
            cell = cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
        else:
            found.add((kind, name))
    return found


def synchronizer_domain(name):
    for prefix, domain in DOMAINS.items():
        if q_name.get(name, name).startswith(prefix):
            return domain
    return None


# reset domains
reset_domain = {}
for name in flops:
    connections = cells[name]["connections"]
    bits = [bit for pin in RESET_PINS if pin in connections for bit in connections[pin]]
    domains = {synchronizer_domain(source) for kind, source in sources(bits) if kind == "flop"} - {None}
    reset_domain[name] = domains.pop() if len(domains) == 1 else None

counts = defaultdict(int)
for name in flops:
    counts[reset_domain[name] or "no"] += 1
print("rdc_list: registers by reset: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))

# crossings
# A register without reset ends a cone, since it changes only at its clock edge.
crossings = defaultdict(set)
for name in flops:
    own = reset_domain[name]
    if own is None:
        continue
    connections = cells[name]["connections"]
    bits = [bit for pin in DATA_PINS if pin in connections for bit in connections[pin]]
    for kind, source in sources(bits):
        if kind != "flop":
            continue
        other = synchronizer_domain(source) or reset_domain[source]
        if other is not None and other != own:
            crossings[(own, other)].add((q_name[name], q_name[source]))

total = 0
for (own, other), pairs in sorted(crossings.items()):
    targets = sorted({target for target, _ in pairs})
    print(f"rdc_list: {len(targets)} registers of the {own} reset take a D input or enable from the {other} reset")
    for target in targets:
        froms = sorted({source for each, source in pairs if each == target})
        print(f"rdc_list:   {target} from {', '.join(froms[:4])}{' and more' if len(froms) > 4 else ''}")
    total += len(targets)
print(f"rdc_list: {'PASS' if total == 0 else 'FAIL'}, {len(flops)} register cells, {total} crossing")
sys.exit(1 if total else 0)
