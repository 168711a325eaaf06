# Physical checks of flow/checks on the built databases, on damaged copies and on small cases
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "flow" / "checks"
FAULTS = ROOT / "tests" / "physical_faults.py"
CASES = ROOT / "tests" / "cases"
PARTITION_DB = ROOT / "build" / "camera_partition" / "3_place.odb"
PARTITION_FLOORPLAN = ROOT / "build" / "camera_partition" / "2_floorplan.odb"
PARTITION_CTS = ROOT / "build" / "camera_partition" / "4_cts.odb"
TOP_DB = ROOT / "build" / "hermit_ppu" / "3_place.odb"
KIT = ROOT / "build" / "kit" / ".done"


def needs(*paths, tool="openroad"):
    missing = [str(path.relative_to(ROOT)) for path in paths if not path.exists()]
    if shutil.which(tool) is None:
        missing.append(f"{tool} on PATH")
    return pytest.mark.skipif(bool(missing), reason=f"needs {', '.join(missing)}")


def run(command, timeout=1200):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout)
    print(result.stdout + result.stderr)
    return result


def openroad_python(*arguments):
    return run(["openroad", "-exit", "-no_init", "-python", *arguments])


def verdicts(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+)", line)
        if match:
            found[match.group(2).strip()] = match.group(1)
    return found


def damaged(kind, source, folder):
    target = folder / f"{kind}.odb"
    result = openroad_python(FAULTS, kind, source, target)
    assert result.returncode == 0
    return target


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    return tmp_path_factory.mktemp("physical")


# Partition: outline, hold buffers and SLVT

@needs(PARTITION_DB, PARTITION_FLOORPLAN)
def test_partition_database():
    result = openroad_python(CHECKS / "physical.py", PARTITION_DB)
    found = verdicts(result.stdout)
    assert set(found) == {"utilization", "aspect ratio", "hold buffers", "SLVT share"}
    assert result.returncode == (1 if "FAIL" in found.values() else 0)


@needs(PARTITION_DB)
@pytest.mark.parametrize("kind, check", [("hold", "hold buffers"), ("slvt", "SLVT share")])
def test_partition_damage_is_caught(folder, kind, check):
    result = openroad_python(CHECKS / "physical.py", damaged(kind, PARTITION_DB, folder), "--only", check)
    assert result.returncode == 1
    assert verdicts(result.stdout) == {check: "FAIL"}


@needs(PARTITION_DB, PARTITION_FLOORPLAN)
def test_squashed_outline_is_caught(folder):
    floorplan = damaged("outline", PARTITION_FLOORPLAN, folder)
    result = openroad_python(CHECKS / "physical.py", PARTITION_DB, "--floorplan", floorplan,
                             "--only", "utilization,aspect ratio")
    assert result.returncode == 1
    assert verdicts(result.stdout) == {"utilization": "FAIL", "aspect ratio": "FAIL"}


def test_missing_database_fails(folder):
    if shutil.which("openroad") is None:
        pytest.skip("needs openroad on PATH")
    result = openroad_python(CHECKS / "physical.py", folder / "none.odb")
    assert result.returncode == 1
    assert "FAIL database" in result.stdout


# Top: whole chains, channels and the reserved M7 tracks

@needs(TOP_DB, PARTITION_DB)
def test_top_database():
    result = openroad_python(CHECKS / "physical.py", TOP_DB, "--partition", PARTITION_DB)
    found = verdicts(result.stdout)
    assert set(found) == {"plain flops", "scan chains", "chain length", "chain balance", "hold buffers",
                          "SLVT share", "channels", "reserved tracks"}
    assert result.returncode == (1 if "FAIL" in found.values() else 0)


@needs(TOP_DB)
def test_top_chains_need_the_partition():
    result = openroad_python(CHECKS / "physical.py", TOP_DB, "--only", "chain length")
    assert result.returncode == 1
    assert "could not run" in result.stdout


@needs(TOP_DB)
def test_top_plain_flop_is_caught(folder):
    # A TAP data register flop left plain, as a scan exclusion that matched u_tap once left all of them
    result = openroad_python(CHECKS / "physical.py", damaged("plain", TOP_DB, folder), "--only", "plain flops")
    assert result.returncode == 1
    assert verdicts(result.stdout) == {"plain flops": "FAIL"}
    assert "1 others (first u_tap.data_shift" in result.stdout


