#!/usr/bin/env python3
# ==============================================================================
# nextpnr_settings.py
# Copy a netlist with nextpnr settings added to its top module
# ==============================================================================
# nextpnr reads the "settings" of the top module of its input netlist into its
# context, and its router reads some of them (router2/bbMargin/x and /y,
# router2/currCongWeightMult and others) that no command-line option sets.

import argparse
import json
import sys


def add_settings(netlist, pairs):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    settings = modules[tops[0]].setdefault("settings", {})
    for pair in pairs:
        key, sep, value = pair.partition("=")
        if not sep or not key or not value:
            raise ValueError(f"setting '{pair}' is not key=value")
        settings[key] = value
    return settings


def main():
    parser = argparse.ArgumentParser(description="Add nextpnr settings to a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("settings", nargs="*", help="key=value")
    args = parser.parse_args()
    try:
        netlist = json.load(open(args.netlist))
        settings = add_settings(netlist, args.settings)
    except (OSError, ValueError) as error:
        sys.exit(f"nextpnr_settings: {error}")
    with open(args.out, "w") as handle:
        json.dump(netlist, handle)
    print("nextpnr_settings: " + ", ".join(f"{key}={value}" for key, value in sorted(settings.items())))


if __name__ == "__main__":
    main()
