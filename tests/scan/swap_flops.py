#!/usr/bin/env python3
"""Bad input for the scan check: swap the scan data inputs of two flops on one chain."""

import re
import sys


def verilog_name(odb_name):
    name = odb_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_data_span(netlist, instance):
    header = re.search(r"\n\s*sky130_fd_sc_hd__\w+\s+" + re.escape(instance) + r"\s*\(", netlist)
    if header is None:
        sys.exit(f"swap_flops: {instance} is not in the netlist")
    end = netlist.index(");", header.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(netlist, header.end(), end)
    if pin is None:
        sys.exit(f"swap_flops: {instance} has no SCD pin")
    return pin.span(1)


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: swap_flops.py ORDER NETLIST OUT CHAIN FIRST SECOND")
    order_file, netlist_file, out_file = sys.argv[1:4]
    chain, first, second = (int(value) for value in sys.argv[4:7])

    flops = []
    with open(order_file) as order:
        for line in order:
            number, name = line.split(maxsplit=1)
            if int(number) == chain:
                flops.append(name.strip())
    if not first < second < len(flops):
        sys.exit(f"swap_flops: chain {chain} has {len(flops)} flops")

    with open(netlist_file) as netlist_in:
        netlist = netlist_in.read()

    # The later span is replaced first so that the earlier offsets stay valid.
    spans = sorted((scan_data_span(netlist, verilog_name(flops[index])) for index in (first, second)))
    (start_a, end_a), (start_b, end_b) = spans
    net_a = netlist[start_a:end_a]
    net_b = netlist[start_b:end_b]
    netlist = netlist[:start_b] + net_a + netlist[end_b:]
    netlist = netlist[:start_a] + net_b + netlist[end_a:]

    with open(out_file, "w") as netlist_out:
        netlist_out.write(netlist)
    print(f"swap_flops: chain {chain} flops {first} and {second} swapped ({net_a.strip()} and {net_b.strip()})")


if __name__ == "__main__":
    main()