@needs(TOP_DB, PARTITION_DB)
@pytest.mark.parametrize("kind, check, words", [
    ("chain", "scan chains", "open at"),
    ("channel", "channels", "to the east die edge"),
    ("stripe", "reserved tracks", "stripe pitch"),
    ("strap", "reserved tracks", "shapes inside the stripes (VDD)"),
    ("route", "reserved tracks", "shapes inside the stripes"),
])
def test_top_damage_is_caught(folder, kind, check, words):
    result = openroad_python(CHECKS / "physical.py", damaged(kind, TOP_DB, folder), "--partition", PARTITION_DB,
                             "--only", check)
    assert result.returncode == 1
    assert verdicts(result.stdout) == {check: "FAIL"}
    assert words in result.stdout


# Shift clocks: saved arrival tables, then the databases themselves

def shift_clocks(*arguments):
    return run([sys.executable, CHECKS / "shift_clocks.py", *arguments])


def tables(*names):
    return [CASES / "shift_clocks" / name for name in names]


def test_shift_groups_apart_and_even():
    result = shift_clocks("--tables", *tables("partition.txt", "top.txt"))
    assert result.returncode == 0
    assert verdicts(result.stdout) == {"phase groups tables": "PASS", "phase separation tables": "PASS",
                                       "shift skew tables": "PASS"}


@pytest.mark.parametrize("top, check", [
    ("top_close.txt", "phase separation tables"),
    ("top_skewed.txt", "shift skew tables"),
    ("top_wrong_phase.txt", "phase groups tables"),
])
def test_shift_groups_fault_is_caught(top, check):
    result = shift_clocks("--tables", *tables("partition.txt", top))
    assert result.returncode == 1
    assert verdicts(result.stdout)[check] == "FAIL"


def test_shift_table_cut_short_fails(folder):
    text = (CASES / "shift_clocks" / "top.txt").read_text()
    short = folder / "top_short.txt"
    short.write_text(text.replace("END\n", ""))
    result = shift_clocks("--tables", *tables("partition.txt"), short)
    assert result.returncode == 1
    assert "could not run" in result.stdout


@needs(PARTITION_CTS, KIT)
def test_shift_skew_of_partition_tree(folder):
    result = shift_clocks("--partition", PARTITION_CTS, "--corners", "SS", "--out", folder / "shift")
    assert set(verdicts(result.stdout)) == {"shift skew SS"}


@needs(PARTITION_CTS, TOP_DB, KIT)
def test_shift_clocks_without_top_tree_fail(folder):
    result = shift_clocks("--partition", PARTITION_CTS, "--top", TOP_DB, "--corners", "SS",
                          "--out", folder / "shift")
    assert result.returncode == 1
    assert verdicts(result.stdout) == {"clock tree SS": "FAIL"}


# IR drop

def ir_drop(*arguments):
    return run([sys.executable, CHECKS / "ir_drop.py", *arguments], timeout=1800)


def test_ir_drop_without_activity_fails(folder):
    result = ir_drop("camera_partition", PARTITION_DB, "--painting", folder / "none.vcd", "--out", folder / "ir")
    assert result.returncode == 1
    found = verdicts(result.stdout)
    assert found["activity painting"] == "FAIL"
    assert found["activity shift"] == "FAIL"
    assert found["IR drop VDD"] == "FAIL"
    assert "no activity file" in result.stdout


def test_top_ir_drop_without_partition_result_fails(folder):
    result = ir_drop("hermit_ppu", TOP_DB, "--partition-result", folder / "none.json", "--out", folder / "ir")
    assert result.returncode == 1
    assert verdicts(result.stdout) == {"partition power": "FAIL"}


@needs(PARTITION_DB, KIT)
def test_ir_drop_with_unmatched_activity_fails(folder):
    # The activity names only ports, so nearly every pin keeps the default activity
    result = ir_drop("camera_partition", PARTITION_DB, "--painting", CASES / "ir_drop" / "ports_only.vcd",
                     "--painting-scope", "tb/dut", "--out", folder / "ir")
    assert result.returncode == 1
    assert verdicts(result.stdout)["activity painting"] == "FAIL"
    assert re.search(r"\d+ of \d+ pins annotated", result.stdout)


