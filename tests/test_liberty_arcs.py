import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/liberty_arcs.py"

VIEW = """library (x) {
  cell ("blk") {
    pin("ring_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 5.0, 20.0");
          values("100.0, 110.0, 140.0");
        }
        cell_fall(template_1) {
          index_1("1.0, 5.0, 20.0");
          values("90.0, 100.0, 130.0");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("12.5"); }
        fall_constraint(scalar) { values("7.5"); }
      }
    }
  }
}
"""


def run(tmp_path, text):
    lib = tmp_path / "view.lib"
    lib.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(lib), "--load", "10"], capture_output=True, text=True)


def test_reads_arcs(tmp_path):
    result = run(tmp_path, VIEW)
    assert result.returncode == 0, result.stderr
    lines = {tuple(line.split()[:3]): line.split()[3:] for line in result.stdout.splitlines()[2:]}
    # 10 fF lies a third of the way from 5 to 20: rise 120.0, fall 110.0
    assert lines[("ring_out_valid", "clk_ring", "rising_edge")] == ["110.0", "120.0"]
    assert lines[("ring_in_valid", "clk_ring", "hold_rising")] == ["7.5", "12.5"]


def test_fails_on_a_table_without_values(tmp_path):
    result = run(tmp_path, VIEW.replace('values("100.0, 110.0, 140.0")', 'valuez("100.0, 110.0, 140.0")'))
    assert result.returncode == 1
    assert "without values" in result.stderr


def test_fails_without_ring_ports(tmp_path):
    result = run(tmp_path, VIEW.replace("ring_", "det_"))
    assert result.returncode == 1
    assert "no port starting with ring_" in result.stderr
