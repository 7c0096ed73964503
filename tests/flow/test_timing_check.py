# ==============================================================================
# test_timing_check.py
# Verdicts of the routed timing check on small logs
# ==============================================================================

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow",
                      "timing_check.py")

SAMPLE = "$glbnet$u_shell.clk_sample"
LINK = "$glbnet$u_shell.clk_link"

PLACED = """\
Info: Running timing analysis...
Info: Max frequency for clock '$glbnet$u_shell.clk_sample': 96.10 MHz (FAIL at 102.40 MHz)
Info: 3 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock '$glbnet$u_shell.clk_sample':
Info: Routing globals...
"""

ROUTED = """\
Info: Routing complete.
Info: Router2 time 412.00s
Info: Critical path report for clock '$glbnet$u_shell.clk_sample' (posedge -> posedge):
Info:       type curr  total name
Info: Critical path report for cross-domain path 'posedge $glbnet$u_shell.clk_sample' -> 'posedge $glbnet$u_shell.clk_link':
Info: Max frequency for clock '$glbnet$u_shell.clk_sample': 104.20 MHz (PASS at 102.40 MHz)
Info: Max frequency for clock '$glbnet$u_shell.clk_link': 131.00 MHz (PASS at 120.00 MHz)
"""

HOLD = """\
Info: 2 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock '$glbnet$u_shell.clk_link':
Info:       clk-to-q 0.40 routing 0.10 -> u_shell.u_framer.word_index_TRELLIS_FF_Q.DI hold -0.62
"""

FINISHED = """\

12 warnings, 0 errors

Info: Program finished normally.
"""

# ---- Report and run ------------------------------------------------------------

def report(clocks):
    return {"fmax": {name: {"achieved": achieved, "constraint": required}
                     for name, (achieved, required) in clocks.items()},
            "utilization": {}}


MET = {SAMPLE: (104.2, 102.4), LINK: (131.0, 120.0)}


def run(tmp_path, log_text, report_data, extra=()):
    report_path = tmp_path / "report.json"
    log_path = tmp_path / "nextpnr.log"
    report_path.write_text(json.dumps(report_data))
    log_path.write_text(log_text)
    result = subprocess.run([sys.executable, SCRIPT, str(report_path), "--log", str(log_path), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


# ---- Passing run ---------------------------------------------------------------

def test_routed_log_with_every_clock_met_passes(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(MET))
    assert code == 0, output
    assert "met" in output


def test_hold_violations_before_routing_do_not_count(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(MET))
    assert code == 0, output
    assert "hold violations after routing: 0" in output


# ---- Failing runs --------------------------------------------------------------

def test_log_without_routing_complete_fails(tmp_path):
    code, output = run(tmp_path, PLACED + FINISHED, report(MET))
    assert code != 0, output


def test_log_that_stops_after_routing_fails(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED, report(MET))
    assert code != 0, output


def test_missed_clock_fails(tmp_path):
    clocks = dict(MET)
    clocks[SAMPLE] = (98.7, 102.4)
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(clocks))
    assert code != 0, output
    assert "MISSED" in output


def test_hold_violations_after_routing_fail(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + HOLD + FINISHED, report(MET))
    assert code != 0, output
    assert "hold violations after routing: 2" in output


def test_report_without_fmax_section_fails(tmp_path):
    data = report(MET)
    del data["fmax"]
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, data)
    assert code != 0, output


def test_unconstrained_clock_fails(tmp_path):
    data = report(MET)
    data["fmax"][LINK] = {"achieved": 131.0}
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, data)
    assert code != 0, output


def test_missing_report_fails(tmp_path):
    log_path = tmp_path / "nextpnr.log"
    log_path.write_text(PLACED + ROUTED + FINISHED)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.json"),
                             "--log", str(log_path)], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0


# ---- Required constraints ------------------------------------------------------

REQUIRE = ("--require", "clk_sample=102.4", "--require", "clk_link=120")


def test_required_clocks_at_their_frequency_pass(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(MET), REQUIRE)
    assert code == 0, output


def test_clock_timed_against_the_default_fails(tmp_path):
    clocks = dict(MET)
    clocks[SAMPLE] = (73.0, 12.0)
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(clocks), REQUIRE)
    assert code != 0, output
    assert "constrained to 12.00 MHz, the specification asks 102.40 MHz" in output


def test_required_clock_missing_from_the_report_fails(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(MET),
                       ("--require", "clk_ctrl=50"))
    assert code != 0, output
    assert "matches 0 clocks" in output


def test_malformed_requirement_fails(tmp_path):
    code, output = run(tmp_path, PLACED + ROUTED + FINISHED, report(MET), ("--require", "clk_sample"))
    assert code != 0, output