# Flat timing on a two-level case with hand-written parasitics

FLAT = CASES / "flat_timing"


def flat_timing(folder, modes, top=FLAT / "flat_top", block=FLAT / "flat_block", *extra):
    return run([sys.executable, CHECKS / "flat_timing.py", "--design", "flat_top", "--level", f"flat_top={top}",
                "--level", f"flat_block={block}", "--sdc", FLAT / "flat_top.sdc", "--modes", modes,
                "--out", folder / "flat", *extra])


@needs(KIT, tool="sta")
def test_flat_timing_meets(folder):
    result = flat_timing(folder, "relaxed")
    assert result.returncode == 0
    assert verdicts(result.stdout) == {"flat timing relaxed SS": "PASS", "flat timing relaxed FF": "PASS"}


@needs(KIT, tool="sta")
def test_flat_timing_miss_is_caught(folder):
    result = flat_timing(folder, "tight")
    assert result.returncode == 1
    assert verdicts(result.stdout)["flat timing tight SS"] == "FAIL"
    assert re.search(r"setup WNS -\d", result.stdout)


@needs(KIT, tool="sta")
def test_flat_timing_unannotated_net_fails(folder):
    block = folder / "flat_block"
    shutil.copytree(FLAT / "flat_block", block, dirs_exist_ok=True)
    for spef in (block / "parasitics").glob("*.spef"):
        text = spef.read_text()
        spef.write_text(re.sub(r"\n\*D_NET n1 .*?\*END\n", "\n", text, flags=re.S))
    result = flat_timing(folder, "relaxed", block=block)
    assert result.returncode == 1
    assert "unannotated drivers" in result.stdout


def test_flat_timing_without_parasitics_fails(folder):
    block = folder / "flat_block_bare"
    shutil.copytree(FLAT / "flat_block" / "layout", block / "layout", dirs_exist_ok=True)
    result = flat_timing(folder, "relaxed", block=block)
    assert result.returncode == 1
    assert "no parasitics" in result.stdout


def test_flat_timing_references_without_signoff_constraints_fail(folder):
    # Budget references are asked for, but the design's folder holds no sign-off run
    result = flat_timing(folder, "relaxed", FLAT / "flat_top", FLAT / "flat_block", "--references")
    assert result.returncode == 1
    assert verdicts(result.stdout)["flat timing relaxed SS"] == "FAIL"
    assert "no sign-off constraints" in result.stdout


def test_flat_timing_two_references_for_one_clock_fail(folder):
    top = folder / "flat_top"
    shutil.copytree(FLAT / "flat_top", top, dirs_exist_ok=True)
    for corner in ("SS", "FF"):
        sdc = top / "timing" / "relaxed" / corner / "effective.sdc"
        sdc.parent.mkdir(parents=True)
        sdc.write_text("set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay "
                       "-reference_pin [get_pins {r1/CLK}] [get_ports {d}]\n"
                       "set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay "
                       "-reference_pin [get_pins {r2/CLK}] [get_ports {q}]\n")
    result = flat_timing(folder, "relaxed", top, FLAT / "flat_block", "--references")
    assert result.returncode == 1
    assert "counts clk from both r1/CLK and r2/CLK" in result.stdout


# The premise of the scan inputs' setup false path, on a two-level case with scan flops

SCAN = CASES / "scan_inputs"


def scan_inputs(folder, modes, top=SCAN / "scan_top"):
    return run([sys.executable, CHECKS / "scan_inputs.py", "--design", "scan_top", "--level", f"scan_top={top}",
                "--level", f"scan_block={SCAN / 'scan_block'}", "--sdc", SCAN / "scan_top.sdc", "--modes", modes,
                "--out", folder / "scan_inputs"])


@needs(KIT, tool="sta")
def test_scan_inputs_unread_with_scan_en_low(folder):
    result = scan_inputs(folder, "func")
    assert result.returncode == 0
    assert verdicts(result.stdout) == {"scan inputs func": "PASS"}
    assert "2 ports reach 2 endpoints" in result.stdout


