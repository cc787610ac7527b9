import argparse
import re
import sys


def module_ports(path, module):
    """Names, directions and ranges of a module's ports, in header order."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    header, _, declarations = body.partition(";")
    names = [name.strip() for name in header.rstrip(") \n").split(",") if name.strip()]
    found = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", declarations, re.M):
        found[name] = (direction, width.strip())
    missing = [name for name in names if name not in found]
    if not names or missing:
        sys.exit(f"{path}: ports without a declaration: {' '.join(missing) or 'no ports'}")
    return [(name, *found[name]) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist that holds one instance of a block, port for port.")
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_block")
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    lines = [f"module {args.module}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.module} {args.instance} (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: {args.module}_wrapper with {len(ports)} ports")


if __name__ == "__main__":
    main()
