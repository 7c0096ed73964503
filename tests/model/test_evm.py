# ==============================================================================
# test_evm.py
# EVM smoke run at reduced size
# ==============================================================================

import numpy as np

from ashcroft_model import channelizer, evm
from ashcroft_model.evm_run import EVM_LIMIT_DB


def smoke(side):
    scenario = evm.Scenario("smoke", 1200, 24, 8, side, symbols=12, seed=4)
    return evm.run_scenario(scenario)


def test_evm_smoke_meets_the_limit():
    for side in (+1, -1):
        result = smoke(side)
        assert result["symbols"] == 8 and result["saturated"] == 0
        assert result["evm_db"] <= EVM_LIMIT_DB - 5.0
        assert result["worst_db"] <= EVM_LIMIT_DB


def test_evm_smoke_sees_a_weak_final_half_band(monkeypatch):
    # Trading stopband for ripple: the alias of the stronger neighbour must show
    taps = channelizer.H3.copy()
    taps[55 - 5] += 300
    taps[55 + 5] += 300
    taps[55 - 1] -= 300
    taps[55 + 1] -= 300
    monkeypatch.setattr(channelizer, "H3", taps)
    result = smoke(+1)
    assert result["worst_db"] > EVM_LIMIT_DB


def test_budget_terms_add_up_to_the_total():
    scenario = evm.Scenario("budget", 1200, 24, 8, +1, symbols=12, seed=4)
    result = evm.run_scenario(scenario, budget=True)
    total = 10 * np.log10(sum(10 ** (value / 10) for _, value in result["budget"]))
    assert abs(total - result["evm_db"]) < 1.5