@needs(KIT, tool="sta")
def test_scan_inputs_read_with_scan_en_high_fail(folder):
    result = scan_inputs(folder, "shift")
    assert result.returncode == 1
    assert verdicts(result.stdout)["scan inputs shift"] == "FAIL"
    assert "u_block/u_first/SI is read in this mode" in result.stdout


@needs(KIT, tool="sta")
def test_scan_input_into_a_d_pin_fails(folder):
    result = scan_inputs(folder, "func", SCAN / "scan_leak")
    assert result.returncode == 1
    assert verdicts(result.stdout)["scan inputs func"] == "FAIL"
    assert "u_out/D is read in this mode" in result.stdout


@needs(KIT, tool="sta")
def test_scan_inputs_matching_no_port_fail(folder):
    result = run([sys.executable, CHECKS / "scan_inputs.py", "--design", "scan_top",
                  "--level", f"scan_top={SCAN / 'scan_top'}", "--level", f"scan_block={SCAN / 'scan_block'}",
                  "--sdc", SCAN / "scan_top.sdc", "--modes", "func", "--ports", "test_in*",
                  "--out", folder / "scan_inputs_none"])
    assert result.returncode == 1
    assert "no port matches" in result.stdout


# Workload activity: the window cut from a simulator's SAIF, and the IR check on bad activity files

sys.path.insert(0, str(ROOT / "tests" / "netlist"))
import activity  # noqa: E402
from netlist import CheckError  # noqa: E402

PAINT_ACTIVITY = ROOT / "build" / "activity" / "painting.saif"


def raw_saif(folder, bench="hermit_ppu_scan_tb", duration=11000, toggles=16, extra=""):
    """Verilator's form: activity counted from 3,000 ps on, DURATION and T0 from time zero."""
    net = "({} (T0 {}) (T1 {}) (TZ 0) (TX 0) (TB 0) (TC {}))"
    text = "\n".join([
        "// Generated by verilated_saif", "(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
        '(PROGRAM_NAME "Verilator")', "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})",
        f" (INSTANCE {bench}", "  (NET", "   " + net.format("core_clk", 7000, 4000, toggles), "  )",
        "  (INSTANCE dut", "   (NET", "    " + net.format("core_clk", 7000, 4000, toggles),
        "    " + net.format("scan_in\\[3\\]", 9000, 2000, 3), "   )",
        "   (INSTANCE u_camera0", "    (NET", "     " + net.format("clk", 7000, 4000, toggles), "    )",
        "    (INSTANCE _123_", "     (NET", "      " + net.format("A", 9000, 2000, 5), "     )", "    )", "   )",
        "   (INSTANCE count[1]$_SDFF_PN0_", "    (NET", "     " + net.format("CLK", 7000, 4000, toggles),
        "     " + net.format("QN", 10000, 1000, 1), "    )", "   )",
        "   (INSTANCE TAPCELL_ASAP7_75t_R_12", "   )", extra,
        "  )", " )", ")", ""])
    path = folder / "raw.saif"
    path.write_text(text)
    return path


def test_activity_window_is_cut_and_renamed(tmp_path):
    target = tmp_path / "shift.saif"
    length, nets, instances = activity.cut(raw_saif(tmp_path), target, "hermit_ppu_scan_tb", 3000)
    assert (length, nets, instances) == (8000, 6, 3)
    text = target.read_text()
    assert "(DURATION 8000)" in text
    # The partition comes last, after the top's own cells
    assert (text.index("(INSTANCE hermit_ppu_tb") < text.index("(INSTANCE dut") < text.index("count\\[1\\]$_SDFF_PN0_")
            < text.index("(INSTANCE u_camera0") < text.index("(INSTANCE _123_"))
    assert "(QN (T0 7000) (T1 1000)" in text
    assert "TAPCELL" not in text
    assert text.count("(") == text.count(")")


