import shutil
import subprocess
import textwrap
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/asap7/lancetfish_ppp/base"
CHECK = ROOT / "scripts/check_floorplan.py"

# Each fault is a few lines of odb Python run on the copy, and the checks that must then fail.
FAULTS = {
    "sram_moved_west": (
        """
        sram = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"),
                      key=lambda i: i.getName())[0]
        x, y = sram.getLocation()
        sram.setPlacementStatus("PLACED")
        sram.setLocation(x - 40 * dbu, y)
        """,
        ["in the east quarter"],
    ),
    "sram_mirrored": (
        """
        sram = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"),
                      key=lambda i: i.getName())[1]
        sram.setPlacementStatus("PLACED")
        sram.setOrient("MY")
        """,
        ["pins face west"],
    ),
    "outline_grown": (
        """
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 10 * dbu, die.yMax()))
        """,
        ["die outline as frozen"],
    ),
    "chain_cut": (
        """
        flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
        flop.findITerm("SI").disconnect()
        """,
        ["stitched as listed"],
    ),
}


def placed_copy(tmp_path, edit):
    for needed in ("3_place.odb", "2_floorplan.odb", "scan_chains.txt"):
        if not (RESULTS / needed).exists():
            pytest.fail(f"{RESULTS / needed} is missing: run `make place` first")
    shutil.copy(RESULTS / "2_floorplan.odb", tmp_path)
    shutil.copy(RESULTS / "scan_chains.txt", tmp_path)
    script = tmp_path / "edit.py"
    script.write_text(
        "import odb\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(RESULTS / '3_place.odb')!r})\n"
        "block = db.getChip().getBlock()\n"
        "dbu = block.getDbUnitsPerMicron()\n"
        + textwrap.dedent(edit)
        + f"odb.write_db(db, {str(tmp_path / '3_place.odb')!r})\n")
    subprocess.run(["openroad", "-python", "-exit", str(script)], check=True, capture_output=True, timeout=600)
    return tmp_path / "3_place.odb"


def run_check(odb_path):
    return subprocess.run(["openroad", "-python", "-exit", str(CHECK), str(odb_path)],
                          capture_output=True, text=True, timeout=900)


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_check_floorplan_fails_on_fault(tmp_path, fault):
    edit, expected = FAULTS[fault]
    result = run_check(placed_copy(tmp_path, edit))
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    for what in expected:
        assert any(what in line for line in failed), f"no failure on '{what}':\n" + "\n".join(failed)
