#!/usr/bin/env python3
# ==============================================================================
# run_netlist.py
# Run a short case on the synthesized netlist
# ==============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import run_case  # noqa: E402

ECP5_CELLS = "/usr/local/share/yosys/ecp5"
MODELS = os.path.join(ROOT, "tests", "netlist", "models")
RESETS = ("rst_ctrl", "rst_link", "rst_mem")


class Stages:
    def __init__(self):
        self.failed = 0
        self.start = time.time()

    def result(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL':8s} {name}" + (f": {detail}" if detail else ""), flush=True)
        if not ok:
            self.failed += 1
        return ok

    def note(self, name, detail):
        print(f"{'NOTE':8s} {name}: {detail}", flush=True)

    def finish(self):
        print(f"netlist run {'failed' if self.failed else 'passed'} in {time.time() - self.start:.0f} s")
        return 1 if self.failed else 0


def digest_files(paths, extra):
    """Content hash that names each file by its last two path parts, so the same
    sources in another export or checkout give the same hash."""
    digest = hashlib.sha256()
    for path in paths:
        digest.update("/".join(path.split(os.sep)[-2:]).encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    digest.update(extra.encode())
    return digest.hexdigest()[:16]


def tool_version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.stdout + result.stderr


# ---- Sources -----------------------------------------------------------------

def export(revision, build):
    commit = subprocess.run(["git", "rev-parse", revision], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0:
        return None, commit.stderr.strip()
    sha = commit.stdout.strip()
    top = os.path.join(build, "src", sha[:12])
    if not os.path.isfile(os.path.join(top, ".complete")):
        shutil.rmtree(top, ignore_errors=True)
        os.makedirs(top)
        archive = subprocess.Popen(["git", "archive", sha], cwd=ROOT, stdout=subprocess.PIPE)
        untar = subprocess.run(["tar", "-x", "-C", top], stdin=archive.stdout)
        if archive.wait() != 0 or untar.returncode != 0:
            return None, "git archive failed"
        open(os.path.join(top, ".complete"), "w").close()
    return top, sha[:12]


# ---- Synthesis ---------------------------------------------------------------

def synthesize(top, variant, build, stages):
    """Reuses a netlist whose sources, scripts, settings and yosys match exactly."""
    num_ofdma, num_atdma = run_case.VARIANTS[variant]
    inputs = []
    for folder in ("rtl",):
        for path, _, names in os.walk(os.path.join(top, folder)):
            inputs += [os.path.join(path, n) for n in names if n.endswith((".sv", ".hex"))]
    script = os.path.join(ROOT, "flow", "netlist_synth.sh")
    inputs += [script, os.path.join(top, "flow", "link_top.py")]
    for path in inputs:
        if not os.path.isfile(path):
            stages.result("synthesis inputs", False, f"missing {path}")
            return None
    stamp = digest_files(sorted(inputs), f"{num_ofdma} {num_atdma} " + tool_version(["yosys", "-V"]))
    out = os.path.join(build, f"syn_{variant}_{stamp}")
    netlist = os.path.join(out, "netlist.v")
    if os.path.isfile(os.path.join(out, "complete")):
        stages.result("synthesis", True, f"reused {out}, source hash {stamp}")
        return out

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    start = time.time()
    with open(os.path.join(out, "synth.out"), "w") as log:
        result = subprocess.run(["bash", script, top, str(num_ofdma), str(num_atdma), out],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        with open(os.path.join(out, "synth.out")) as log:
            sys.stdout.write("".join(log.readlines()[-10:]))
        stages.result("synthesis", False, f"exit {result.returncode}, see {out}")
        return None
    open(os.path.join(out, "complete"), "w").close()
    stages.result("synthesis", True, f"{time.time() - start:.0f} s, {out}")
    return out


# ---- Simulation sources around the netlist -----------------------------------

def module_text(netlist_text, name):
    match = re.search(rf"^module {name}\(.*?^endmodule", netlist_text, re.S | re.M)
    return match.group(0) if match else None


def write_wrappers(out, variant):
    """The joined top gets the testbench's parameters, and the core gets a wrapper
    that restores its typed status port, so the testbench probes resolve unchanged."""
    num_ofdma, num_atdma = run_case.VARIANTS[variant]
    with open(os.path.join(out, "netlist_sim.v")) as handle:
        text = handle.read()

    header = "module ashcroft_top("
    if text.count(header) != 1:
        return None, "netlist has no single ashcroft_top"
    text = text.replace(header, "module ashcroft_top #(parameter NUM_OFDMA = 0, parameter NUM_ATDMA = 0) (")
    checks = (f"  initial if (NUM_OFDMA != {num_ofdma} || NUM_ATDMA != {num_atdma})\n"
              f"    $fatal(1, \"netlist is variant {variant}, testbench asked for %0d/%0d\", NUM_OFDMA, NUM_ATDMA);\n")
    text = re.sub(r"(module ashcroft_top #\(.*?\);\n)", lambda m: m.group(1) + checks, text, count=1, flags=re.S)

    core = module_text(text, "ashcroft_core_gates")
    shell = module_text(text, "ashcroft_shell")
    if core is None or shell is None:
        return None, "netlist has no ashcroft_core_gates or ashcroft_shell"
    ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", core, re.M)
    if not ports or not any(name == "core_status" for _, _, name in ports):
        return None, "core netlist ports not found"

    lines = ["module ashcroft_core ("]
    declarations = []
    for direction, msb, name in ports:
        if name == "core_status":
            declarations.append(f"  {direction} ashcroft_pkg::core_status_t {name}")
        else:
            width = f"[{msb}:0] " if msb else ""
            declarations.append(f"  {direction} wire {width}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  if ($bits(core_status) != {dict((n, m) for _, m, n in ports)['core_status']} + 1)")
    lines.append("    $error(\"core_status width differs from ashcroft_pkg\");")
    lines.append("  ashcroft_core_gates u_gates (" + ", ".join(f".{n}({n})" for _, _, n in ports) + ");")
    lines.append("endmodule")

    # Debug counters are removed by synthesis, and a reset net that drives nothing
    # is gone, so its probe reads X and a command tied to it times out.
    defines = ["`define TB_FFT_CONFLICTS 0"]
    for name in RESETS:
        if not re.search(rf"^\s*wire {name};", shell, re.M):
            defines.append(f"`define TB_{name.upper()} 1'bx")

    sim_netlist = os.path.join(out, "sim_netlist.v")
    with open(sim_netlist, "w") as handle:
        handle.write(text)
    wrapper = os.path.join(out, "core_wrapper.sv")
    with open(wrapper, "w") as handle:
        handle.write("\n".join(defines + [""] + lines) + "\n")
    missing = [d.split()[1] for d in defines[1:]]
    return (sim_netlist, wrapper, missing), ""


# ---- Verilator build ---------------------------------------------------------

def build(top, out, files, variant, build_dir, jobs, stages):
    num_ofdma, num_atdma = run_case.VARIANTS[variant]
    # A gate-level model is about 160 MB of C++, so the compiler runs at -O1 on many
    # small files. Verilator otherwise joins them into one file per job, which
    # takes the compiler hours.
    flags = [f for f in run_case.VERILATOR_FLAGS if f != "-O3"]
    flags[flags.index("-j") + 1] = str(jobs)
    flags[flags.index("-CFLAGS") + 1] = "-O1"
    flags += [f"-GNUM_OFDMA={num_ofdma}", f"-GNUM_ATDMA={num_atdma}", f"-I{ECP5_CELLS}", "-Wno-MULTIDRIVEN",
              "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-groups", "96"]
    # The job count changes the build time, not the model, so it stays out of the hash
    settings = [f for n, f in enumerate(flags) if f != "-j" and (n == 0 or flags[n - 1] != "-j")]
    stamp = digest_files(files, " ".join(settings) + tool_version(["verilator", "--version"]))
    object_dir = os.path.join(build_dir, f"obj_{variant}_{stamp}")
    binary = os.path.join(object_dir, "tb_sim")
    if os.path.isfile(binary):
        stages.result("Verilator build", True, f"reused {object_dir}")
        return binary
    shutil.rmtree(object_dir, ignore_errors=True)
    os.makedirs(object_dir)
    command = ["verilator"] + flags + ["--Mdir", object_dir, "-o", "tb_sim"] + files
    start = time.time()
    with open(os.path.join(object_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=top, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(os.path.join(object_dir, "build.log")) as log:
            sys.stdout.write("".join([line for line in log if "%Error" in line][:20]))
        stages.result("Verilator build", False, f"see {object_dir}/build.log")
        return None
    stages.result("Verilator build", True, f"{time.time() - start:.0f} s")
    return binary


# ---- Checker -----------------------------------------------------------------

def check(case_dir, run_dir, variant, model, stages):
    command = [sys.executable, os.path.join(ROOT, "tests", "check_case.py"), "--case-dir", case_dir,
               "--run-dir", run_dir, "--variant", variant, "--model", model]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)
    lines = result.stdout.strip().splitlines()
    summary = re.match(r"^(\d+) passed, (\d+) failed", lines[-1]) if lines else None
    ok = (result.returncode == 0 and summary is not None
          and int(summary.group(1)) > 0 and int(summary.group(2)) == 0)
    return stages.result("checker", ok, lines[-1] if lines else f"no output, exit {result.returncode}")


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Short top-level case on the synthesized netlist")
    parser.add_argument("--case", default="coincident_short")
    parser.add_argument("--variant", default="A", choices=sorted(run_case.VARIANTS))
    parser.add_argument("--commit", default="HEAD", help="revision to export, build and run")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netlist"))
    parser.add_argument("--netlist", help="use this synthesis folder instead of synthesizing")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800.0, help="simulation limit in seconds")
    args = parser.parse_args()

    stages = Stages()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)

    top, detail = export(args.commit, build_dir)
    if not stages.result("export", top is not None, f"{args.commit} {detail}"):
        return stages.finish()

    # ---- Netlist
    if args.netlist:
        out = os.path.abspath(args.netlist)
        if not stages.result("netlist", os.path.isfile(os.path.join(out, "netlist.v")), out):
            return stages.finish()
    else:
        out = synthesize(top, args.variant, build_dir, stages)
        if out is None:
            return stages.finish()

    wrapped, detail = write_wrappers(out, args.variant)
    if not stages.result("netlist wrappers", wrapped is not None, detail or out):
        return stages.finish()
    sim_netlist, wrapper, missing = wrapped
    stages.note("FFT bank conflicts", "simulation counter is removed by synthesis, so the checker sees 0")
    for name in missing:
        stages.note(name, "net removed by synthesis, its probe reads X")

    # ---- Case
    case_json = os.path.join(top, "tests", "cases", f"{args.case}.json")
    case_dir = os.path.join(build_dir, "cases", args.case)
    if not stages.result("case file", os.path.isfile(case_json), case_json):
        return stages.finish()
    ok, missing_files = run_case.generate(case_json, case_dir, os.path.join(top, "model"))
    if not stages.result("generate", ok, case_dir if ok else f"missing {missing_files}"):
        return stages.finish()

    # ---- Build and simulate
    # cells_sim.v is left out because its DP16KD is an empty shell; the files it
    # includes hold the logic, flip-flop, carry and LUT RAM models.
    files = (run_case.source_files([os.path.join(top, "rtl", "ashcroft_pkg.sv"), os.path.join(top, "sim", "ecp5")])
             + [os.path.join(ECP5_CELLS, "common_sim.vh"), os.path.join(ECP5_CELLS, "ccu2c_sim.vh"),
                os.path.join(MODELS, "DP16KD.v"), os.path.join(MODELS, "MULT18X18D.v"), os.path.join(MODELS, "TBUF.v"),
                sim_netlist, wrapper]
             + run_case.testbench_files(top))
    binary = build(top, out, files, args.variant, build_dir, args.jobs, stages)
    if binary is None:
        return stages.finish()

    run_dir = os.path.join(build_dir, "runs", f"{args.case}_{args.variant}")
    ok, detail = run_case.simulate(binary, case_dir, run_dir, args.timeout, top)
    stages.result("simulate", ok, f"{detail}, outputs in {run_dir}")

    # The checker runs after a failed simulation too, to show what went wrong
    check(case_dir, run_dir, args.variant, os.path.join(top, "model"), stages)
    return stages.finish()


if __name__ == "__main__":
    sys.exit(main())
