#==============================================================================
# fft_case.py
# FFT unit cases: stimulus generation and result check
#==============================================================================

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

from ashcroft_model.fft import fft1024, select_bins  # noqa: E402

SYMBOL_PERIOD = 4192      # shortest symbol in sample cycles
CYCLE_BUDGET = 1048       # cycles per symbol
CYCLE_TARGET = 900
NUM_CH = 4


# ---- Symbol content ----------------------------------------------------------

def content(kind, rng):
    full = (1 << 17) - 1
    if kind == "random":
        amplitude = 2000
    elif kind == "loud":
        amplitude = 30000
    elif kind == "full":
        amplitude = full
    else:
        amplitude = 0
    if amplitude:
        x_i = rng.integers(-amplitude - 1, amplitude + 1, 1024)
        x_q = rng.integers(-amplitude - 1, amplitude + 1, 1024)
        if kind == "full":
            x_i = np.where(rng.random(1024) < 0.5, -full - 1, full)
            x_q = np.where(rng.random(1024) < 0.5, -full - 1, full)
        return x_i, x_q
    x_i = np.zeros(1024, dtype=np.int64)
    x_q = np.zeros(1024, dtype=np.int64)
    if kind == "dc":
        x_i[:] = full
        x_q[:] = -full - 1
    elif kind == "impulse":
        x_i[0] = full
        x_q[0] = full
    elif kind == "tone":
        n = np.arange(1024)
        x_i = np.round(100000 * np.cos(2 * np.pi * 37 * n / 1024)).astype(np.int64)
        x_q = np.round(100000 * np.sin(2 * np.pi * 37 * n / 1024)).astype(np.int64)
    elif kind == "nyquist":
        x_i[:] = np.where(np.arange(1024) % 2 == 0, full, -full - 1)
    return x_i, x_q


# ---- Schedules -----------------------------------------------------------------

BIN_RANGES = [
    (-512, 960), (510, 960), (0, 2), (511, 2), (-1, 2), (-1, 960),
    (-480, 960), (100, 64), (-2, 4), (301, 960), (-512, 2), (0, 960),
]


def schedule_coincident(rng):
    """Four channels completing on one cycle, three symbol periods in a row."""
    entries = []
    for period in range(3):
        for channel in range(NUM_CH):
            entries.append((100 + period * SYMBOL_PERIOD, channel, "loud", (-480, 960)))
    return entries


def schedule_mixed(rng):
    """Every content kind and bin range, then a back-to-back burst and a saturating set."""
    kinds = ["random", "loud", "full", "dc", "impulse", "tone", "zero", "nyquist"]
    entries = []
    cycle = 100
    for index, bins in enumerate(BIN_RANGES):
        entries.append((cycle, index % NUM_CH, kinds[index % len(kinds)], bins))
        cycle += 1500
    # Three symbols per channel inside a few cycles keep the engine busy back to back.
    for repeat in range(3):
        for channel in range(NUM_CH):
            offset = repeat * 2 + (channel % 2)
            entries.append((cycle + offset, channel, kinds[(repeat + channel) % len(kinds)],
                            BIN_RANGES[(repeat * 4 + channel) % len(BIN_RANGES)]))
    cycle += 12 * 1100
    for channel in range(NUM_CH):
        entries.append((cycle, channel, "full", (-512, 960)))
    return sorted(entries, key=lambda entry: (entry[0], entry[1]))


RESET_CYCLE = 1900
RESET_LENGTH = 4
ALONE_LATENCY = 1500      # one symbol alone, request to last bin, with margin


def schedule_reset(rng):
    """A reset while one symbol computes and one waits, then completions right after it."""
    release = RESET_CYCLE + RESET_LENGTH
    return [
        (100, 0, "loud", (-480, 960)),
        (1500, 1, "loud", (-480, 960)),
        (1500, 2, "random", (0, 960)),
        (release, 2, "loud", (-512, 960)),
        (release + 1, 3, "full", (510, 960)),
        (release + 2, 1, "random", (-1, 2)),
    ]


