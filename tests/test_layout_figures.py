import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/asap7/lancetfish_ppp/base"

# Every clock gate's output is moved onto an AND gate's output net, so its flops trace to logic
# and the gated share falls to zero.
EDIT = """
import odb
db = odb.dbDatabase.create()
odb.read_db(db, {source!r})
block = db.getChip().getBlock()
logic = next(i for i in block.getInsts() if i.getMaster().getName().startswith("AND2"))
logic_net = logic.findITerm("Y").getNet()
for gate in [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]:
    clock = gate.findITerm("GCLK").getNet()
    for iterm in list(clock.getITerms()):
        if iterm.isInputSignal() or iterm.isClocked():
            iterm.disconnect()
            iterm.connect(logic_net)
odb.write_db(db, {target!r})
"""


def test_layout_figures_fail_without_gates(tmp_path):
    for name in ("6_final.odb", "6_final.sdc", "6_final.spef"):
        if not (RESULTS / name).exists():
            pytest.fail(f"{RESULTS / name} is missing: run `make final` first")
    shutil.copy(RESULTS / "6_final.sdc", tmp_path)
    shutil.copy(RESULTS / "6_final.spef", tmp_path)
    edit = tmp_path / "edit.py"
    edit.write_text(EDIT.format(source=str(RESULTS / "6_final.odb"), target=str(tmp_path / "6_final.odb")))
    subprocess.run(["openroad", "-python", "-exit", str(edit)], check=True, capture_output=True, timeout=600)

    result = subprocess.run(
        ["make", "--no-print-directory", "layout-figures-corner", "CORNER_NAME=slow", f"RESULTS_DIR={tmp_path}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output[-3000:]
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert any("flops behind clock gates" in line for line in failed), output[-3000:]
    assert any("traces to a port or a gate" in line for line in failed), output[-3000:]


# One leaf buffer of a gated branch that has several leaves becomes the kit's slowest delay cell, so
# its registers come late against the rest of the block and of their branch.
LATE_LEAF = """
import odb
db = odb.dbDatabase.create()
odb.read_db(db, {source!r})
block = db.getChip().getBlock()
delay_cell = db.findMaster("HB4xp67_ASAP7_75t_L")


def buffers_on(net):
    return [i.getInst() for i in net.getITerms()
            if i.isInputSignal() and i.getInst().getMaster().getName().startswith("BUF")]


for gate in [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]:
    heads = buffers_on(gate.findITerm("GCLK").getNet())
    leaves = [leaf for head in heads for leaf in buffers_on(head.findITerm("Y").getNet())]
    if len(leaves) >= 2:
        leaves[0].swapMaster(delay_cell)
        print("late leaf", leaves[0].getName(), "below", gate.getName())
        break
else:
    raise SystemExit("no gated branch with two leaves")
odb.write_db(db, {target!r})
"""


def test_layout_figures_fail_on_late_leaf(tmp_path):
    for name in ("6_final.odb", "6_final.sdc", "6_final.spef"):
        if not (RESULTS / name).exists():
            pytest.fail(f"{RESULTS / name} is missing: run `make final` first")
    shutil.copy(RESULTS / "6_final.sdc", tmp_path)
    shutil.copy(RESULTS / "6_final.spef", tmp_path)
    edit = tmp_path / "edit.py"
    edit.write_text(LATE_LEAF.format(source=str(RESULTS / "6_final.odb"), target=str(tmp_path / "6_final.odb")))
    subprocess.run(["openroad", "-python", "-exit", str(edit)], check=True, capture_output=True, timeout=600)

    result = subprocess.run(
        ["make", "--no-print-directory", "layout-figures-corner", "CORNER_NAME=slow", f"RESULTS_DIR={tmp_path}"],
        cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output[-3000:]
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert any("clk_core at slow: insertion" in line for line in failed), output[-3000:]
    assert any("within a gated branch" in line for line in failed), output[-3000:]
