"""The power script is fed bad inputs and must fail on each, with the cause in its message."""
import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/power.py"

spec = importlib.util.spec_from_file_location("power", SCRIPT)
power = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power)

WINDOW = dict(start_ps=3023500, end_ps=13174000, cycles=10151, valid_cycles=10151)


def write_reports(folder, duty=1.0, vcd_pins=170000, unannotated=1000, macro=None, annotation_extra="",
                  unextracted=0):
    folder.mkdir(parents=True, exist_ok=True)
    sram = dict(internal=5.0e-3, switching=0.0, leakage=1.0e-4, total=5.1e-3)
    groups = {
        "Sequential": dict(total=8.0e-3), "Combinational": dict(total=20.0e-3),
        "Clock": dict(total=2.0e-3), "Macro": dict(total=4 * sram["total"] if macro is None else macro),
        "Pad": dict(total=0.0), "Total": dict(total=50.4e-3),
    }
    (folder / "power.json").write_text(json.dumps(groups))
    (folder / "srams.json").write_text(json.dumps([dict(name=f"u_mem{n}", **sram) for n in range(4)]))
    (folder / "annotation.txt").write_text(
        f"Annotated {vcd_pins} pin activities.\nvcd           {vcd_pins}\n{annotation_extra}"
        f"unannotated {unannotated}\n")
    (folder / "parasitics.txt").write_text(f"unextracted_drivers {unextracted}\n")
    (folder / "probes.txt").write_text(
        f"clk_core 2.00000e+09 0.500 clock\nclk_ring 2.00000e+08 0.500 clock\n"
        f"det_valid 1.97e+05 {duty:.3f} vcd\n")
    return folder


def test_good_reports_pass(tmp_path):
    result = power.figures("workload", write_reports(tmp_path), WINDOW)
    assert result["cells_mw"] == pytest.approx(30.0)
    assert result["sram_liberty_mw"] == pytest.approx(20.4)


def test_dump_of_another_run_fails(tmp_path):
    # the workload's dump handed in as the idle run's
    with pytest.raises(power.PowerError, match="not from this run"):
        power.figures("idle", write_reports(tmp_path, duty=1.0), WINDOW)


def test_missing_parasitics_fail(tmp_path):
    with pytest.raises(power.PowerError, match="have no parasitics"):
        power.figures("workload", write_reports(tmp_path, unextracted=12), WINDOW)


def test_low_annotation_fails(tmp_path):
    with pytest.raises(power.PowerError, match="annotates"):
        power.figures("workload", write_reports(tmp_path, vcd_pins=1000, unannotated=170000), WINDOW)


def test_unparsed_annotation_line_fails(tmp_path):
    with pytest.raises(power.PowerError, match="unparsed line"):
        power.figures("workload", write_reports(tmp_path, annotation_extra="constant 12 pins\n"), WINDOW)


def test_macro_group_other_than_srams_fails(tmp_path):
    with pytest.raises(power.PowerError, match="is not the four SRAMs"):
        power.figures("workload", write_reports(tmp_path, macro=30.0e-3), WINDOW)


def test_ratio_above_bar_fails(tmp_path):
    full = power.figures("workload", write_reports(tmp_path / "workload"), WINDOW)
    idle = dict(full, cells_mw=0.2 * full["cells_mw"], valid_duty=0.0)
    inner = dict(full, cells_mw=0.5 * full["cells_mw"], valid_duty=0.6)
    failures = power.report(dict(workload=full, idle=idle, inner=inner), "test", tmp_path)
    assert len(failures) == 1 and "idle power" in failures[0]


def test_missing_spef_fails(tmp_path):
    results = tmp_path / "results"
    results.mkdir()
    for name in ("6_final.odb", "6_final.sdc", "6_final.v"):
        (results / name).write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), "--results", str(results),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0, result.stdout
    assert "POWER FAIL missing input: spef" in result.stdout, result.stdout


def test_missing_activity_fails(tmp_path):
    results = tmp_path / "results"
    results.mkdir()
    for name in ("6_final.odb", "6_final.sdc", "6_final.spef"):
        (results / name).write_text("")
    (results / "6_final.v").write_text("INVx1_ASAP7_75t_L u1 (.A(a), .Y(b));\n")
    activity = tmp_path / "activity"
    activity.mkdir()
    (activity / "workload.vcd").write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), "--results", str(results), "--activity", str(activity),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0, result.stdout
    assert "missing activity" in result.stdout and "idle.vcd" in result.stdout, result.stdout