# Each case: schedule, resets as (first cycle, length)
SCHEDULES = {
    "coincident": (schedule_coincident, []),
    "mixed": (schedule_mixed, []),
    "reset": (schedule_reset, [(RESET_CYCLE, RESET_LENGTH)]),
}


def generate(args):
    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    schedule, resets = SCHEDULES[args.case]
    entries = schedule(rng)

    schedule_lines = [str(len(entries))]
    sample_lines = []
    expected = []
    for number, (cycle, channel, kind, (bin_start, bin_count)) in enumerate(entries):
        symbol = int(rng.integers(0, 1 << 32))
        timestamp = int(rng.integers(0, 1 << 32))
        slip = int(rng.integers(0, 2))
        x_i, x_q = content(kind, rng)
        schedule_lines.append(f"{cycle} {channel} {symbol:08x} {timestamp:08x} "
                              f"{bin_start} {bin_count} {slip}")
        for value_i, value_q in zip(x_i, x_q):
            sample_lines.append(f"{((int(value_i) & 0x3FFFF) << 18) | (int(value_q) & 0x3FFFF):09x}")
        bins_i, bins_q, saturations = fft1024(x_i, x_q)
        header = (f"H {channel} {symbol:08x} {timestamp:08x} {bin_start} {bin_count} "
                  f"{int(saturations > 0)} {slip}")
        lines = [header]
        for value_i, value_q in zip(*select_bins(bins_i, bins_q, bin_start, bin_count)):
            lines.append(f"B {int(value_i) & 0xFFFF:04x} {int(value_q) & 0xFFFF:04x}")
        # A symbol completed before a reset is lost unless it has left entirely.
        lost = any(cycle < start + length and cycle + ALONE_LATENCY > start for start, length in resets)
        if not lost:
            expected.append({"cycle": cycle, "channel": channel, "lines": lines, "kind": kind})

    # Requests are served in completion order, ties by channel number.
    expected.sort(key=lambda entry: (entry["cycle"], entry["channel"]))
    with open(out / "expected.txt", "w") as file:
        for entry in expected:
            file.write(f"S {entry['cycle']} {entry['kind']}\n")
            file.write("\n".join(entry["lines"]) + "\n")
    (out / "schedule.txt").write_text("\n".join(schedule_lines) + "\n")
    reset_lines = [str(len(resets))] + [f"{start} {length}" for start, length in resets]
    (out / "resets.txt").write_text("\n".join(reset_lines) + "\n")
    (out / "symbols.hex").write_text("\n".join(sample_lines) + "\n")
    print(f"{args.case}: {len(entries)} symbols written to {out}")


# ---- Check ---------------------------------------------------------------------

def read_expected(path):
    symbols = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S":
            symbols.append({"cycle": int(fields[1]), "kind": fields[2], "lines": []})
        elif fields[0] in ("H", "B"):
            symbols[-1]["lines"].append(line)
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    return symbols


def read_output(path):
    symbols = []
    done = []
    cycles = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "D" and len(fields) == 3:
            done.append((int(fields[1]), int(fields[2])))
        elif tag == "C" and len(fields) == 2:
            cycles.append(int(fields[1]))
        elif tag == "H" and len(fields) == 8:
            current = {"lines": [line], "end": None}
            symbols.append(current)
        elif tag == "B" and len(fields) == 3 and current is not None:
            current["lines"].append(line)
        elif tag == "E" and len(fields) == 3 and current is not None:
            current["end"] = int(fields[1])
            current = None
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    return symbols, done, cycles


def read_resets(path):
    lines = path.read_text().split("\n")
    count = int(lines[0])
    resets = []
    for line in lines[1:1 + count]:
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line {line!r}")
        resets.append((int(fields[0]), int(fields[1])))
    return resets


def read_status(path):
    status = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line {line!r}")
        status[fields[0]] = int(fields[1])
    for key in ("symbols_in", "symbols_out", "symbols_lost", "fft_backlog_max", "fft_cycles_last",
                "bank_conflicts", "errors", "fft_overflow_count", "releases"):
        if key not in status:
            raise ValueError(f"{path}: {key} missing")
    return status


