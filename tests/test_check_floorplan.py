# Floorplan check on the placed partition and on damaged copies of it
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DATABASE = ROOT / "build" / "camera_partition" / "3_place.odb"
CHECK = ROOT / "flow" / "check_floorplan.py"
FAULTS = ROOT / "tests" / "floorplan_faults.py"
CHECK_NAMES = {
    "utilization", "aspect ratio", "macros in core", "keep-outs", "bank macros", "pose macros",
    "pin edge", "pin order", "routing layers", "scan chains", "chain length", "chain balance",
}


def missing():
    if shutil.which("openroad") is None:
        return "openroad is not on PATH"
    if not DATABASE.exists():
        return "build/camera_partition/3_place.odb is not built (make place-partition)"
    return ""


pytestmark = pytest.mark.skipif(bool(missing()), reason=missing())


def openroad_python(*arguments):
    command = ["openroad", "-exit", "-no_init", "-python", *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def run_check(database, check=CHECK):
    result = openroad_python(check, database)
    print(result.stdout)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (.+?)  ", line)
        if match:
            lines[match.group(2)] = line
    verdicts = {name: line[:4] for name, line in lines.items()}
    return result, verdicts, lines


def damaged(kind, folder):
    target = folder / f"{kind}.odb"
    result = openroad_python(FAULTS, kind, DATABASE, target)
    assert result.returncode == 0, result.stdout + result.stderr
    return target


@pytest.fixture(scope="module")
def placed():
    return run_check(DATABASE)


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    return tmp_path_factory.mktemp("floorplan")


def test_placed_database(placed):
    result, verdicts, lines = placed
    assert set(verdicts) == CHECK_NAMES, result.stdout + result.stderr
    failed = sum(verdict == "FAIL" for verdict in verdicts.values())
    closing = result.stdout.strip().splitlines()[-1]
    assert closing == f"{len(verdicts) - failed} passed, {failed} failed"
    assert result.returncode == (1 if failed else 0)


def test_def_reads_alike(placed, folder):
    design = folder / "camera_partition.def"
    result = openroad_python(FAULTS, "def", DATABASE, design)
    assert result.returncode == 0, result.stdout + result.stderr
    _, verdicts, _ = run_check(design)
    assert verdicts == placed[1]


@pytest.mark.parametrize("kind, check", [
    ("macro", "keep-outs"),
    ("pin", "pin edge"),
    ("chain", "scan chains"),
])
def test_damage_is_caught(placed, folder, kind, check):
    result, verdicts, lines = run_check(damaged(kind, folder))
    assert result.returncode == 1
    assert verdicts[check] == "FAIL"
    assert lines[check] != placed[2][check]


def test_layer_above_limit(placed, folder):
    # A copy of the flow whose partition grid adds an M7 strap
    flow = folder / "flow"
    flow.mkdir()
    for name in ("check_floorplan.py", "place.tcl", "pdn_partition.tcl"):
        shutil.copy(ROOT / "flow" / name, flow / name)
    grid = flow / "pdn_partition.tcl"
    grid.write_text(grid.read_text() + "add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 15.36 -offset 4.2\n")
    result, verdicts, lines = run_check(DATABASE, flow / "check_floorplan.py")
    assert result.returncode == 1
    assert verdicts["routing layers"] == "FAIL"
    assert "grid up to M7" in lines["routing layers"]
