# Netlist simulations on the placed or final netlists and on damaged copies of them
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "tests" / "netlist"


def netlist(level):
    for name in ("final.v", "3_place.v"):
        path = ROOT / "build" / level / name
        if path.exists():
            return path
    return None


PARTITION = netlist("camera_partition")
TOP = netlist("hermit_ppu")


def missing(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            return f"{tool} is not on PATH"
    if PARTITION is None:
        return "build/camera_partition has no final.v or 3_place.v (make place-partition)"
    return ""


pytestmark = pytest.mark.skipif(bool(missing("iverilog", "yosys")), reason=missing("iverilog", "yosys"))


def run(script, *arguments):
    command = [sys.executable, str(CHECKS / script), *map(str, arguments)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    print(result.stdout + result.stderr)
    return result


def damaged(kind, source, folder, *extra):
    target = folder / f"{kind}.v"
    result = run("faults.py", kind, source, target, *extra)
    assert result.returncode == 0, result.stdout + result.stderr
    return target


def verdict(result):
    return [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]


def test_scan_sim_passes_on_partition(tmp_path):
    result = run("scan_sim.py", "--level", "camera_partition", "--netlist", PARTITION, "--out", tmp_path)
    assert result.returncode == 0
    assert verdict(result) == ["PASS scan_sim camera_partition"]


def test_scan_sim_fails_on_missing_netlist(tmp_path):
    result = run("scan_sim.py", "--level", "camera_partition", "--netlist", tmp_path / "none.v", "--out", tmp_path)
    assert result.returncode != 0
    assert "does not exist" in verdict(result)[0]


def test_scan_sim_fails_on_cut_chain(tmp_path):
    bad = damaged("cut_chain", PARTITION, tmp_path)
    result = run("scan_sim.py", "--level", "camera_partition", "--netlist", bad, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert "chain 0 ends at net" in verdict(result)[0]


def test_scan_sim_fails_on_swapped_scan_inputs(tmp_path):
    bad = damaged("swap_scan_inputs", PARTITION, tmp_path)
    result = run("scan_sim.py", "--level", "camera_partition", "--netlist", bad, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert "leaves at scan_out" in verdict(result)[0]


def test_scan_sim_fails_on_flop_that_never_shifts(tmp_path):
    # The trace cannot see a scan enable tied low; only the simulation can
    bad = damaged("scan_enable_low", PARTITION, tmp_path)
    result = run("scan_sim.py", "--level", "camera_partition", "--netlist", bad, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert "differ from the traced chains" in verdict(result)[0]


def test_reset_sim_passes_on_partition(tmp_path):
    result = run("reset_sim.py", "--level", "camera_partition", "--netlist", PARTITION, "--out", tmp_path)
    assert result.returncode == 0
    assert verdict(result) == ["PASS reset_sim camera_partition netlist"]


def test_reset_sim_fails_on_unknown_control_flop(tmp_path):
    bad = damaged("unknown_control", PARTITION, tmp_path)
    result = run("reset_sim.py", "--level", "camera_partition", "--netlist", bad, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert "(ret_valid)" in verdict(result)[0]


def ready_high_in_reset(source, target):
    """Copy of the partition in which the flop behind feat_ready takes the value that raises feat_ready
    while rst_n is low, and its own D input once rst_n is high. After the reset it works as before."""
    sys.path.insert(0, str(CHECKS))
    import faults
    import netlist as checks
    text = source.read_text()
    graph = checks.Graph(checks.Design("camera_partition", source), "camera_partition")
    _, net, inversions = graph.root("feat_ready")
    index, pin, _ = graph.drivers[net][0]
    cell, name, _ = graph.cell(index)
    assert checks.SCAN_FLOP.match(cell) and pin == "QN", f"feat_ready comes from pin {pin} of {cell} {name}"
    data = faults.pin_net(text, name, "D")
    if data.startswith("\\"):
        data += " "

    # QN takes the inverse of D outside shift, so an even number of inversions to the pin needs D low
    if inversions % 2 == 0:
        wires = " wire fault_data;\n"
        gates = f" AND2x2_ASAP7_75t_R fault_gate (.A({data}), .B(rst_n), .Y(fault_data));\n"
    else:
        wires = " wire fault_data;\n wire fault_reset;\n"
        gates = (" INVx1_ASAP7_75t_R fault_inverter (.A(rst_n), .Y(fault_reset));\n"
                 f" OR2x2_ASAP7_75t_R fault_gate (.A({data}), .B(fault_reset), .Y(fault_data));\n")
    text = faults.set_pin(text, name, "D", "fault_data")
    text = re.sub(r"\n(\s*input\s)", lambda match: "\n" + wires + match.group(1), text, count=1)
    head, tail = text.rsplit("endmodule", 1)
    target.write_text(head + gates + "endmodule" + tail)
    return target


def test_reset_sim_fails_on_ready_high_in_reset(tmp_path):
    # The output is known again once the reset ends, so only the check during reset sees it
    bad = ready_high_in_reset(PARTITION, tmp_path / "ready_high_in_reset.v")
    result = run("reset_sim.py", "--level", "camera_partition", "--netlist", bad, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert verdict(result)[0] == ("FAIL reset_sim camera_partition netlist: handshake outputs not low during reset: "
                                  "feat_ready 1 after clk edges 2 to 16")


@pytest.mark.skipif(TOP is None or shutil.which("verilator") is None, reason="no top netlist or no verilator")
def test_capture_sim_fails_on_early_scan_enable(tmp_path):
    # The fault shows only in simulation, so the intact top must pass the trace first
    partition = ROOT / "build" / "camera_partition" / TOP.name
    sys.path.insert(0, str(CHECKS))
    import netlist as checks
    try:
        checks.trace(checks.Design("hermit_ppu", TOP, partition))
    except checks.CheckError as error:
        pytest.skip(f"the intact top netlist fails its scan trace ({error}), which make scan-sim reports")

    # The scan enable tree taken from the pending enable switches a round before the gates close
    bad = damaged("early_scan_enable", TOP, tmp_path, "--partition-netlist", partition)
    result = run("capture_sim.py", "--netlist", bad, "--partition-netlist", partition, "--out", tmp_path / "run")
    assert result.returncode != 0
    assert re.match(r"FAIL capture_sim hermit_ppu: .*(round \d+ is|differ from the reference)", verdict(result)[0])
