# ============================================================================
# test_sweep_probe.py
# Unit tests of the sweep probe's analysis
# ============================================================================

import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "sweep_probe.py"

GROUPS = [
    "PROBE GROUP mode u_decoder.mode_request u_power_seq.state[3:0]",
    "PROBE GROUP reload u_power_seq.reload_request u_sync_reload_request.stage1",
    "PROBE GROUP status u_status.status_request",
]

EFFECTS = [
    "PROBE core record=1 time_ps=2592.451 mode=00000 reload=00 status=1",
    "PROBE mgmt record=1 time_ps=13900.000 mode=00000 reload=00 status=0",
    "PROBE mgmt record=9 time_ps=2036300.000 mode=00000 reload=00 status=1",
    "PROBE mgmt record=19 time_ps=3885900.000 mode=10000 reload=00 status=1",
    "PROBE core record=31 time_ps=5741900.000 mode=10001 reload=00 status=0",
    "PROBE core record=41 time_ps=7597000.000 mode=00000 reload=10 status=0",
    "PROBE core record=52 time_ps=9453000.000 mode=00000 reload=11 status=0",
    "PROBE core record=61 time_ps=11309000.000 mode=00000 reload=11 status=1",
]

PLACEMENTS = [
    "reset_sweep 0 3 - -",
    "reset_sweep 6 2 mode -6",
    "reset_sweep 16 2 mode 0",
    "reset_sweep 26 1 mode 18",
    "reset_sweep 40 1 reload 16",
    "reset_sweep 50 1 reload 20",
    "reset_sweep 60 1 status 0",
]


# ============================================================================
# Helpers
# ============================================================================

def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path


def run(tmp_path, log_lines, placement_lines, *options):
    log = write(tmp_path / "probe.log", log_lines)
    placements = write(tmp_path / "placements.txt", placement_lines)
    return subprocess.run([sys.executable, str(SCRIPT), str(log), str(placements), *options],
                          capture_output=True, text=True)


def good_log():
    return GROUPS + EFFECTS + ["BENCH PASS"]


# ============================================================================
# Good input
# ============================================================================

def test_good_input_counts_each_sweep(tmp_path):
    out = tmp_path / "sweeps.json"
    result = run(tmp_path, good_log(), PLACEMENTS, "--json", str(out))
    assert result.returncode == 0, result.stderr
    sweeps = json.loads(out.read_text())
    assert sweeps["mode"]["mgmt"]["count"] == 2
    assert sweeps["mode"]["mgmt"]["combinations"] == {"00000": [-6], "10000": [0]}
    assert sweeps["mode"]["core"]["placements"][0]["combination"] == "10001"
    assert sweeps["reload"]["core"]["combinations"] == {"10": [16], "11": [20]}
    assert sweeps["status"]["core"]["count"] == 1
    assert sweeps["mode"]["core"]["flops"] == ["u_decoder.mode_request", "u_power_seq.state[3:0]"]
    assert "mode mgmt: 2 placements, 2 combinations" in result.stdout


def test_lines_of_the_other_reset_are_left_out(tmp_path):
    extra = good_log()
    extra.insert(-1, "PROBE core record=8 time_ps=2100000.000 mode=11111 reload=11 status=1")
    result = run(tmp_path, extra, PLACEMENTS)
    assert result.returncode == 0, result.stderr


def test_require_passes_on_its_own_result(tmp_path):
    reference = tmp_path / "reference.json"
    assert run(tmp_path, good_log(), PLACEMENTS, "--json", str(reference)).returncode == 0
    result = run(tmp_path, good_log(), PLACEMENTS, "--require", str(reference))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS every combination" in result.stdout


# ============================================================================
# Bad input
# ============================================================================

def test_placement_without_probe_line_fails(tmp_path):
    placements = PLACEMENTS + ["reset_sweep 70 2 status 3"]
    result = run(tmp_path, good_log(), placements)
    assert result.returncode == 1
    assert "record 70 (status, offset 3): 0 PROBE lines of the mgmt reset" in result.stderr


def test_second_probe_line_in_a_placement_fails(tmp_path):
    extra = good_log()
    extra.insert(-1, "PROBE core record=62 time_ps=11400000.000 mode=00000 reload=11 status=0")
    result = run(tmp_path, extra, PLACEMENTS)
    assert result.returncode == 1
    assert "record 60 (status, offset 0): 2 PROBE lines of the core reset" in result.stderr


def test_unparsed_probe_line_fails(tmp_path):
    broken = good_log()
    broken[4] = "PROBE mgmt record=1 time_ps=13900.000 mode=00000 reload=00"
    result = run(tmp_path, broken, PLACEMENTS)
    assert result.returncode == 1
    assert "probe.log:5: unparsed line" in result.stderr


def test_wrong_width_fails(tmp_path):
    broken = good_log()
    broken[5] = "PROBE mgmt record=9 time_ps=2036300.000 mode=0000 reload=00 status=1"
    result = run(tmp_path, broken, PLACEMENTS)
    assert result.returncode == 1
    assert "mode holds 4 bits where its group has 5" in result.stderr


def test_missing_group_fails(tmp_path):
    result = run(tmp_path, GROUPS[:2] + EFFECTS + ["BENCH PASS"], PLACEMENTS)
    assert result.returncode == 1
    assert "no PROBE GROUP line for status" in result.stderr


def test_log_without_bench_pass_fails(tmp_path):
    result = run(tmp_path, GROUPS + EFFECTS, PLACEMENTS)
    assert result.returncode == 1
    assert "did not print BENCH PASS" in result.stderr


def test_log_with_bench_fail_fails(tmp_path):
    result = run(tmp_path, good_log() + ["BENCH FAIL watchdog"], PLACEMENTS)
    assert result.returncode == 1


def test_empty_result_fails(tmp_path):
    result = run(tmp_path, GROUPS + EFFECTS[:2] + ["BENCH PASS"], PLACEMENTS[:1])
    assert result.returncode == 1
    assert "no placement of any sweep" in result.stderr


def test_unparsed_placement_fails(tmp_path):
    result = run(tmp_path, good_log(), PLACEMENTS + ["reset_sweep 70 4 status 3"])
    assert result.returncode == 1
    assert "unparsed placement" in result.stderr


def test_missing_log_fails(tmp_path):
    placements = write(tmp_path / "placements.txt", PLACEMENTS)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.log"), str(placements)],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_require_lists_missing_combinations(tmp_path):
    reference = tmp_path / "reference.json"
    assert run(tmp_path, good_log(), PLACEMENTS, "--json", str(reference)).returncode == 0
    moved = good_log()
    moved[moved.index(EFFECTS[3])] = "PROBE mgmt record=19 time_ps=3885900.000 mode=00000 reload=00 status=1"
    result = run(tmp_path, moved, PLACEMENTS, "--require", str(reference))
    assert result.returncode == 1
    assert "FAIL 1 combinations" in result.stdout
    assert "mode mgmt: 10000" in result.stdout


def test_require_fails_on_another_flop_list(tmp_path):
    reference = tmp_path / "reference.json"
    assert run(tmp_path, good_log(), PLACEMENTS, "--json", str(reference)).returncode == 0
    renamed = good_log()
    renamed[2] = "PROBE GROUP status u_status.status_acknowledge"
    result = run(tmp_path, renamed, PLACEMENTS, "--require", str(reference))
    assert result.returncode == 1
    assert "status core: the flop list differs" in result.stdout
