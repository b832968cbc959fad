"""Each of the project's scripts stops with a FAIL line on a missing or unreadable input."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
IR_PYTHON = os.environ.get("IR_PYTHON", "/usr/bin/python3")


def cases(missing):
    """(name, command, path that the output must name) for each script."""
    top, chan = missing / "signoff/iecc", missing / "signoff/iecc_chan"
    python = sys.executable
    return [
        ("ir_spread", [IR_PYTHON, SCRIPTS / "ir_spread.py", top, missing / "out", "2.5"], top / "ir/VDD.tcl"),
        ("flat_timing", [python, SCRIPTS / "flat_timing.py", "--top-dir", top, "--chan-dir", chan,
                         "--out", missing / "flat"], top / "layout/final.v"),
        ("clock_report", [python, SCRIPTS / "clock_report.py", "--run", "test", "--top-dir", top,
                          "--chan-dir", chan, "--out", missing / "clock"], top / "layout/final.v"),
        ("clock_estimate", [python, SCRIPTS / "clock_estimate.py", "--odb", missing / "cts.odb",
                            "--chan-dir", missing, "--out", missing / "estimate"], missing / "cts.odb"),
        ("check_targets", [python, SCRIPTS / "check_targets.py",
                           "--chan-floorplan-json", missing / "chan.json", "--chan-floorplan-odb", missing / "chan.odb",
                           "--top-floorplan-json", missing / "top.json", "--top-placed-odb", missing / "top.odb",
                           "--top-netlist", top / "layout/final.v", "--chan-netlist", chan / "layout/final.v",
                           "--top-report", top / "report.json", "--chan-report", chan / "report.json",
                           "--bench-logs", str(top / "bench/run.*.log")], missing / "chan.json"),
        ("check_floorplan", [python, SCRIPTS / "check_floorplan.py", "--level", "iecc", "--odb", missing / "placed.odb"],
         missing / "placed.odb"),
        ("check_views", [python, SCRIPTS / "check_views.py", "--level", "iecc_chan", "--views", missing / "views",
                         "--odb", missing / "final.odb", "--spef", missing / "final.spef",
                         "--sdc", ROOT / "constraints/iecc_chan.flow.sdc", "--arcs", "fab_req_valid:mclk",
                         "--load", "2.5", "--transition", "40", "--sides", "*=E", "--layer-limit", "M5",
                         "--work", missing / "check",
                         "--report", missing / "check/report.rpt"], missing / "views/iecc_chan.lef"),
        ("layout_picture", [python, SCRIPTS / "layout_picture.py", "--odb", missing / "final.odb",
                            "--out", missing / "picture.png"], missing / "final.odb"),
        ("scan_shift_sim", [python, SCRIPTS / "scan_shift_sim.py", "--level", "top", "--netlist", missing / "final.v",
                            "--chains", missing / "scan_chains.json", "--partition-netlist", missing / "chan.v",
                            "--partition-chains", missing / "chan_chains.json", "--work", missing / "scan"],
         missing / "final.v"),
        ("port_budgets", [python, SCRIPTS / "port_budgets.py", "--top-odb", missing / "final.odb",
                          "--chan-odb", missing / "chan.odb", "--chan-spef", missing / "chan.spef",
                          "--chan-views", missing, "--out", missing / "budgets"], missing / "final.odb"),
        ("reset_xcheck", [python, SCRIPTS / "reset_xcheck.py", "--work", missing / "xcheck",
                          "--override", missing / "iecc.sv"], missing / "iecc.sv"),
    ]


@pytest.mark.parametrize("name", [case[0] for case in cases(Path("missing"))])
def test_missing_input_fails_with_a_line(tmp_path, name):
    command, named = {case[0]: case[1:] for case in cases(tmp_path / "missing")}[name]
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=300, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "Traceback" not in output, output
    assert any("FAIL" in line and str(named) in line for line in output.splitlines()), output


def test_unreadable_chain_list_fails_with_a_line(tmp_path):
    chains = tmp_path / "scan_chains.json"
    chains.write_text("{not json")
    netlist = tmp_path / "final.v"
    netlist.write_text("module iecc_chan; endmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPTS / "scan_shift_sim.py"), "--level", "chan", "--netlist", str(netlist),
                             "--chains", str(chains), "--work", str(tmp_path / "scan")],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and "Traceback" not in output, output
    assert any(line.startswith("FAIL") and str(chains) in line for line in output.splitlines()), output


def test_unreadable_floorplan_file_fails_with_a_line(tmp_path):
    plan = tmp_path / "floorplan.json"
    plan.write_text("{not json")
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_targets.py"), "--chan-floorplan-json", str(plan),
                             "--chan-floorplan-odb", str(plan), "--top-floorplan-json", str(plan),
                             "--top-placed-odb", str(plan), "--bench-logs", str(tmp_path / "none")],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and "Traceback" not in output, output
    assert any(line.startswith("FAIL") and f"cannot read {plan}" in line for line in output.splitlines()), output


def test_check_views_names_a_missing_gds(tmp_path):
    """A views folder with its LEF but without its GDS fails with a line that names the GDS (run top-17e's
    first check stopped with a klayout traceback there)."""
    views = tmp_path / "views"
    views.mkdir()
    (views / "iecc_chan.lef").write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    for name in ("final.odb", "final.spef"):
        (tmp_path / name).write_text("")
    command = [sys.executable, SCRIPTS / "check_views.py", "--level", "iecc_chan", "--views", views,
               "--odb", tmp_path / "final.odb", "--spef", tmp_path / "final.spef",
               "--sdc", ROOT / "constraints/iecc_chan.flow.sdc", "--arcs", "fab_req_valid:mclk", "--load", "2.5",
               "--transition", "40", "--sides", "*=E", "--layer-limit", "M5", "--work", tmp_path / "check", "--report", tmp_path / "report.rpt"]
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=300, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "Traceback" not in output, output
    assert str(views / "iecc_chan.gds") in output, output
