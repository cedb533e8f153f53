import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/asap7/lancetfish_ppp/base"


def test_shift_timing_fails_on_unclocked_flop(tmp_path):
    for name in ("6_final.odb", "6_final.sdc", "6_final.spef"):
        if not (RESULTS / name).exists():
            pytest.fail(f"{RESULTS / name} is missing: run `make final` first")
    shutil.copy(RESULTS / "6_final.sdc", tmp_path)
    shutil.copy(RESULTS / "6_final.spef", tmp_path)
    edit = tmp_path / "edit.py"
    edit.write_text(
        "import odb\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(RESULTS / '6_final.odb')!r})\n"
        "block = db.getChip().getBlock()\n"
        "flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith('SDFH'))\n"
        "flop.findITerm('CLK').disconnect()\n"
        f"odb.write_db(db, {str(tmp_path / '6_final.odb')!r})\n")
    subprocess.run(["openroad", "-python", "-exit", str(edit)], check=True, capture_output=True, timeout=600)

    result = subprocess.run(
        ["make", "--no-print-directory", "shift-timing-corner", "CORNER_NAME=slow", f"RESULTS_DIR={tmp_path}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output[-3000:]
    assert "FAIL  slow: unclocked flip-flops or unconstrained endpoints" in output, output[-3000:]
