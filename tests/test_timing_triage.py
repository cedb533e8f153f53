import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/timing_triage.py"
CASES = ROOT / "tests/cases/triage"

spec = importlib.util.spec_from_file_location("timing_triage", SCRIPT)
triage = importlib.util.module_from_spec(spec)
spec.loader.exec_module(triage)

# Every case is cut from reports on the layout of the run Dense grid, slew margin and swap ECO. The
# signoff_*.rpt cases come from sign-off's func SS setup and func FF hold reports. The flow_*.rpt cases come
# from OpenSTA on the final database with the flow's constraints and corners: flow_finish.rpt from the stock
# finish report, flow_setup.rpt in the stage report's format (full, one digit).


# Laid out as sign-off lays out its reports, so that mode, corner and unit come from the folders
def signoff_tree(folder):
    reports = []
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        (folder / "func" / corner).mkdir(parents=True)
        report = folder / "func" / corner / f"{check}.rpt"
        shutil.copy(CASES / f"signoff_{check}.rpt", report)
        reports.append(str(report))
    return reports


def endings(argument, depth=2):
    return triage.read_report(triage.label_source(argument, None, None, "ps"), depth)[0]


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


# PARSING
def test_signoff_report_is_read_in_ns_with_mode_and_corner_from_its_folder(tmp_path):
    setup, hold = signoff_tree(tmp_path)
    gate, ring = endings(setup)
    assert (gate.check, gate.mode, gate.corner, gate.clocks) == ("setup", "func", "SS", "clk_core")
    assert (gate.start_unit, gate.end_unit) == ("(port)", "u_regfile.u_pending_gate")
    assert gate.endpoint == "u_regfile.u_pending_gate.u_icg/ENA"
    assert gate.slack_ps == pytest.approx(47.9)
    assert (ring.clocks, ring.start_unit, ring.end_unit) == ("clk_ring to clk_core", "u_ring_node", "u_regfile")
    assert ring.slack_ps == pytest.approx(225.9)

    sram, sync = endings(hold)
    assert (sram.check, sram.corner) == ("hold", "FF")
    assert sram.endpoint == "u_back.u_buffer.g_sram[2].u_sram.u_mem/wdata_in[4]"
    assert sram.slack_ps == pytest.approx(6.3)
    assert (sync.clocks, sync.end_unit) == ("clk_ring", "u_ring_node.u_core_reset_sync")


def test_flow_report_takes_its_corner_from_the_report():
    ack, gate = endings(f"{CASES / 'flow_setup.rpt'}=flow")
    assert (ack.corner, ack.clocks, ack.end_unit) == ("slow", "clk_core to clk_ring", "u_ring_node.u_ack_sync")
    assert gate.slack_ps == pytest.approx(12.6)
    assert gate.endpoint == "u_front.u_matched_filter.u_filt_gate.u_icg/SE"

    [sync] = endings(f"{CASES / 'flow_finish.rpt'}=flow")
    assert (sync.check, sync.corner, sync.slack_ps) == ("hold", "fast", pytest.approx(14.64))
    assert sync.endpoint == "u_ring_node.u_core_reset_sync.stage[1]$_DFF_P_/SI"


def test_depth_and_generate_indexes_name_the_unit(tmp_path):
    setup, hold = signoff_tree(tmp_path)
    assert endings(hold, depth=1)[0].end_unit == "u_back"
    assert endings(hold, depth=3)[0].end_unit == "u_back.u_buffer.g_sram[*]"


# GROUPING
def test_near_critical_endpoints_are_grouped_by_view_and_unit(tmp_path):
    setup, hold = signoff_tree(tmp_path)
    paths = endings(setup) + endings(hold) + endings(f"{CASES / 'flow_setup.rpt'}=flow")
    rows = triage.group(paths, near_ps=20.0)
    assert [row[:9] for row in rows] == [
        ["setup", "flow", "slow", "clk_core", "(port)", "u_front.u_matched_filter", "1", "0", "+12.6"],
        ["hold", "func", "FF", "clk_core", "u_back.u_buffer", "u_back.u_buffer", "1", "0", "+6.3"],
        ["hold", "func", "FF", "clk_ring", "u_ring_node.u_core_reset_sync", "u_ring_node.u_core_reset_sync",
         "1", "0", "+14.9"],
    ]
    assert rows[1][9] == "``u_back.u_buffer.g_sram[2].u_sram.u_mem/wdata_in[4]``"

    wide = triage.group(paths, near_ps=60.0)
    assert [row[:3] + row[6:9] for row in wide if row[0] == "setup"] == [
        ["setup", "func", "SS", "1", "0", "+47.9"],
        ["setup", "flow", "slow", "1", "0", "+12.6"],
        ["setup", "flow", "slow", "1", "0", "+38.0"],
    ]


