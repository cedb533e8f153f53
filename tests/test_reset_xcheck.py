import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from gate_sim import FINAL_NETLIST  # noqa: E402

SCRIPT = ROOT / "scripts/reset_xcheck.py"
NETLIST = Path(os.environ.get("GATE_NETLIST", FINAL_NETLIST))
CORE_OUTPUTS = ("out_valid", "out_start", "out_status")
RING_OUTPUTS = ("ring_out_valid", "ring_out_data")


def netlist_text():
    if not NETLIST.is_file():
        pytest.fail(f"{NETLIST} is missing: run `make final` first")
    return NETLIST.read_text()


def run_check(netlist, work, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--work", str(work), *options],
                            capture_output=True, text=True, timeout=900)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def failed_checks(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL")}


def test_reset_xcheck_fails_on_cut_reset_leaf(tmp_path):
    # The back end's reset leaf with its D pin open never leaves X, so neither does anything it resets.
    text = netlist_text()
    leaf = r"\u_core_reset.rst[2]$_DFF_P_"
    start = text.index(f" {leaf} ")
    end = text.index(");", start)
    body, count = re.subn(r"\.D\([^()]*\)", ".D()", text[start:end])
    assert count == 1, f"{leaf} not found with a D pin"
    netlist = tmp_path / "cut.v"
    netlist.write_text(text[:start] + body + text[end:])

    status, output = run_check(netlist, tmp_path / "work")
    assert status != 0, output
    assert output.strip().splitlines()[-1].startswith("reset_xcheck: FAIL"), output
    assert failed_checks(output) == set(CORE_OUTPUTS), output
    assert "X in" in output, output


@pytest.mark.parametrize("option, outputs", [("--core-reset-cycles", CORE_OUTPUTS),
                                             ("--ring-reset-cycles", RING_OUTPUTS)], ids=["core", "ring"])
def test_reset_xcheck_fails_on_short_reset(tmp_path, option, outputs):
    netlist_text()
    status, output = run_check(NETLIST, tmp_path / "work", option, "1")
    assert status != 0, output
    assert output.strip().splitlines()[-1].startswith("reset_xcheck: FAIL"), output
    assert failed_checks(output) == set(outputs), output


def test_reset_xcheck_fails_on_missing_netlist(tmp_path):
    status, output = run_check(tmp_path / "6_final.v", tmp_path / "work")
    assert status != 0, output
    assert "is missing" in output and output.strip().splitlines()[-1] == "reset_xcheck: FAIL run", output