def test_activity_top_cells_from_monitor(tmp_path):
    # The top's own nets come from the monitor, and of the simulator's file only the partitions are kept
    def top_lines(length):
        yield "(NET\n"
        yield f"(core_clk (T0 {length // 2}) (T1 {length // 2}) (TZ 0) (TX 0) (TB 0) (TC 16))\n"
        yield ")\n"
        yield "(INSTANCE _900_\n(NET\n(A (T0 8000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))\n)\n)\n"

    target = tmp_path / "painting.saif"
    length, nets, instances = activity.cut(raw_saif(tmp_path), target, "hermit_ppu_scan_tb", 3000,
                                           clock=("u_camera0", "clk"), top_lines=top_lines, children={"u_camera0"})
    assert (length, nets, instances) == (8000, 4, 3)
    text = target.read_text()
    assert "count\\[1\\]" not in text and "scan_in" not in text
    assert text.index("(INSTANCE _900_") < text.index("(INSTANCE u_camera0") < text.index("(INSTANCE _123_")
    assert text.count("(") == text.count(")")


@pytest.mark.parametrize("change, words", [
    ({"bench": "other_tb"}, "has no nets under hermit_ppu_scan_tb/dut"),
    ({"duration": 3000}, "window is empty"),
    ({"toggles": 12}, "core_clk toggles 12 times"),
    ({"extra": "   (INSTANCE u_broken\n    (NET\n     (A (T0 1) (T1 2))\n    )\n   )"}, "is not a SAIF line"),
])
def test_activity_bad_window_fails(tmp_path, change, words):
    with pytest.raises(CheckError, match=re.escape(words)):
        activity.cut(raw_saif(tmp_path, **change), tmp_path / "out.saif", "hermit_ppu_scan_tb", 3000)
    assert [path.name for path in tmp_path.iterdir()] == ["raw.saif"]


def test_activity_cut_short_fails(tmp_path):
    raw = raw_saif(tmp_path)
    raw.write_text("\n".join(raw.read_text().splitlines()[:20]) + "\n")
    with pytest.raises(CheckError, match="ends inside instance"):
        activity.cut(raw, tmp_path / "out.saif", "hermit_ppu_scan_tb", 3000)


@pytest.mark.parametrize("text, words", [
    ("test workload\nFIGURE cycles 5000\nBENCH PASS\n", "ended before the activity window opened"),
    ("test workload\nBENCH FAIL paint: record 12 unexpected\n", "the bench failed"),
    ("ACTIVITY start at 5000 ps, cycle 5\nBENCH FAIL paint: record 12 unexpected\n", "the bench failed"),
    ("ACTIVITY start at 5000 ps, after 3 shifts\nERROR round 4: scan_phase is 0\n", "the bench failed"),
])
def test_activity_run_that_fails_gives_no_window(text, words):
    with pytest.raises(CheckError, match=words):
        activity.window(text)


def partition_saif(folder, instance, duration):
    path = folder / f"{instance}_{duration}.saif"
    path.write_text("\n".join([
        "(SAIFILE", '(SAIFVERSION "2.0")', "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})",
        "(INSTANCE hermit_ppu_tb", "(INSTANCE dut", f"(INSTANCE {instance}", "(NET",
        "(clk (T0 4000) (T1 4000) (TZ 0) (TX 0) (TB 0) (TC 16))",
        "(rst_n (T0 0) (T1 8000) (TZ 0) (TX 0) (TB 0) (TC 0))", ")", ")", ")", ")", ")", ""]))
    return path


@needs(PARTITION_DB, KIT)
def test_ir_drop_with_wrong_scope_fails(folder):
    saif = partition_saif(folder, "u_camera1", 8000)
    result = ir_drop("camera_partition", PARTITION_DB, "--painting", saif,
                     "--painting-scope", "hermit_ppu_tb/dut/u_camera0", "--out", folder / "ir")
    assert result.returncode == 1
    assert verdicts(result.stdout)["activity painting"] == "FAIL"
    assert re.search(r"activity painting: 0 of \d+ pins annotated", result.stdout)


@needs(PARTITION_DB, KIT)
def test_ir_drop_with_empty_window_fails(folder):
    # A window of no time gives NaN power, which stops the IR script
    saif = partition_saif(folder, "u_camera0", 0)
    result = ir_drop("camera_partition", PARTITION_DB, "--shift", saif,
                     "--shift-scope", "hermit_ppu_tb/dut/u_camera0", "--out", folder / "ir")
    assert result.returncode == 1
    found = verdicts(result.stdout)
    assert found["activity shift"] == "FAIL"
    assert found["IR drop VDD"] == "FAIL"
    assert "activity shift: could not run" in result.stdout
