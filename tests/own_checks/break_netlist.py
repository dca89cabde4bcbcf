# Broken copies of a gate netlist

import argparse
import re
import sys

HEADER = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\((\\\S+ |[^()\s]*)\s*\)")


def fail(message):
    print(f"break-netlist: {message}")
    sys.exit(1)


def read_instances(lines):
    # Map each instance to its cell, its first line and its pins
    instances = {}
    current = None
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            name = header.group(2).lstrip("\\")
            current = {"cell": header.group(1), "start": number, "pins": {}}
            instances[name] = current
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = (net.strip(), number)
            if line.rstrip().endswith(");"):
                current = None
    return instances


def tie_pin(lines, instance, pin, value):
    net, number = instance["pins"][pin]
    old = f".{pin}({net}" if not net.startswith("\\") else f".{pin}({net} "
    if old not in lines[number]:
        fail(f"cannot find {old} on line {number + 1}")
    lines[number] = lines[number].replace(old, f".{pin}({value}", 1)
    return net


def tie_scan_input(lines, instances, args):
    # Tie the SI of the middle flop of one chain to a constant
    chain = None
    with open(args.chains) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == str(args.chain):
                chain = fields[2:]
    if not chain:
        fail(f"chain {args.chain} is not in {args.chains}")
    position = len(chain) // 2
    flop = chain[position]
    if flop not in instances:
        fail(f"{flop} is not in the netlist")
    net = tie_pin(lines, instances[flop], "SI", "1'b0")
    print(f"break-netlist: chain {args.chain} flop {position + 1} of {len(chain)} ({flop}): SI tied low, was {net}")


def hold_register(lines, instances, args):
    # Feed the register from its own output through an inverter, so it keeps its power-up value
    if args.register not in instances:
        fail(f"{args.register} is not in the netlist")
    register = instances[args.register]
    output = register["pins"].get("QN", ("", 0))[0]
    if not output:
        fail(f"{args.register} has no QN net")
    # An escaped name ends at a space
    source = output + " " if output.startswith("\\") else output
    held = "held_value_net"
    data = tie_pin(lines, register, "D", held)
    start = register["start"]
    lines[start:start] = [
        f" wire {held};\n",
        f" INVx1_ASAP7_75t_L held_value_inverter (.A({source}),\n",
        f"    .Y({held}));\n",
    ]
    print(f"break-netlist: {args.register} loses its reset and load: D was {data}, now the inverse of its QN {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["tie-scan-input", "hold-register"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--register")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        lines = stream.readlines()
    instances = read_instances(lines)
    print(f"break-netlist: {len(instances)} instances in {args.netlist}")
    if args.mode == "tie-scan-input":
        tie_scan_input(lines, instances, args)
    else:
        hold_register(lines, instances, args)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"break-netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
