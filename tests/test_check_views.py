import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/check_views.py"
VIEWS = ROOT / "build/handoff"
SIGNOFF = ROOT / "build/signoff/lancetfish_ppp"

sys.path.insert(0, str(ROOT / "scripts"))
import check_views  # noqa: E402


def linked_views(folder):
    missing = [name for name in check_views.VIEWS.values() if not (VIEWS / name).is_file()]
    if missing:
        pytest.fail(f"views missing from {VIEWS}: {', '.join(missing)}; run `make views` first")
    folder.mkdir()
    for name in check_views.VIEWS.values():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).symlink_to(VIEWS / name)
    return folder


def cut_short(folder, name, keep):
    # The copy replaces the link, so the view under build/ is never touched.
    data = (VIEWS / name).read_bytes()
    (folder / name).unlink()
    (folder / name).write_bytes(data[:int(len(data) * keep)])


def check(tmp_path, folder, only):
    result = subprocess.run([sys.executable, str(SCRIPT), "--views", str(folder), "--signoff", str(SIGNOFF),
                             "--only", only, "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def test_views_as_built_load(tmp_path):
    status, output = check(tmp_path, linked_views(tmp_path / "views"), "lef,liberty,gds,power,timing")
    assert status == 0, output[-3000:]
    assert "VIEWS PASS" in output
    assert "pass  power reports" in output, output[-3000:]
    assert "setup at det_" in output and "clock to output, latest, at out_" in output, output[-3000:]


def test_truncated_liberty_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    cut_short(folder, check_views.VIEWS["slow"], 0.5)
    status, output = check(tmp_path, folder, "liberty,timing")
    assert status != 0, output[-3000:]
    failures = [line for line in output.splitlines() if line.startswith("VIEWS FAIL")]
    assert any("liberty_slow: openroad exited" in line for line in failures), output[-3000:]
    assert any(line.startswith("VIEWS FAIL timing:") and "lancetfish_ppp_slow.lib" in line
               for line in failures), output[-3000:]
    assert "pass  Liberty lancetfish_ppp_fast.lib" in output, output[-3000:]


def test_truncated_netlist_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    cut_short(folder, check_views.VIEWS["netlist"], 0.6)
    status, output = check(tmp_path, folder, "netlist")
    assert status != 0, output[-3000:]
    assert "VIEWS FAIL netlist: openroad exited" in output, output[-3000:]


def test_truncated_gds_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    cut_short(folder, check_views.VIEWS["gds"], 0.3)
    status, output = check(tmp_path, folder, "gds")
    assert status != 0, output[-3000:]
    assert "VIEWS FAIL gds: klayout could not read" in output, output[-3000:]

    # and the copy is no longer the layout that sign-off judged
    status, output = check(tmp_path, folder, "timing")
    assert status != 0 and "is not the GDS of sign-off's run" in output, output[-3000:]


def test_renamed_lef_pin_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    name = check_views.VIEWS["lef"]
    text = (VIEWS / name).read_text()
    assert text.count("PIN det_valid\n") == 1 and text.count("END det_valid\n") == 1
    (folder / name).unlink()
    (folder / name).write_text(text.replace("det_valid\n", "det_enable\n"))
    status, output = check(tmp_path, folder, "lef,timing")
    assert status != 0, output[-3000:]
    assert "VIEWS FAIL the LEF's signal ports differ" in output and "det_enable" in output, output[-3000:]


def test_missing_view_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    (folder / check_views.VIEWS["spef_FF"]).unlink()
    status, output = check(tmp_path, folder, "lef")
    assert status != 0, output[-3000:]
    assert "VIEWS FAIL missing or empty view" in output and "lancetfish_ppp_FF.spef" in output, output[-3000:]


def test_power_report_without_total_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    name = check_views.VIEWS["power_idle"]
    lines = (VIEWS / name).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not (line.startswith("Standard cells ") and line.rstrip().endswith("100.0%"))]
    assert len(kept) == len(lines) - 1
    (folder / name).unlink()
    (folder / name).write_text("".join(kept))
    status, output = check(tmp_path, folder, "power")
    assert status != 0, output[-3000:]
    assert "VIEWS FAIL" in output and "lancetfish_ppp_power_idle.txt has no standard-cell total" in output, output[-3000:]


def test_power_report_of_another_load_fails(tmp_path):
    folder = linked_views(tmp_path / "views")
    (folder / check_views.VIEWS["power_inner"]).unlink()
    (folder / check_views.VIEWS["power_inner"]).symlink_to(VIEWS / check_views.VIEWS["power_workload"])
    status, output = check(tmp_path, folder, "power")
    assert status != 0, output[-3000:]
    assert "is not the report of load inner" in output, output[-3000:]