def test_an_endpoint_counts_once_with_its_worst_slack(tmp_path):
    setup, hold = signoff_tree(tmp_path)
    paths = endings(hold) + endings(hold)
    paths[2].slack_ps = -3.0
    [row] = triage.group(paths, near_ps=10.0)
    assert row[6:9] == ["1", "1", "-3.0"]


def test_command_prints_a_list_table(tmp_path):
    result = run(*signoff_tree(tmp_path), f"{CASES / 'flow_finish.rpt'}=flow")
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith(".. list-table::\n   :header-rows: 1\n")
    assert "     - ``u_ring_node.u_core_reset_sync.stage[1]$_DFF_P_/SI``" in result.stdout
    assert "Slack in ps (reports in ns scaled by 1000). Endpoints under +20.0 ps from 5 reported paths" \
        in result.stdout
    assert "may leave out more: func FF hold clk_core, func FF hold clk_ring, flow fast hold clk_ring." \
        in result.stdout


def test_unconstrained_path_is_left_out_and_counted(tmp_path):
    text = (CASES / "flow_finish.rpt").read_text() + """
Startpoint: det_start (input port clocked by clk_core)
Endpoint: det_ready (output port)
Path Group: unconstrained
Path Type: max
Corner: fast

  Delay    Time   Description
---------------------------------------------------------
 400.00  400.00 v input external delay
   0.00  400.00 v det_start (in)
  16.07  416.07 v det_ready (out)
         416.07   data arrival time
---------------------------------------------------------
(Path is unconstrained)
"""
    report = tmp_path / "hold.rpt"
    report.write_text(text)
    paths, unconstrained = triage.read_report(triage.Source(report, "flow", None, "ps"), 2)
    assert (len(paths), unconstrained) == (1, 1)


# BAD INPUTS
def corrupt(tmp_path, old, new):
    text = (CASES / "signoff_hold.rpt").read_text()
    assert old in text
    report = tmp_path / "hold.rpt"
    report.write_text(text.replace(old, new, 1))
    return f"{report}=func,FF,ns"


@pytest.mark.parametrize("damage, message", [
    (("(SDFHx1_ASAP7_75t_L)\n     2    2.9168", "(SDFHx1_ASAP7\n     2    2.9168"), "unparsed line in a path"),
    (("0.0063   slack (MET)", ""), "has no slack line"),
    (("0.0149   slack (MET)", ""), "has no slack line"),
    (("Path Type: min", "Path Type: minimum"), "unparsed line in a path header"),
    (("Startpoint: u_back.u_buffer.write_data[4]$_DFF_P_\n", ""), "endpoint without a startpoint"),
])
def test_damaged_report_fails(tmp_path, damage, message):
    result = run(corrupt(tmp_path, *damage))
    assert result.returncode == 1
    assert message in result.stderr
    assert not result.stdout


def test_empty_missing_and_unlabelled_reports_fail(tmp_path):
    empty = tmp_path / "empty.rpt"
    empty.write_text("\n\n")
    slew = tmp_path / "max_slew.rpt"
    slew.write_text("max slew\n\nPin                                    Limit    Slew   Slack\n")
    for arguments, message in [
        ([f"{empty}=func,SS"], "empty report"),
        ([f"{tmp_path / 'absent.rpt'}=func,SS"], "no such report"),
        ([f"{slew}=func,SS"], "no timing path with a slack found"),
        ([str(CASES / "flow_finish.rpt")], "report names no mode"),
        ([f"{CASES / 'flow_finish.rpt'}=flow,slow"], "report names corner fast, label says slow"),
        ([f"{CASES / 'flow_finish.rpt'}=flow,fast,us"], "neither ps nor ns"),
    ]:
        result = run(*arguments)
        assert result.returncode == 1, arguments
        assert message in result.stderr
