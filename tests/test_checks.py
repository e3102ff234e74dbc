# Project checks on small hand-written inputs

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LAYOUT = ["--lef", "tests/cases/layout/cells.lef", "tests/cases/layout/over_budget.def"]


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def run_odb(script, *arguments):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on the path"
    return run([openroad, "-no_splash", "-exit", "-python", f"scripts/{script}", *arguments])


def run_python(script, *arguments):
    return run([sys.executable, f"scripts/{script}", *arguments])


def clock_files(prefix):
    return ["--part", f"tests/cases/clocks/{prefix}_part_SS.arrivals", f"tests/cases/clocks/{prefix}_part_FF.arrivals",
            "--flat", f"tests/cases/clocks/{prefix}_flat_SS.arrivals", f"tests/cases/clocks/{prefix}_flat_FF.arrivals"]


# Layout databases
def test_utilization_far_below_target_fails():
    code, output = run_odb("utilization.py", *LAYOUT)
    assert code == 1
    assert "FAIL utilization 31.25%" in output


def test_hold_area_over_budget_fails():
    code, output = run_odb("hold_area.py", "10", *LAYOUT)
    assert code == 1
    assert "FAIL hold_area 66.67% (2 buffers" in output


def test_slvt_share_over_limit_fails():
    code, output = run_odb("slvt_share.py", *LAYOUT)
    assert code == 1
    assert "FAIL slvt_share 50.00% of 4 cells" in output


def test_missing_database_fails():
    code, output = run_odb("hold_area.py", "8", "tests/cases/layout/absent.odb")
    assert code == 1
    assert "FAIL no file" in output


# Clock arrivals
def test_clock_targets_pass_when_met():
    for target in ("insertion", "skew", "schedule"):
        code, output = run_python("clock_targets.py", target, *clock_files("met"))
        assert code == 0, target
        assert "FAIL" not in output


def test_insertion_over_limit_fails():
    code, output = run_python("clock_targets.py", "insertion", *clock_files("missed"))
    assert code == 1
    assert "FAIL insertion sienna_part SS ch_clk: 420.0 ps" in output
    assert "FAIL insertion sienna_top SS mrg_clk from the top's root to block sinks: 640.0 ps" in output


def test_skew_over_limits_fails():
    code, output = run_python("clock_targets.py", "skew", *clock_files("missed"))
    assert code == 1
    assert "FAIL skew sienna_part SS ch_clk unscheduled sinks: 240.0 ps" in output
    assert "FAIL skew sienna_top SS mrg_clk across the levels: 140.0 ps, limit 100" in output
    assert "PASS skew sienna_top FF mrg_clk across the levels: 9.0 ps" in output
    assert "note: skew sienna_top SS mrg_clk at the block pins: 40.0 ps, allocated 15, over" in output
    assert "note: skew sienna_top SS mrg_clk top's sinks -10.0 ps early against the blocks' sinks, " \
           "allocated 0 to 20, outside" in output
    assert "clock_targets: skew: 2 passed, 2 failed" in output


def test_skew_allocation_over_passes_within_limit():
    code, output = run_python("clock_targets.py", "skew", *clock_files("split"))
    assert code == 0
    assert "FAIL" not in output
    assert "PASS skew sienna_top SS mrg_clk across the levels: 79.0 ps, limit 100 (7 sinks" in output
    assert "PASS skew sienna_top FF mrg_clk across the levels: 60.0 ps, limit 100" in output
    assert "note: skew sienna_part SS mrg_clk unscheduled sinks: 40.0 ps, allocated 30, over" in output
    assert "note: skew sienna_top SS mrg_clk partitions' own unscheduled sinks: 40.0 ps at most, allocated 30, over" in output
    assert "note: skew sienna_top SS mrg_clk at the block pins: 30.0 ps, allocated 15, over" in output
    assert "note: skew sienna_top SS mrg_clk top's own unscheduled sinks: 79.0 ps, allocated 30, over" in output
    assert "note: skew sienna_top SS mrg_clk top's sinks -1.3 ps early" in output
    assert "clock_targets: skew: 4 passed, 0 failed, 10 reported only" in output


