import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from gate_sim import FINAL_NETLIST, RESULTS  # noqa: E402

SCRIPT = ROOT / "scripts/scan_shift.py"
NETLIST = Path(os.environ.get("GATE_NETLIST", FINAL_NETLIST))
CHAINS = RESULTS / "scan_chains.txt"


def inputs():
    for needed in (NETLIST, CHAINS):
        if not needed.is_file():
            pytest.fail(f"{needed} is missing: run `make final` first")
    return NETLIST.read_text(), CHAINS.read_text()


def listed_chains(listing):
    chains = {}
    for line in listing.splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = chains.setdefault(int(fields[1]), [])
        elif fields:
            current.append(fields[0])
    return chains


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


def instance_span(text, name):
    start = text.index(f" {escaped(name)} ")
    return start, text.index(");", start)


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(rf"\.{pin}\(([^()]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    assert count == 1, f"{name} has no single pin {pin}"
    return text[:start] + body + text[end:]


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, timeout=1200)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def lines_of(output, verdict):
    return [line for line in output.splitlines() if line.startswith(verdict)]


# One copy carries three faults, so that a single simulation shows each one caught on its own chain.
def test_scan_shift_fails_on_broken_chains(tmp_path):
    text, listing = inputs()
    chains = listed_chains(listing)

    # chain 1: flops 10 and 11 change places
    before, first, second, after = chains[1][9:13]
    text = set_pin(text, first, "SI", get_pin(text, second, "QN"))
    text = set_pin(text, after, "SI", get_pin(text, first, "QN"))
    text = set_pin(text, second, "SI", get_pin(text, before, "QN"))

    # chain 3: flop 200 is bypassed
    text = set_pin(text, chains[3][201], "SI", get_pin(text, chains[3][200], "SI"))

    # chain 8: SI of flop 40 left open
    text = set_pin(text, chains[8][40], "SI", "")

    netlist = tmp_path / "broken.v"
    netlist.write_text(text)
    status, output = run_check(netlist, "--chains", CHAINS, "--work", tmp_path / "work")
    assert status != 0, output
    assert output.strip().splitlines()[-1].startswith("scan_shift: FAIL"), output

    failed = "\n".join(lines_of(output, "FAIL"))
    for expected in ("chain 1 stitching", "chain 3 stitching", "chain 8 stitching",
                     "chain 3 shift: ", "after 717 shifts", "chain 8 shift: X on scan_out[8]"):
        assert expected in failed, f"no failure on '{expected}':\n{output}"
    passed = "\n".join(lines_of(output, "pass"))
    for index in (0, 2, 4, 5, 6, 7):
        assert f"chain {index} shift" in passed, output
    # Two like flops in swapped places still shift correctly, so only the stitching check sees it.
    assert "chain 1 shift" in passed, output


def test_scan_shift_fails_on_unparsed_listing(tmp_path):
    _, listing = inputs()
    broken = tmp_path / "scan_chains.txt"
    broken.write_text(listing.replace("chain 4 clk_core", "chain 4 clk_core 718 extra", 1))
    status, output = run_check(NETLIST, "--chains", broken, "--work", tmp_path / "work")
    assert status != 0, output
    assert "unparsed line" in output and output.strip().splitlines()[-1] == "scan_shift: FAIL run", output


def test_scan_shift_fails_on_missing_netlist(tmp_path):
    status, output = run_check(tmp_path / "6_final.v", "--chains", CHAINS, "--work", tmp_path / "work")
    assert status != 0, output
    assert "is missing" in output and output.strip().splitlines()[-1] == "scan_shift: FAIL run", output