def check(args):
    run = pathlib.Path(args.dir)
    expected = read_expected(run / "expected.txt")
    output, done, cycles = read_output(run / "bins.txt")
    status = read_status(run / "status.txt")
    failures = []

    if len(output) != len(expected):
        failures.append(f"{len(output)} symbols out, {len(expected)} expected")
    for number, (want, got) in enumerate(zip(expected, output)):
        if want["lines"][0] != got["lines"][0]:
            failures.append(f"symbol {number}: header {got['lines'][0]!r}, expected {want['lines'][0]!r}")
        if len(want["lines"]) != len(got["lines"]):
            failures.append(f"symbol {number}: {len(got['lines']) - 1} bins, expected {len(want['lines']) - 1}")
            continue
        wrong = [index for index, (a, b) in enumerate(zip(want["lines"][1:], got["lines"][1:])) if a != b]
        if wrong:
            failures.append(f"symbol {number} ({want['kind']}): {len(wrong)} bins differ, "
                            f"first at offset {wrong[0]}: {got['lines'][wrong[0] + 1]!r} "
                            f"expected {want['lines'][wrong[0] + 1]!r}")

    # Status counters restart at a reset, so only symbols after the last one count.
    resets = read_resets(run / "resets.txt")
    restart = max((start + length for start, length in resets), default=0)
    overflow_symbols = sum(int(want["lines"][0].split()[6]) for want in expected
                           if want["cycle"] >= restart)
    if status["fft_overflow_count"] != overflow_symbols:
        failures.append(f"fft_overflow_count {status['fft_overflow_count']}, expected {overflow_symbols}")
    if status["bank_conflicts"] != 0:
        failures.append(f"{status['bank_conflicts']} bank conflicts")
    if status["errors"] != 0:
        failures.append(f"{status['errors']} testbench errors")
    if status["releases"] != status["symbols_in"] - status["symbols_lost"]:
        failures.append(f"{status['releases']} slot releases for "
                        f"{status['symbols_in'] - status['symbols_lost']} symbols served")
    if not cycles:
        failures.append("no compute time reported")

    latencies = [got["end"] - want["cycle"] for want, got in zip(expected, output)
                 if got["end"] is not None and want["cycle"] >= restart]
    worst = max(latencies) if latencies else None
    if worst is not None and status["fft_backlog_max"] != worst:
        failures.append(f"fft_backlog_max {status['fft_backlog_max']}, testbench measured {worst}")
    if args.budget:
        if worst is None or worst > SYMBOL_PERIOD:
            failures.append(f"worst backlog {worst} exceeds {SYMBOL_PERIOD} cycles")
        if cycles and max(cycles) > CYCLE_BUDGET:
            failures.append(f"compute time {max(cycles)} exceeds {CYCLE_BUDGET} cycles per symbol")

    print(f"{run.name}: {len(output)} symbols, compute cycles per symbol "
          f"min {min(cycles) if cycles else '-'} max {max(cycles) if cycles else '-'} "
          f"(budget {CYCLE_BUDGET}, target {CYCLE_TARGET}), worst backlog {worst} "
          f"(limit {SYMBOL_PERIOD}), overflow symbols {status['fft_overflow_count']}, "
          f"end cycle {status.get('end_cycle')}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def corrupt(args):
    """Copy the expected file with one bin changed, for the checker's own test."""
    path = pathlib.Path(args.dir) / "expected.txt"
    lines = path.read_text().splitlines()
    target = next(index for index, line in enumerate(lines) if line.startswith("B "))
    fields = lines[target].split()
    fields[1] = f"{int(fields[1], 16) ^ 1:04x}"
    lines[target] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gen = commands.add_parser("generate")
    gen.add_argument("case", choices=sorted(SCHEDULES))
    gen.add_argument("--out", required=True)
    gen.add_argument("--seed", type=int, default=1)
    chk = commands.add_parser("check")
    chk.add_argument("dir")
    chk.add_argument("--budget", action="store_true")
    bad = commands.add_parser("corrupt")
    bad.add_argument("dir")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
        return 0
    if args.command == "corrupt":
        corrupt(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
