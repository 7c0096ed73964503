# ==============================================================================
# test_floorplan.py
# Strip geometry on a model of the LFE5U-85F grid
# ==============================================================================

from collections import Counter

import pytest

import floorplan

DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
MULT_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45,
                49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92,
                96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119)
EBR_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
               49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
               96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)


def device_sites(extra=()):
    sites = []
    for x in range(2, 125):
        for y in range(2, 94):
            if y in DSP_ROWS or y in EBR_ROWS:
                continue
            for slice_name in "ABCD":
                for k in (0, 1):
                    sites.append([f"X{x}/Y{y}/SLICE{slice_name}.K{k}", "TRELLIS_COMB", x, y])
                    sites.append([f"X{x}/Y{y}/SLICE{slice_name}.FF{k}", "TRELLIS_FF", x, y])
            sites.append([f"X{x}/Y{y}/SLICEC.RAMW", "TRELLIS_RAMW", x, y])
    for y in DSP_ROWS:
        for index, x in enumerate(MULT_COLUMNS):
            sites.append([f"X{x}/Y{y}/MULT18_{index % 4}", "MULT18X18D", x, y])
    for y in EBR_ROWS:
        for index, x in enumerate(EBR_COLUMNS):
            sites.append([f"X{x}/Y{y}/EBR{index % 4}", "DP16KD", x, y])
    sites.extend(extra)
    return sites


def shell_demand():
    return {
        "adc": Counter(TRELLIS_COMB=677, TRELLIS_FF=410),
        "link": Counter(TRELLIS_COMB=2921, TRELLIS_FF=1811, TRELLIS_RAMW=51, DP16KD=14),
        "top": Counter(TRELLIS_COMB=1025, TRELLIS_FF=396),
        "host": Counter(TRELLIS_COMB=5567, TRELLIS_FF=4782, TRELLIS_RAMW=180, DP16KD=2),
    }


def test_strips_hold_no_multiplier_and_leave_the_core_its_share():
    device = floorplan.Device(device_sites())
    strips, core, total = floorplan.build_floorplan(device, shell_demand())

    assert core["MULT18X18D"] == total["MULT18X18D"] == 156
    assert core["DP16KD"] >= floorplan.CORE_EBR_MIN
    mults = device.hard["MULT18X18D"]
    for strip in strips:
        for x0, y0, x1, y1 in strip["rectangles"]:
            assert not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x, y in mults)
        for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            assert strip["demand"][kind] <= 0.7 * strip["sites"][kind]
        assert strip["sites"]["DP16KD"] >= strip["demand"]["DP16KD"]
        for _, _, y in strip["ebr_sites"]:
            assert y in EBR_ROWS


def test_top_strip_stays_above_the_first_multiplier_row():
    device = floorplan.Device(device_sites())
    strips, _, _ = floorplan.build_floorplan(device, shell_demand())
    top = next(strip for strip in strips if strip["name"] == "top")
    assert max(rect[3] for rect in top["rectangles"]) < min(DSP_ROWS)


def test_strips_do_not_overlap():
    device = floorplan.Device(device_sites())
    strips, _, _ = floorplan.build_floorplan(device, shell_demand())
    seen = set()
    for strip in strips:
        tiles = {(x, y) for x0, y0, x1, y1 in strip["rectangles"]
                 for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
        assert not tiles & seen
        seen |= tiles
    ebr = [name for strip in strips for name, _, _ in strip["ebr_sites"]]
    assert len(ebr) == len(set(ebr))


def test_multiplier_site_inside_a_strip_fails():
    device = floorplan.Device(device_sites(extra=[["X3/Y15/MULT18_9", "MULT18X18D", 3, 15]]))
    with pytest.raises(floorplan.FloorplanError, match="covers MULT18X18D"):
        floorplan.build_floorplan(device, shell_demand())


def test_shell_multiplier_fails():
    demand = shell_demand()
    demand["link"]["MULT18X18D"] = 1
    with pytest.raises(floorplan.FloorplanError, match="multipliers"):
        floorplan.build_floorplan(floorplan.Device(device_sites()), demand)


def test_core_short_of_ebr_fails():
    demand = shell_demand()
    demand["host"]["DP16KD"] = 100
    with pytest.raises(floorplan.FloorplanError):
        floorplan.build_floorplan(floorplan.Device(device_sites()), demand)


def test_top_strip_too_small_fails():
    demand = shell_demand()
    demand["top"]["TRELLIS_COMB"] = 40000
    with pytest.raises(floorplan.FloorplanError, match="strip top cannot reach"):
        floorplan.build_floorplan(floorplan.Device(device_sites()), demand)


def test_unknown_shell_unit_fails():
    cells = {"u_shell.u_sdram.state_TRELLIS_FF_Q": "TRELLIS_FF", "u_core.x": "LUT4"}
    with pytest.raises(floorplan.FloorplanError, match="u_sdram"):
        floorplan.demand_by_strip(cells)


def test_shell_level_cells_follow_their_port():
    cells = {
        "u_shell.bin_valid_TRELLIS_FF_Q": "TRELLIS_FF",
        "u_shell.atdma_nco_step_TRELLIS_FF_Q_3": "TRELLIS_FF",
        "u_shell.u_adc_capture.sample_TRELLIS_FF_Q": "TRELLIS_FF",
        "u_shell.mystery_LUT4_Z": "LUT4",
    }
    demand, _, defaulted = floorplan.demand_by_strip(cells)
    assert demand["link"]["TRELLIS_FF"] == 1
    assert demand["host"]["TRELLIS_FF"] == 1
    assert demand["adc"]["TRELLIS_FF"] == 1
    assert demand["host"]["TRELLIS_COMB"] == 1
    assert defaulted == {"mystery": 1}


def test_packed_demand_counts_distributed_ram_as_six_luts():
    demand = floorplan.packed_demand(Counter(LUT4=10, CCU2C=3, TRELLIS_DPR16X4=2, TRELLIS_FF=7))
    assert demand["TRELLIS_COMB"] == 10 + 6 + 12
    assert demand["TRELLIS_RAMW"] == 2


def test_longest_shell_chain_sets_the_strip_width(tmp_path):
    cells = {}
    for index in range(10):
        connections = {"CIN": [100 + index], "COUT": [101 + index]}
        cells[f"u_adc_capture.count_{index}"] = {"type": "CCU2C", "connections": connections}
    cells["u_adc_capture.flag"] = {"type": "TRELLIS_FF", "connections": {}}
    path = tmp_path / "shell.json"
    path.write_text(__import__("json").dumps({"modules": {"ashcroft_shell": {"cells": cells}}}))
    types, chains = floorplan.read_netlist(str(path))
    assert chains == {"u_shell.u_adc_capture.count_0": 10}
    assert floorplan.chain_tiles(chains) == {"adc": 4}

    device = floorplan.Device(device_sites())
    demand = shell_demand()
    strips, _, _ = floorplan.build_floorplan(device, demand, chain_columns={"adc": 12})
    adc = next(strip for strip in strips if strip["name"] == "adc")
    assert adc["rectangles"][0][2] - adc["rectangles"][0][0] + 1 == 12