@pytest.mark.parametrize("arrival", ["539.0 ps", "nan", ""])
def test_skew_unparsed_arrival_fails(tmp_path, arrival):
    with open(os.path.join(CASES, "clocks", "split_flat_SS.arrivals")) as stream:
        text = stream.read().replace("539.0\tu_assemble_reg", f"{arrival}\tu_assemble_reg")
    broken = tmp_path / "broken_flat_SS.arrivals"
    broken.write_text(text)
    files = clock_files("split")
    files[4] = str(broken)
    code, output = run_python("clock_targets.py", "skew", *files)
    assert code == 1
    assert "broken_flat_SS.arrivals:18: unparsed line" in output
    assert "PASS skew sienna_top" not in output


def test_skew_missing_arrivals_fail():
    files = clock_files("split")
    files[5] = "tests/cases/clocks/absent_flat_FF.arrivals"
    code, output = run_python("clock_targets.py", "skew", *files)
    assert code == 1
    assert "FAIL skew cannot read tests/cases/clocks/absent_flat_FF.arrivals" in output


def test_skew_without_fast_corner_fails():
    code, output = run_python("clock_targets.py", "skew", *clock_files("split")[:5])
    assert code == 1
    assert "FAIL skew no flat session at the fast corner" in output
    assert "PASS skew sienna_top SS mrg_clk across the levels: 79.0 ps" in output


def test_schedule_off_plan_or_absent_fails():
    code, output = run_python("clock_targets.py", "schedule", *clock_files("missed"))
    assert code == 1
    assert "FAIL schedule sienna_part SS last_value_macros on ch_clk: planned -100 ps, achieved -125.7 ps" in output
    assert "FAIL schedule sienna_top SS: no scheduled group at this level" in output


def test_arrivals_without_parasitics_fail(tmp_path):
    with open(os.path.join(CASES, "clocks", "met_part_SS.arrivals")) as stream:
        text = stream.read().replace("parasitics\tSS.spef", "parasitics\tnone")
    ideal = tmp_path / "ideal_part_SS.arrivals"
    ideal.write_text(text)
    files = clock_files("met")
    files[1] = str(ideal)
    code, output = run_python("clock_targets.py", "skew", *files)
    assert code == 1
    assert "timed without extracted parasitics" in output


# Flat timing
def test_flat_timing_negative_hold_fails():
    code, output = run_python("flat_timing.py", "tests/cases/timing/met_func_SS.slack",
                              "tests/cases/timing/hold_miss_func_FF.slack")
    assert code == 1
    assert "FAIL flat_timing: func FF mrg_clk negative hold slack" in output


def test_flat_timing_truncated_table_fails():
    code, output = run_python("flat_timing.py", "tests/cases/timing/truncated_func_SS.slack")
    assert code == 1
    assert "unparsed line" in output


def test_flat_timing_met_passes():
    code, output = run_python("flat_timing.py", "tests/cases/timing/met_func_SS.slack")
    assert code == 0
    assert "PASS flat_timing" in output


# IR drop of both levels
def test_ir_sum_over_limit_fails():
    code, output = run_python("ir_sum.py", "tests/cases/ir/part_report.json", "tests/cases/ir/top_report.json")
    assert code == 1
    assert "FAIL ir_sum VDD: 1.40% + 1.80% = 3.20%" in output
    assert "PASS ir_sum VSS" in output


def test_ir_sum_without_ir_run_fails():
    code, output = run_python("ir_sum.py", "tests/cases/ir/part_report.json", "tests/cases/ir/not_run_report.json")
    assert code == 1
    assert "the ir check did not run" in output


