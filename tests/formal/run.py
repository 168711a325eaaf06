#!/usr/bin/env python3
"""Formal proofs for the projection loop, the bilinear gather and the feature skid, each with a task that must fail on a wrong input."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
RTL = HERE.parent.parent / "rtl" / "partition"
TOP = HERE.parent.parent / "rtl" / "top"

LOOP = "projection_loop.sv"
RECIPROCAL = "projection_reciprocal.sv"
GATHER = "bilinear_gather.sv"
SKID = "feature_skid.sv"

# Files read from the top, every other one from the partition
FOLDERS = {SKID: TOP}

# finish_fields[22] read inverted. Yosys builds the register as a $dff whose Q
# also feeds its own hold multiplexer, so the inversion at Q reaches the hold
# too. The _at_record copy keeps the hold on the true value.
FINISH_STORED = (
    "  logic [FIELD_BITS-1:0] finish_fields;\n"
    "  logic [FIELD_BITS-1:0] finish_stored;\n"
    "\n"
    "  assign finish_fields = finish_stored ^ (FIELD_BITS'(1) << 22);\n"
)

# Mutations as (file, text, replacement), each text found exactly once
MUTATIONS = {
    "queue_unreset": [
        (LOOP, "      queue[0] <= '0;\n", ""),
    ],
    "read_pointer_unreset": [
        (LOOP, "      read_pointer <= 1'b0;\n", ""),
    ],
    "zeros_delay_2": [
        (RECIPROCAL, "assign leading_zeros = zeros_delay[3];", "assign leading_zeros = zeros_delay[2];"),
    ],
    "zeros_delay_1": [
        (RECIPROCAL, "assign leading_zeros = zeros_delay[3];", "assign leading_zeros = zeros_delay[1];"),
    ],
    "coord_valid_on_ready": [
        (GATHER, "      coord_valid <= point_reserved;\n", "      coord_valid <= result_ready && result_painted;\n"),
    ],
    # Load enable of ring_frame[5] held at 1. The statement goes last in the
    # ring's always_ff, so it wins over both the reset and the shift.
    "ring_frame_every_cycle": [
        (LOOP, "        ring_group[0] <= guess;\n      end\n    end\n", "        ring_group[0] <= guess;\n      end\n    end\n    ring_frame[5] <= ring_frame[4];\n"),
    ],
    "finish_frame_inverted": [
        (GATHER, "  logic [FIELD_BITS-1:0] finish_fields;\n", FINISH_STORED),
        (GATHER, "      finish_fields <= '0;\n", "      finish_stored <= '0;\n"),
        (GATHER, "        finish_fields <= lane_fields;\n      end\n", "        finish_stored <= lane_fields;\n      end else begin\n        finish_stored <= finish_fields;\n      end\n"),
    ],
    "finish_frame_inverted_at_record": [
        (GATHER, "  logic [FIELD_BITS-1:0] finish_fields;\n", FINISH_STORED),
        (GATHER, "      finish_fields <= '0;\n", "      finish_stored <= '0;\n"),
        (GATHER, "        finish_fields <= lane_fields;\n", "        finish_stored <= lane_fields;\n"),
    ],
    "last_sent_inverted": [
        (SKID, "        if (send && head_last) begin\n          last_sent <= 1'b1;\n", "        if (!(send && head_last)) begin\n          last_sent <= 1'b1;\n"),
    ],
    # Reopen only on a low of ready_seen in the cycle that the wait ends
    "low_seen_ignored": [
        (SKID, "(settle == 3'd0) && (low_seen || !ready_seen);", "(settle == 3'd0) && !ready_seen;"),
    ],
}

# Second copy of a miter, written whenever a mutation touches a file of its group
RENAMES = {
    LOOP: [
        ("module projection_loop (", "module projection_loop_mutant ("),
        ("  projection_reciprocal u_reciprocal (", "  projection_reciprocal_mutant u_reciprocal ("),
    ],
    RECIPROCAL: [
        ("module projection_reciprocal (", "module projection_reciprocal_mutant ("),
    ],
    GATHER: [
        ("module bilinear_gather #(", "module bilinear_gather_mutant #("),
    ],
    SKID: [
        ("module feature_skid (", "module feature_skid_mutant ("),
    ],
}

RENAME_GROUPS = [{LOOP, RECIPROCAL}, {GATHER}, {SKID}]

# Tasks as (sby file, task, expected status, assertions that may fail)
TASKS = [
    ("queue_written.sby", "proof", "PASS", ()),
    ("queue_written.sby", "broken", "FAIL", ("head_written",)),
    ("queue_miter.sby", "proof", "PASS", ()),
    ("queue_miter.sby", "broken", "FAIL", ("result_equal",)),
    ("zeros_miter.sby", "proof", "PASS", ()),
    ("zeros_miter.sby", "broken", "FAIL", ("control_equal", "result_equal")),
    ("gather_miter.sby", "proof", "PASS", ()),
    ("gather_miter.sby", "broken", "FAIL", ("bank_equal",)),
    ("ring_frame_miter.sby", "proof", "PASS", ()),
    ("ring_frame_miter.sby", "broken", "FAIL", ("result_equal",)),
    ("finish_miter.sby", "proof", "PASS", ()),
    ("finish_miter.sby", "broken", "FAIL", ("record_equal",)),
    ("skid_miter.sby", "proof", "PASS", ()),
    ("skid_miter.sby", "broken", "FAIL", ("handshake_equal",)),
]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{where}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def make_copies(copies):
    for name, mutations in MUTATIONS.items():
        folder = copies / name
        folder.mkdir(parents=True, exist_ok=True)
        files = {file for file, _, _ in mutations}
        for group in RENAME_GROUPS:
            if files & group:
                files |= group
        sources = {file: (FOLDERS.get(file, RTL) / file).read_text() for file in sorted(files)}
        for file, old, new in mutations:
            sources[file] = replace_once(sources[file], old, new, f"{name}/{file}")

        # Original module names for one-copy checks, renamed for miters
        for file, text in sources.items():
            (folder / file).write_text(text)
            if file not in RENAMES:
                continue
            for old, new in RENAMES[file]:
                text = replace_once(text, old, new, f"{name}/{file}")
            (folder / file.replace(".sv", "_mutant.sv")).write_text(text)


def failed_assertions(workdir):
    log = workdir / "logfile.txt"
    if not log.exists():
        return []
    names = re.findall(r"summary:\s+failed assertion (\S+)", log.read_text(errors="replace"))
    return sorted({name.rsplit(".", 1)[-1].lstrip("\\") for name in names})


def run_task(work, sby_file, task, timeout):
    workdir = work / f"{Path(sby_file).stem}_{task}"
    command = ["sby", "-f", "-d", str(workdir), sby_file, task]
    start = time.monotonic()

    # sby reads the [files] paths from the folder it is started in
    process = subprocess.Popen(command, cwd=HERE, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        process.wait(timeout=timeout)
        status_file = workdir / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = "TIMEOUT"
    return workdir, status, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="scratch folder for the mutant copies and the sby runs")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds allowed for each task")
    args = parser.parse_args()

    work = args.work.resolve()
    copies = work / "copies"
    make_copies(copies)
    os.environ["FORMAL_COPIES"] = str(copies)

    wrong = 0
    for sby_file, task, expected, allowed in TASKS:
        workdir, status, seconds = run_task(work, sby_file, task, args.timeout)
        failed = failed_assertions(workdir) if status == "FAIL" else []
        good = status == expected
        if expected == "FAIL":
            good = good and bool(set(failed) & set(allowed))
        wrong += not good
        note = "ok" if good else f"WRONG, expected {expected}"
        if failed:
            note += f" ({', '.join(failed)})"
        print(f"{workdir.name:24} {status:8} {seconds:7.1f} s  {note}", flush=True)

    print(f"{len(TASKS) - wrong} of {len(TASKS)} tasks as expected")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
