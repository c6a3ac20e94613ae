# Routing gate tests

import subprocess
import sys
from pathlib import Path

GATE = Path(__file__).resolve().parent.parent / "scripts" / "route_gate.py"

TABLE = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M2              252979        123663           48.88%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          2681091        933403           34.81%             {h} /  {v} /  {total}
"""


def run_gate(tmp_path, log_text, summary_text, *extra):
    log = tmp_path / "5_1_grt.log"
    summary = tmp_path / "summary.txt"
    log.write_text(log_text)
    summary.write_text(summary_text)
    return subprocess.run([sys.executable, str(GATE), str(log), str(summary), *extra],
                          capture_output=True, text=True)


# Pass a clean route with setup met
def test_pass(tmp_path):
    result = run_gate(tmp_path, TABLE.format(h=0, v=0, total=0), "issue_loop 1.0 a -> b\nwns_ps 0.4 tns_ps 0.0\n")
    assert result.returncode == 0, result.stdout
    assert "route gate: PASS" in result.stdout


# Fail on overflow
def test_overflow(tmp_path):
    result = run_gate(tmp_path, TABLE.format(h=3, v=2, total=5), "wns_ps 2.0 tns_ps 0.0\n")
    assert result.returncode == 1
    assert "5 overflow" in result.stdout


# Fail on negative slack
def test_negative_slack(tmp_path):
    result = run_gate(tmp_path, TABLE.format(h=0, v=0, total=0), "wns_ps -0.1 tns_ps -0.1\n")
    assert result.returncode == 1
    assert "setup WNS -0.1 ps" in result.stdout


# Use only the last congestion report
def test_last_report(tmp_path):
    log = TABLE.format(h=0, v=0, total=0) + "\n" + TABLE.format(h=1, v=0, total=1)
    result = run_gate(tmp_path, log, "wns_ps 5.0 tns_ps 0.0\n")
    assert result.returncode == 1


# Fail when a report is missing or unreadable
def test_missing_parts(tmp_path):
    assert run_gate(tmp_path, "no table here\n", "wns_ps 1.0 tns_ps 0.0\n").returncode == 1
    assert run_gate(tmp_path, TABLE.format(h=0, v=0, total=0), "no slack\n").returncode == 1
    assert run_gate(tmp_path, TABLE.format(h=0, v=0, total=0), "wns_ps x tns_ps 0.0\n").returncode == 1
    result = subprocess.run([sys.executable, str(GATE), str(tmp_path / "none.log"), str(tmp_path / "none.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
