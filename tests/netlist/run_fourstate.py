#!/usr/bin/env python3
# ==============================================================================
# run_fourstate.py
# Icarus run of the netlist for unknown control outputs
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def plant_fault(netlist, out):
    """Copy of the netlist whose frame lane gearbox gets an X on one of its bits."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"ODDRX2F #\([^;]*?\)\s*\S+\s*\(([^;]*?\.Q\(link_frame\)[^;]*?)\);", text)
    if match is None or ".D1(" not in match.group(1):
        return None
    body = re.sub(r"\.D1\([^)]*\)", ".D1(1'bx)", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]
    path = os.path.join(out, "netlist_planted.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def stub_core(netlist, out):
    """Shell and top of the netlist with a core whose outputs are tied low. Icarus
    elaborates the shell in about a minute, and the whole netlist in over 45."""
    with open(netlist) as handle:
        text = handle.read()
    modules = {}
    for name in ("ashcroft_shell", "ashcroft_top", "ashcroft_core_gates"):
        match = re.search(rf"^module {name}\b.*?^endmodule", text, re.S | re.M)
        if match is None:
            return None
        modules[name] = match.group(0)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", modules["ashcroft_core_gates"], re.M)
    lines = ["module ashcroft_core (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, msb, name in ports:
        lines.append(f"  {direction} " + (f"[{msb}:0] " if msb else "") + f"{name};")
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    path = os.path.join(out, os.path.basename(netlist).replace(".v", "_core_stub.v"))
    with open(path, "w") as handle:
        handle.write("\n".join([modules["ashcroft_shell"], modules["ashcroft_top"]] + lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Four-state netlist run, fails on unknown control outputs")
    parser.add_argument("--variant", default="A", choices=sorted(run_netlist.run_case.VARIANTS))
    parser.add_argument("--commit", default="HEAD", help="revision to export and synthesize")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netlist"))
    parser.add_argument("--netlist", help="use this synthesis folder instead of synthesizing")
    parser.add_argument("--plant", action="store_true", help="run a copy with an X on the frame lane")
    parser.add_argument("--core-stub", action="store_true", help="replace the core by outputs tied low")
    parser.add_argument("--end-us", type=int, default=130,
                        help="end of the run in microseconds; the SDRAM initialization must fall inside it")
    parser.add_argument("--timeout", type=float, default=1800.0, help="simulation limit in seconds")
    args = parser.parse_args()

    stages = run_netlist.Stages()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)

    # ---- Netlist
    top, detail = run_netlist.export(args.commit, build_dir)
    if not stages.result("export", top is not None, f"{args.commit} {detail}"):
        return stages.finish()
    if args.netlist:
        out = os.path.abspath(args.netlist)
    else:
        out = run_netlist.synthesize(top, args.variant, build_dir, stages)
        if out is None:
            return stages.finish()
    # The simulation copy with its wrappers, as the Verilator run uses it
    wrapped, detail = run_netlist.write_wrappers(out, args.variant)
    if not stages.result("netlist wrappers", wrapped is not None, detail or out):
        return stages.finish()
    netlist, wrapper, _ = wrapped
    if args.plant:
        netlist = plant_fault(netlist, out)
        if not stages.result("planted fault", netlist is not None, "frame lane gearbox D1 tied to X"):
            return stages.finish()
    if args.core_stub:
        netlist = stub_core(netlist, out)
        if not stages.result("core stub", netlist is not None, "core outputs tied low"):
            return stages.finish()

    # ---- Compile
    label = "fourstate" + ("_planted" if args.plant else "") + ("_core_stub" if args.core_stub else "")
    run_dir = os.path.join(build_dir, "runs", f"{label}_{args.variant}")
    os.makedirs(run_dir, exist_ok=True)
    image = os.path.join(run_dir, "sim.vvp")
    cells = run_netlist.ECP5_CELLS
    num_ofdma, num_atdma = run_netlist.run_case.VARIANTS[args.variant]
    files = ([os.path.join(top, "rtl", "ashcroft_pkg.sv")]
             + sorted(glob.glob(os.path.join(top, "sim", "ecp5", "*.sv")))
             + [os.path.join(cells, "common_sim.vh"), os.path.join(cells, "ccu2c_sim.vh"),
                os.path.join(HERE, "models", "DP16KD.v"), os.path.join(HERE, "models", "MULT18X18D.v"),
                os.path.join(HERE, "models", "TBUF.v"),
                netlist] + ([] if args.core_stub else [wrapper]) + [os.path.join(HERE, "tb_fourstate.sv")])
    missing = [f for f in files if not os.path.isfile(f)]
    if not stages.result("sources", not missing, f"missing {missing}" if missing else f"{len(files)} files"):
        return stages.finish()
    command = ["iverilog", "-g2012", "-s", "tb_fourstate", f"-Ptb_fourstate.NUM_OFDMA={num_ofdma}",
               f"-Ptb_fourstate.NUM_ATDMA={num_atdma}",
               f"-Ptb_fourstate.END_US={args.end_us}", f"-I{cells}", "-o", image] + files
    start = time.time()
    with open(os.path.join(run_dir, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if not stages.result("Icarus compile", result.returncode == 0 and os.path.isfile(image),
                         f"exit {result.returncode}, {time.time() - start:.0f} s, see {run_dir}/compile.log"):
        return stages.finish()

    # ---- Simulate
    start = time.time()
    log_path = os.path.join(run_dir, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", image], cwd=run_dir, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            detail = f"exit {result.returncode}, {time.time() - start:.0f} s"
            exit_ok = result.returncode == 0
        except subprocess.TimeoutExpired:
            detail = f"time-out after {args.timeout:.0f} s"
            exit_ok = False
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in [l for l in lines if "ERROR" in l][:10]:
        print(f"         {line}")
    summary = next((l for l in lines if l.startswith("RESULT ")), None)
    fields = dict(zip(summary.split()[1::2], summary.split()[2::2])) if summary else {}
    clean = (exit_ok and fields.get("errors") == "0" and int(fields.get("checks", "0")) > 0)
    stages.result("unknown control outputs after reset, SDRAM initialization seen", clean,
                  f"{detail}, " + (summary[7:] if summary else "no RESULT line") + f", log {log_path}")
    return stages.finish()


if __name__ == "__main__":
    sys.exit(main())
