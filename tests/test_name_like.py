# Tests of eco/900b/name_like.py, which names a netlist's register arrays as another netlist does

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "eco" / "900b" / "name_like.py"


def netlist(names):
    cells = "\n".join(f"  DFFHQNx1_ASAP7_75t_R \\{name}$_DFFE_PP_ (.CLK(clk), .D(d), .QN());" for name in names)
    return f"module top (clk, d);\n  input clk;\n  input d;\n{cells}\nendmodule\n"


def run(tmp_path, like, names):
    (tmp_path / "like.v").write_text(netlist(like))
    (tmp_path / "new.v").write_text(netlist(names))
    return subprocess.run([sys.executable, str(SCRIPT), "--like", str(tmp_path / "like.v"),
                           "--netlist", str(tmp_path / "new.v"), "--out", str(tmp_path / "out.v")],
                          capture_output=True, text=True)


def test_packed_names(tmp_path):
    # 4 entries of 2 bits, named in the kept netlist as 2 words of 4 bits
    like = [f"u.count[{w}][{b}]" for w in range(2) for b in range(4)]
    names = [f"u.count[{e}][{k}]" for e in range(4) for k in range(2)]
    result = run(tmp_path, like, names)
    assert result.returncode == 0, result.stdout + result.stderr
    out = (tmp_path / "out.v").read_text()
    assert "\\u.count[1][2]$_DFFE_PP_" in out  # entry 3, bit 0
    assert "\\u.count[3][0]" not in out
    assert "8 registers renamed" in result.stdout


def test_same_names_copied(tmp_path):
    names = [f"u.count[{e}][{k}]" for e in range(4) for k in range(2)]
    result = run(tmp_path, names, names)
    assert result.returncode == 0
    assert (tmp_path / "out.v").read_text() == netlist(names)


def test_names_that_are_no_packing_stop(tmp_path):
    like = [f"u.count[{w}][{b}]" for w in range(2) for b in range(3)]
    names = [f"u.count[{e}][{k}]" for e in range(3) for k in range(2)]
    result = run(tmp_path, like, names)
    assert result.returncode != 0
    assert "not one packing of the other" in result.stderr
