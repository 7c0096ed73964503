#!/usr/bin/env python3
# ==============================================================================
# link_top.py
# Write the netlist-level top joining shell and core
# ==============================================================================
"""Joins the out-of-context shell netlist and one core netlist by port name.

Shell ports that the core also has become internal wires, the variant's channel
counts drive the shell's cfg_num_* ports as constants, and every other shell port
becomes a device pin. The result matches rtl/ashcroft_top.sv connection for
connection, which the flow checks by port name before it writes anything.
"""

import argparse
import json
import sys


def module_ports(path, name):
    netlist = json.load(open(path))
    if name not in netlist["modules"]:
        sys.exit(f"link_top: module {name} not in {path}")
    ports = netlist["modules"][name]["ports"]
    return {port: (info["direction"], len(info["bits"])) for port, info in ports.items()}


def merge_libraries(paths, out):
    """Both netlists carry the cell library they were mapped to; one copy is kept."""
    merged = {"creator": "link_top.py", "modules": {}}
    for path in paths:
        for name, module in json.load(open(path))["modules"].items():
            if name in merged["modules"]:
                # Library cells carry source attributes of their own run, so only
                # their port lists must agree.
                if module.get("ports") != merged["modules"][name].get("ports"):
                    sys.exit(f"link_top: cell {name} has different ports in the two netlists")
                continue
            merged["modules"][name] = module
    json.dump(merged, open(out, "w"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shell", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--ofdma", type=int, required=True)
    parser.add_argument("--atdma", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True, help="merged module library to write")
    args = parser.parse_args()

    merge_libraries([args.shell, args.core], args.library)

    shell = module_ports(args.shell, "ashcroft_shell")
    core = module_ports(args.core, "ashcroft_core")
    constants = {"cfg_num_ofdma": args.ofdma, "cfg_num_atdma": args.atdma}

    # ---- Consistency of the two netlists -------------------------------------

    errors = []
    for port, (direction, width) in core.items():
        if port not in shell:
            errors.append(f"core port {port} has no shell port")
            continue
        shell_direction, shell_width = shell[port]
        if shell_width != width:
            errors.append(f"{port}: shell {shell_width} bits, core {width} bits")
        if {direction, shell_direction} != {"input", "output"}:
            errors.append(f"{port}: shell {shell_direction}, core {direction}")
    for port in constants:
        if port not in shell or shell[port][0] != "input":
            errors.append(f"shell has no input {port}")
    if errors:
        sys.exit("link_top: " + "; ".join(errors))

    # ---- Netlist-level top -----------------------------------------------------

    pins = [p for p in shell if p not in core and p not in constants]
    lines = ["module ashcroft_top ("]
    lines.append(",\n".join(f"  {p}" for p in pins))
    lines.append(");")
    for port in pins:
        direction, width = shell[port]
        kind = {"input": "input", "output": "output", "inout": "inout"}[direction]
        lines.append(f"  {kind} wire [{width - 1}:0] {port};")
    for port, (direction, width) in core.items():
        lines.append(f"  wire [{width - 1}:0] {port};")
    lines.append("  ashcroft_shell u_shell (")
    connections = []
    for port, (direction, width) in shell.items():
        if port in constants:
            connections.append(f"    .{port}({width}'d{constants[port]})")
        else:
            connections.append(f"    .{port}({port})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  ashcroft_core u_core (")
    lines.append(",\n".join(f"    .{port}({port})" for port in core))
    lines.append("  );")
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
