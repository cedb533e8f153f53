import os
import re
import shutil
import subprocess
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/lancetfish_ppp/base"
FINAL_NETLIST = RESULTS / "6_final.v"
SRAM_MODEL = ROOT / "tb/models/fakeregfile_64x64.sv"
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CLOCK_TO_Q = "0.01"            # ns, one step of the cells' 10 ps precision
BUFFERS = re.compile(r"^(BUF|HB)")


class Stop(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def check(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else ""), flush=True)
        if not ok:
            self.failures.append(what)
        return ok

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL {', '.join(self.failures)}")
            return 1
        print(f"{self.name}: PASS")
        return 0


def need_file(path, what):
    if not Path(path).is_file():
        raise Stop(f"{what} {path} is missing")
    return Path(path)


def need_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise Stop(f"{', '.join(missing)} not found on PATH")


# NETLIST
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        text = need_file(path, "netlist").read_text()
        self.path = Path(path)
        self.cells = {}            # instance -> master
        self.pins = {}             # instance -> {pin: net}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            self.cells[plain(name)] = master
            self.pins[plain(name)] = {pin: plain(net) for pin, net in PIN.findall(body)}
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        if not self.cells or not self.ports:
            raise Stop(f"no instances or ports read from {path}")
        self.drivers = None

    def masters(self):
        return set(self.cells.values())

    def index_drivers(self, outputs):
        self.drivers = {}
        for name, master in self.cells.items():
            for pin, net in self.pins[name].items():
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)

    # Walk back through buffers and assigns to the cell pin or port that drives net.
    def source(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return ("port" if self.ports.get(net) == "input" else "undriven", net, None)
            name, pin = driver
            if BUFFERS.match(self.cells[name]) and "A" in self.pins[name]:
                net = self.pins[name]["A"]
                continue
            return ("cell", name, pin)
        return ("loop", net, None)


# CELL MODELS
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:(?:logic|reg|wire)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
DECLARATION = {"input", "output", "inout", "logic", "reg", "wire"}


# Copies of the kit's models renamed to the flavours that the netlist uses, in a scratch folder that the
# caller removes after compiling. The pins they drive are noted in the netlist.
def prepare_cells(netlist, scratch):
    need_file(SRAM_MODEL, "SRAM model")
    flavours = sorted({match.group(1) for master in netlist.masters()
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match})
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    for source in sources:
        need_file(source, "cell model")

    files = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            # With zero delays a flop deeper in the clock tree would capture its neighbour's new value.
            # One time step from clock to QN puts every capture ahead of every launch.
            text, count = re.subn(r"buf \(QN, int_fwire_IQN\);", f"buf #({CLOCK_TO_Q}) (QN, int_fwire_IQN);", text)
            if not re.search(r"module SDFHx1_ASAP7_75t_R\b", text) or count == 0:
                raise Stop(f"{source} has no SDFHx1 model with the expected QN buffer")
        for flavour in flavours:
            target = Path(scratch) / f"{source.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)

    outputs = {}
    for path in files + [SRAM_MODEL]:
        for name, body in MODULE.findall(path.read_text()):
            outputs[name] = {pin.strip() for group in OUTPUT.findall(body) for pin in group.split(",")} - DECLARATION
    missing = sorted(netlist.masters() - set(outputs))
    if missing:
        raise Stop(f"no simulation model for {', '.join(missing[:8])}")
    netlist.index_drivers(outputs)
    return files


# ICARUS
def compile_bench(bench, netlist, work, top):
    need_tools("iverilog", "vvp")
    need_file(bench, "testbench")
    image = work / f"{top}.vvp"
    image.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory(prefix="gate_sim_") as scratch:
        command = ["iverilog", "-g2012", "-o", str(image), "-s", top, str(bench), str(netlist.path), str(SRAM_MODEL)]
        for path in prepare_cells(netlist, scratch):
            command += ["-l", str(path)]
        result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if result.returncode != 0 or errors or not image.is_file():
        raise Stop(f"iverilog failed (see {work / 'compile.log'}): " + "; ".join(errors[:3]))
    return image


def simulate(image, plusargs, work, timeout, done):
    command = ["vvp", "-n", str(image)] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Stop(f"simulation timed out after {timeout} s")
    (work / "simulate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or done not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Stop(f"simulation did not finish (see {work / 'simulate.log'}): " + "; ".join(tail))
    return result.stdout
