"""Reference of the capture check: Liberty functions in three values and one capture of a small netlist."""

import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from check_capture import CheckError, Function, Reference, read_behaviour, read_definition  # noqa: E402
from check_netlist import Netlist, read_liberty  # noqa: E402

LIBERTY = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")) \
    / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# a behind an ungated clock, b behind a gate that only test_mode opens, c with an undriven D,
# d with its reset from a flop
NETLIST = """
module mutare_dfe(eq_clk, hclk, eq_rst_n, test_mode, in_a);
  input eq_clk;
  input hclk;
  input eq_rst_n;
  input test_mode;
  input in_a;
  wire high, low, gated, a_d, a_q, b_q, c_q, d_q, floating;
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_slgcp_1 gate (.CLK(eq_clk), .GATE(low), .SCE(test_mode), .GCLK(gated));
  sg13g2_nand2_1 mix (.A(b_q), .B(in_a), .Y(a_d));
  sg13g2_dfrbpq_1 a (.CLK(eq_clk), .D(a_d), .RESET_B(eq_rst_n), .Q(a_q));
  sg13g2_dfrbpq_1 b (.CLK(gated), .D(a_q), .RESET_B(high), .Q(b_q));
  sg13g2_dfrbpq_1 c (.CLK(hclk), .D(floating), .RESET_B(high), .Q(c_q));
  sg13g2_dfrbpq_1 d (.CLK(eq_clk), .D(c_q), .RESET_B(a_q), .Q(d_q));
endmodule
"""


def test_functions():
    nand = Function("!(A*B)")
    assert nand([1, 1]) == 0 and nand([0, None]) == 1 and nand([1, None]) is None
    mux = Function("(!S*A0)+(S*A1)")
    assert mux([None, 1, 1]) == 1 and mux([None, 0, 1]) is None
    assert Function("RESET_B'")([0]) == 1
    assert Function("A B + C")([1, 1, 0]) == 1 and Function("A B + C")([1, 0, 0]) == 0
    assert Function("A^B")([1, 1]) == 0 and Function("1")([]) == 1
    with pytest.raises(CheckError):
        Function("A & (B")


@pytest.fixture(scope="module")
def reference(tmp_path_factory):
    path = tmp_path_factory.mktemp("capture") / "synth.v"
    path.write_text(NETLIST)
    cells = read_liberty([LIBERTY])
    return Reference(Netlist(path, cells), read_behaviour([LIBERTY], cells))


def test_capture_in_test_mode(reference):
    state = {"a": 0, "b": 1, "c": 0, "d": 1}
    captured, masked = reference.capture(state, {"eq_clk": None, "hclk": None, "eq_rst_n": 1, "test_mode": 1, "in_a": 1})
    assert captured == {"a": 0, "b": 0, "c": None, "d": None}
    assert masked == {"next state X": 1, "clear from flops": 1}
    assert reference.gate_enables == {"gate": 1}


def test_shut_gate_holds(reference):
    state = {"a": 1, "b": 1, "c": 0, "d": 0}
    captured, _ = reference.capture(state, {"eq_clk": None, "hclk": None, "eq_rst_n": 0, "test_mode": 0, "in_a": 0})
    assert captured["b"] == 1 and captured["a"] == 0


def test_definition(tmp_path):
    path = tmp_path / "scan_chains.txt"
    path.write_text("0 u_a.b\\[3\\]$_DFF_P_\n0 scan_lockup lockup\n0 c\n1 d\n")
    chains, lockups = read_definition(path)
    assert chains == [["u_a.b[3]$_DFF_P_", "c"], ["d"]] and lockups == [(0, "scan_lockup")]
    path.write_text("0 a\n2 b\n")
    with pytest.raises(CheckError):
        read_definition(path)
    path.write_text("0 a extra\n")
    with pytest.raises(CheckError):
        read_definition(path)