# Four-state simulation
def test_four_state_unknown_valid_fails(tmp_path):
    assert shutil.which("iverilog"), "iverilog is not on the path"
    code, output = run_python("four_state.py", "tests/cases/four_state/unknown_valid.toml", str(tmp_path))
    assert code == 1
    assert "FAIL four_state out_valid: unknown" in output
    assert "PASS four_state out_ready" in output


# Flat timing session on a two-copy case
def flat_session(tmp_path, **changes):
    sta = shutil.which("sta")
    assert sta, "sta is not on the path"
    libs = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    settings = {
        "CHECK_MODE": "func", "CHECK_CORNER": "SS", "CHECK_ROLE": "slow", "CHECK_TOP": "mini_top",
        "CHECK_SDC": "tests/cases/flat/mini_top.sdc",
        "CHECK_LIBS": f"{libs}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz {libs}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "CHECK_NETLISTS": "tests/cases/flat/mini_top.v tests/cases/flat/mini_part.v",
        "CHECK_SPEF": "tests/cases/flat/mini_top.spef", "CHECK_BLOCK_SPEF": "tests/cases/flat/mini_part.spef",
        "CHECK_BLOCK_INSTANCES": "u_part0 u_part1", "CHECK_BLOCK_CLOCK_PORTS": "clk",
        "CHECK_SLACK": str(tmp_path / "flat_func_SS.slack"), "CHECK_ARRIVALS": str(tmp_path / "flat_func_SS.arrivals"),
    }
    settings.update(changes)
    result = subprocess.run([sta, "-no_splash", "-exit", "scripts/timing_session.tcl"], cwd=ROOT,
                            env={**os.environ, **settings}, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_flat_session_negative_setup_fails(tmp_path):
    code, output = flat_session(tmp_path)
    assert code == 0
    arrivals = (tmp_path / "flat_func_SS.arrivals").read_text()
    assert "sink\tclk\tentry\t" in arrivals and "u_part1/second_reg/CLK" in arrivals
    code, output = run_python("flat_timing.py", str(tmp_path / "flat_func_SS.slack"))
    assert code == 1
    assert "FAIL flat_timing: func SS clk negative setup and hold slack" in output


def test_flat_session_reads_block_driven_nets_from_the_block(tmp_path):
    code, output = flat_session(tmp_path)
    assert "timing: 2 nets driven by a block left out of the level's SPEF, 2 kept" in output


def test_flat_session_level_spef_without_block_driven_nets_fails(tmp_path):
    code, output = flat_session(tmp_path, CHECK_SPEF="tests/cases/flat/mini_top_inner.spef")
    assert code != 0
    assert "names no net driven by a block of mini_part" in output
    assert not (tmp_path / "flat_func_SS.slack").exists()


def test_flat_session_joins_block_inputs(tmp_path):
    code, output = flat_session(tmp_path)
    assert "timing: 1 nets that the level drives into a block joined with the block's input wires at 2 pins; 0 pins" in output
    joined = (tmp_path / "flat_func_SS.level.joined.spef").read_text()
    assert "u_part0/first_reg:D" in joined and "u_part1/first_reg:D" in joined
    assert "u_part0:d" not in joined
    assert "launch:1000000000" in joined and "launch:2000000002" in joined
    assert "Warning" not in output
    assert "stage" not in joined


def test_flat_session_block_spef_without_input_port_fails(tmp_path):
    code, output = flat_session(tmp_path, CHECK_BLOCK_SPEF="tests/cases/flat/mini_part_outputs.spef")
    assert code != 0
    assert "has no input port net for any of 2 pins, such as u_part0/d" in output
    assert not (tmp_path / "flat_func_SS.slack").exists()


def test_flat_session_missing_spef_fails(tmp_path):
    code, output = flat_session(tmp_path, CHECK_BLOCK_SPEF="tests/cases/flat/absent.spef")
    assert code != 0
    assert "no block SPEF" in output
    assert not (tmp_path / "flat_func_SS.slack").exists()


def test_flat_session_lists_schedule_groups(tmp_path):
    code, output = flat_session(tmp_path, CHECK_TOP_SCHEDULE="tests/cases/flat/mini_schedule.tcl",
                                CHECK_SCHEDULE_VIEW_DIR="tests/cases/flat/views")
    assert code == 0
    arrivals = (tmp_path / "flat_func_SS.arrivals").read_text()
    assert "group\tlaunch_early\tclk\t-20\tlaunch_reg/CLK" in arrivals
    assert "group\tblock_pins\tclk\t-20\tu_part1/clk" in arrivals


def test_flat_session_schedule_without_views_fails(tmp_path):
    code, output = flat_session(tmp_path, CHECK_TOP_SCHEDULE="tests/cases/flat/mini_schedule.tcl")
    assert code != 0
    assert "mini_part_clock.tcl" in output


def test_flat_session_stale_schedule_fails(tmp_path):
    code, output = flat_session(tmp_path, CHECK_TOP_SCHEDULE="tests/cases/flat/stale_schedule.tcl")
    assert code != 0
    assert "no pin retired_reg/CLK for group launch_early" in output
    assert not (tmp_path / "flat_func_SS.arrivals").exists()


# Flat scan shift session on the two-copy case
def shift_session(tmp_path, netlist, **changes):
    settings = {
        "CHECK_MODE": "shift", "CHECK_TOP": "shift_top", "CHECK_SDC": "tests/cases/flat/shift_top.sdc",
        "CHECK_FLAT_SDC": "flow/sdc/sienna_top_flat_shift.sdc",
        "CHECK_NETLISTS": f"tests/cases/flat/{netlist} tests/cases/flat/mini_part.v",
        "CHECK_SPEF": "none", "CHECK_BLOCK_CLOCK_PORTS": "", "CHECK_ARRIVALS": "",
        "CHECK_SLACK": str(tmp_path / "flat_shift_SS.slack"),
    }
    settings.update(changes)
    return flat_session(tmp_path, **settings)


def hold_wns(path):
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["shift", "SS", "all"]:
            return float(fields[5])
    raise AssertionError(f"no hold figure in {path}")


def worst_hold_endpoint(path):
    for line in path.read_text().splitlines():
        if line.startswith("Endpoint:"):
            return line.split()[1]
    raise AssertionError(f"no endpoint in {path}")


def test_flat_shift_session_counts_ports_at_their_own_interface(tmp_path):
    # The die's mean register is a partition's, behind the trunk, so the top's scan_out misses hold
    code, output = shift_session(tmp_path / "die", "shift_top.v", CHECK_FLAT_SDC="")
    assert code == 0
    assert hold_wns(tmp_path / "die" / "flat_shift_SS.slack") < 0
    assert worst_hold_endpoint(tmp_path / "die" / "flat_shift_SS.hold.rpt") == "scan_out"
    code, output = shift_session(tmp_path / "interface", "shift_top.v")
    assert code == 0
    for interface in ("phy0_d", "phy1_d", "cfg_data, cfg_valid", "scan_in", "scan_out"):
        assert f"timing: {interface}: 1 registers, scan_clk mean" in output
    assert "timing: 1 ports without a path: cfg_data" in output
    assert hold_wns(tmp_path / "interface" / "flat_shift_SS.slack") > 0


def test_flat_shift_session_interface_without_registers_fails(tmp_path):
    code, output = shift_session(tmp_path, "shift_top_uncaptured.v")
    assert code != 0
    assert "flat constraints: no scan_clk register on the paths of phy1_d" in output
    assert not (tmp_path / "flat_shift_SS.slack").exists()


def test_clock_targets_without_flat_sessions_fail():
    files = clock_files("met")[:3]
    code, output = run_python("clock_targets.py", "skew", *files)
    assert code == 1
    assert "FAIL skew no sessions given with --flat" in output
    assert "PASS skew sienna_part SS ch_clk" in output
