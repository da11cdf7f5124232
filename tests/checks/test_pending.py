"""scripts/checks/pending.py on made-up check outputs: a listed miss is OPEN,
anything else that fails is FAIL, and so is a listed row with nothing under it."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "checks" / "pending.py"

PENDING = """targets-llr_part-utilization   48.92% of the core less macros
peniche_llr_final:slack   setup -75.8 ps at SS
flat_timing-final         setup -75.8 ps at SS
"""

TARGETS_MISS = """targets: llr_part utilization: 48.92% (1 um2 of cells), bound 49 to 53%: FAIL
targets: llr_part SLVT share: 20.00% (1 of 5 cells), bound at most 32%: PASS
targets: FAIL
"""

FLAT_SETUP_MISS = """flat_timing: peniche_llr SS func setup WNS -75.8 ps TNS -900.0 ps, worst endpoint x: FAIL
flat_timing: peniche_llr SS func hold WNS 20.1 ps TNS 0.0 ps, worst endpoint y: PASS
flat_timing: FAIL
"""


def verdict(tmp_path, check, revision, code, output, pending=PENDING):
    log = tmp_path / "check.log"
    log.write_text(output)
    rows = tmp_path / "pending"
    rows.write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), check, revision, str(code), str(log), str(rows)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def test_listed_target_is_open(tmp_path):
    code, line = verdict(tmp_path, "targets", "base", 1, TARGETS_MISS)
    assert code == 0 and line.startswith("targets OPEN"), line


def test_unlisted_target_fails(tmp_path):
    output = TARGETS_MISS.replace("SLVT share: 20.00% (1 of 5 cells), bound at most 32%: PASS",
                                  "SLVT share: 40.00% (2 of 5 cells), bound at most 32%: FAIL")
    code, line = verdict(tmp_path, "targets", "base", 1, output)
    assert code == 1 and line.startswith("targets FAIL"), line


def test_unmeasured_target_fails_though_listed(tmp_path):
    output = "targets: llr_part utilization: not measured, openroad ended with code 1 (log x): FAIL\ntargets: FAIL\n"
    code, line = verdict(tmp_path, "targets", "base", 1, output)
    assert code == 1 and line.startswith("targets FAIL"), line


def test_final_row_does_not_cover_base(tmp_path):
    code, line = verdict(tmp_path, "flat_timing", "base", 1, FLAT_SETUP_MISS)
    assert code == 1 and line.startswith("flat_timing FAIL"), line


def test_listed_setup_miss_is_open(tmp_path):
    code, line = verdict(tmp_path, "flat_timing", "final", 1, FLAT_SETUP_MISS)
    assert code == 0 and line.startswith("flat_timing OPEN"), line


def test_listed_check_with_hold_miss_fails(tmp_path):
    output = FLAT_SETUP_MISS.replace("hold WNS 20.1 ps TNS 0.0 ps, worst endpoint y: PASS",
                                     "hold WNS -2.0 ps TNS -2.0 ps, worst endpoint y: FAIL")
    code, line = verdict(tmp_path, "flat_timing", "final", 1, output)
    assert code == 1 and line.startswith("flat_timing FAIL"), line


def test_listed_check_with_session_error_fails(tmp_path):
    output = FLAT_SETUP_MISS.replace("flat_timing: FAIL\n",
                                     "flat_timing: peniche_llr FF func: the session ended with code 1 (log z): FAIL\n"
                                     "flat_timing: FAIL\n")
    code, line = verdict(tmp_path, "flat_timing", "final", 1, output)
    assert code == 1 and line.startswith("flat_timing FAIL"), line


def test_failure_without_item_fails(tmp_path):
    code, line = verdict(tmp_path, "flat_timing", "final", 1, "flat_timing: sta not found\nflat_timing: FAIL\n")
    assert code == 1 and line.startswith("flat_timing FAIL"), line


def test_other_exit_code_fails(tmp_path):
    code, line = verdict(tmp_path, "flat_timing", "final", 124, FLAT_SETUP_MISS)
    assert code == 1 and line.startswith("flat_timing FAIL"), line


def test_idle_row_fails(tmp_path):
    output = "flat_timing: peniche_llr SS func setup WNS 7.0 ps TNS 0.0 ps, worst endpoint x: PASS\nflat_timing: PASS\n"
    code, line = verdict(tmp_path, "flat_timing", "final", 0, output)
    assert code == 1 and "remove the row" in line, line


def test_pass_without_rows(tmp_path):
    code, line = verdict(tmp_path, "reset_x", "base", 0, "reset_x: PASS\n")
    assert code == 0 and line == "reset_x PASS", line


def test_unlisted_check_fails(tmp_path):
    code, line = verdict(tmp_path, "scan_shift_llr_part", "base", 1, "scan_shift: chain 3: FAIL\nscan_shift: FAIL\n")
    assert code == 1 and line.startswith("scan_shift_llr_part FAIL"), line
