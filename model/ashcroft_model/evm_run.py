# ==============================================================================
# evm_run.py
# OFDMA EVM run on the bit-exact model
# ==============================================================================
"""python3 -m ashcroft_model.evm_run [--symbols N] [--budget] [--quick]

Prints the EVM of every scenario (mean over subcarriers and the worst
subcarrier) and exits non-zero if any scenario misses the limit, if any symbol
saturates, or if a scenario yields fewer symbols than asked for.
"""

import argparse
import sys

import numpy as np

from . import siggen
from .evm import Scenario, default_scenarios, run_scenario, symbols_fixed

EVM_LIMIT_DB = -45.0


def headroom_check(symbols):
    """Wanted channel alone at 12 dB back-off, the strongest level it can take."""
    scenario = Scenario("headroom_alone_12db", 1200, 24, 8, 0, symbols=symbols, backoff_db=12.0)
    rng = np.random.default_rng(99)
    wanted, _ = scenario.transmitters()
    length = scenario.length()
    wave, _ = siggen.ofdma_waveform(wanted, 0, length, rng)
    codes, _, clipped = siggen.quantize(wave, scenario.backoff_db)
    bins, saturated = symbols_fixed(np.arange(length), codes, scenario.channel(), symbols)
    peak = float(np.max(np.abs(np.concatenate([bins.real, bins.imag])))) if len(bins) else 0.0
    return len(bins), peak, clipped, saturated


def main(argv=None):
    parser = argparse.ArgumentParser(description="EVM of the bit-exact OFDMA chain")
    parser.add_argument("--symbols", type=int, default=64, help="symbols per scenario, training included")
    parser.add_argument("--budget", action="store_true", help="print the error budget of each scenario")
    parser.add_argument("--quick", action="store_true", help="two scenarios only")
    args = parser.parse_args(argv)

    scenarios = default_scenarios(args.symbols)
    if args.quick:
        scenarios = [scenarios[0], scenarios[3]]

    failures = []
    print("%-20s %5s %6s %7s %5s %9s %9s %8s" % ("scenario", "m", "prefix", "rolloff", "side",
                                                 "EVM dB", "worst dB", "peak"))
    for scenario in scenarios:
        result = run_scenario(scenario, budget=args.budget)
        side = {1: "above", -1: "below", 0: "alias"}[scenario.side]
        print("%-20s %5d %6d %7d %5s %9.1f %9.1f %8.0f" % (
            result["name"], result["m"], result["prefix"], result["rolloff"], side,
            result["evm_db"], result["worst_db"], result["peak_bin"]))
        if args.budget:
            for name, value in result["budget"]:
                print("    %-36s %7.1f dB" % (name, value))
        if result["symbols"] < args.symbols - scenario.training:
            failures.append("%s: %d symbols measured" % (scenario.name, result["symbols"]))
        if not (result["evm_db"] <= EVM_LIMIT_DB and result["worst_db"] <= EVM_LIMIT_DB):
            failures.append("%s: EVM %.1f dB, worst subcarrier %.1f dB" % (
                scenario.name, result["evm_db"], result["worst_db"]))
        if result["saturated"]:
            failures.append("%s: %d symbols saturated" % (scenario.name, result["saturated"]))

    count, peak, clipped, saturated = headroom_check(min(args.symbols, 12))
    print("headroom: wanted alone at 12 dB back-off, %d symbols, peak bin %.0f of 32767, "
          "%d ADC samples clipped, %d symbols saturated" % (count, peak, clipped, saturated))
    if count == 0 or saturated:
        failures.append("headroom: %d of %d symbols saturated" % (saturated, count))

    for failure in failures:
        print("FAIL " + failure)
    print("%d scenarios, %d failures, limit %.1f dB" % (len(scenarios), len(failures), EVM_LIMIT_DB))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
