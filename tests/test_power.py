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


GROUPS_TEXT = """group clock_tree 1200 1.0e-03 4.0e-04 1.0e-04 1.5e-03
group registers 5825 6.0e-03 1.5e-03 5.0e-04 8.0e-03
group combinational 40000 9.0e-03 1.0e-02 1.0e-03 2.0e-02
group clock_gates 136 4.0e-04 5.0e-05 5.0e-05 5.0e-04
group clock_other 0 0 0 0 0
group macros 4 2.0e-02 0 4.0e-04 2.04e-02
group physical 60000 0 0 0 0
unmodelled 0
flops 5825 gated 5729 ungated 96 latches 0 untraced 0
cells 55326 LVT 46255 SLVT 9071 RVT 0 SRAM 0 unknown 0
"""


def write_reports(folder, duty=1.0, vcd_pins=170000, unannotated=1000, macro=None, annotation_extra="",
                  unextracted=0, groups_text=GROUPS_TEXT):
    folder.mkdir(parents=True, exist_ok=True)
    sram = dict(internal=5.0e-3, switching=0.0, leakage=1.0e-4, total=5.1e-3)
    groups = {
        "Sequential": dict(internal=6.0e-3, switching=1.5e-3, leakage=5.0e-4, total=8.0e-3),
        "Combinational": dict(internal=9.0e-3, switching=1.0e-2, leakage=1.0e-3, total=20.0e-3),
        "Clock": dict(internal=1.4e-3, switching=4.5e-4, leakage=1.5e-4, total=2.0e-3),
        "Macro": dict(total=4 * sram["total"] if macro is None else macro),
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
    if groups_text is not None:
        (folder / "groups.txt").write_text(groups_text)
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


def context(folder):
    files = {}
    for name in ("6_final.odb", "6_final.sdc", "6_final.v", "workload.vcd", "idle.vcd", "inner.vcd"):
        files[name] = folder / name
        files[name].write_text("")
    point = dict(corner="TT", process=1.0, volts=0.7, celsius=25.0, libraries={folder / "cells.lib": {}})
    return dict(inputs=dict(odb=files["6_final.odb"], sdc=files["6_final.sdc"]), netlist=files["6_final.v"],
                point=point, parasitics="SPEF test", dumps={name: files[f"{name}.vcd"] for name in power.RUNS})


def three_loads(tmp_path, idle_share=0.05, inner_share=0.5, groups_text=GROUPS_TEXT):
    full = power.figures("workload", write_reports(tmp_path / "workload", groups_text=groups_text), WINDOW)
    idle = dict(full, cells_mw=idle_share * full["cells_mw"], valid_duty=0.0)
    inner = dict(full, cells_mw=inner_share * full["cells_mw"], valid_duty=0.6)
    return dict(workload=full, idle=idle, inner=inner)


def test_ratio_above_bar_fails(tmp_path):
    failures = power.report(three_loads(tmp_path, idle_share=0.2), context(tmp_path), tmp_path, tmp_path / "rpt")
    assert len(failures) == 1 and "idle power" in failures[0]


def test_reports_reconcile(tmp_path):
    failures = power.report(three_loads(tmp_path), context(tmp_path), tmp_path, tmp_path / "rpt")
    assert failures == []
    for name in power.RUNS:
        text = (tmp_path / "rpt" / f"lancetfish_ppp_power_{name}.txt").read_text()
        for section in ("Corner", "Inputs", "Standard-cell power (mW)", "SRAMs, estimates", "Against full load",
                        "Layout shares"):
            assert f"\n{section}" in text, (name, section)
        rows = {}
        for label in [*power.CELL_ROWS.values(), "Standard cells"]:
            line = next(line for line in text.splitlines() if line.startswith(label + " "))
            rows[label] = [float(value) for value in line[len(label):].split()[1:5]]
        for column in range(4):
            parts = sum(rows[label][column] for label in power.CELL_ROWS.values())
            assert parts == pytest.approx(rows["Standard cells"][column], abs=0.004)
        assert "98.4%" in text and "16.4%" in text


def test_gated_share_below_bar_fails(tmp_path):
    groups = GROUPS_TEXT.replace("gated 5729 ungated 96", "gated 4000 ungated 1825")
    failures = power.report(three_loads(tmp_path, groups_text=groups), context(tmp_path), tmp_path, tmp_path / "rpt")
    assert len(failures) == 1 and "flops behind clock gates" in failures[0]
    assert "NOT MET" in (tmp_path / "rpt/lancetfish_ppp_power_idle.txt").read_text()


def test_slvt_share_above_bar_fails(tmp_path):
    groups = GROUPS_TEXT.replace("LVT 46255 SLVT 9071", "LVT 36255 SLVT 19071")
    failures = power.report(three_loads(tmp_path, groups_text=groups), context(tmp_path), tmp_path, tmp_path / "rpt")
    assert len(failures) == 1 and "SLVT cells" in failures[0]


def test_missing_cell_groups_fail(tmp_path):
    with pytest.raises(power.PowerError, match="no cell groups"):
        power.figures("workload", write_reports(tmp_path, groups_text=None), WINDOW)


@pytest.mark.parametrize("edit, message", [
    (lambda text: text + "group registers 12 lots\n", "unparsed line"),
    (lambda text: text.replace("group clock_gates", "group clock_gating"), "has no clock_gates"),
    (lambda text: text.replace("cells 55326", "cell 55326"), "unparsed line"),
    (lambda text: "\n".join(line for line in text.splitlines() if not line.startswith("flops")), "has no flops"),
    (lambda text: text.replace("registers 5825 6.0e-03", "registers 5825 7.0e-03"), "do not add up"),
    (lambda text: text.replace("2.0e-02\n", "2.2e-02\n").replace("1.0e-02 1.0e-03", "1.2e-02 1.0e-03"),
     "report_power's standard cells"),
    (lambda text: text.replace("unmodelled 0", "unmodelled 3 u1 u2 u3"), "no Liberty model"),
    (lambda text: text.replace("untraced 0", "untraced 2 u_a:other:AND2x2_ASAP7_75t_L"), "neither a port"),
    (lambda text: text.replace("unknown 0", "unknown 1 mylib"), "no known flavour"),
])
def test_bad_cell_groups_fail(tmp_path, edit, message):
    with pytest.raises(power.PowerError, match=message):
        power.figures("workload", write_reports(tmp_path, groups_text=edit(GROUPS_TEXT)), WINDOW)


def write_liberty(path, voltage="0.7", name="asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120"):
    lines = [f"library ({name}) {{", "  nom_process : 1;", "  nom_temperature : 25;"]
    if voltage is not None:
        lines.append(f"  nom_voltage : {voltage};")
    path.write_text("\n".join(lines + ["}"]) + "\n")
    return path


def test_operating_point(tmp_path):
    libs = [write_liberty(tmp_path / "asap7sc7p5t_SIMPLE_LVT_TT.lib"),
            write_liberty(tmp_path / "asap7sc7p5t_AO_LVT_TT.lib", name="asap7sc7p5t_AO_LVT_TT_nldm_211120")]
    point = power.operating_point(libs)
    assert (point["corner"], point["volts"], point["celsius"]) == ("TT", 0.7, 25.0)


def test_mixed_corners_fail(tmp_path):
    libs = [write_liberty(tmp_path / "asap7sc7p5t_SIMPLE_LVT_TT.lib"),
            write_liberty(tmp_path / "asap7sc7p5t_SIMPLE_LVT_SS.lib", voltage="0.63")]
    with pytest.raises(power.PowerError, match="disagree on the operating point"):
        power.operating_point(libs)


def test_liberty_without_voltage_fails(tmp_path):
    with pytest.raises(power.PowerError, match="no nom_voltage"):
        power.operating_point([write_liberty(tmp_path / "asap7sc7p5t_SIMPLE_LVT_TT.lib", voltage=None)])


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
