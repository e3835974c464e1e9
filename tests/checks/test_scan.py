"""Scan check on a small stitched netlist of two chains, and on broken copies of it."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
LIBERTY = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")) \
    / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# chain 0: two hclk flops, a lockup latch, two eq_clk flops (one behind a clock gate); chain 1: three flops, two
# inverters and the last flop behind a clock tree
NETLIST = """
module mutare_dfe(eq_clk, eq_rst_n, hclk, hresetn, scan_en, test_mode, scan_in, scan_out);
  input eq_clk;
  input eq_rst_n;
  input hclk;
  input hresetn;
  input scan_en;
  input test_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire enable, gated, tree_1, tree_2, tree_3, in_0, a_q, b_q, lockup, c_q, d_q, e_q, e_n, f_q, f_n, g_q, mixed, release_;
  sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable));
  sg13g2_buf_1 in_buffer (.A(scan_in[0]), .X(in_0));
  sg13g2_slgcp_1 gate (.CLK(eq_clk), .GATE(1'b0), .SCE(test_mode), .GCLK(gated));
  sg13g2_sdfrbpq_1 a (.CLK(hclk), .D(mixed), .RESET_B(hresetn), .SCD(in_0), .SCE(enable), .Q(a_q));
  sg13g2_sdfrbpq_1 b (.CLK(hclk), .D(a_q), .RESET_B(hresetn), .SCD(a_q), .SCE(enable), .Q(b_q));
  sg13g2_tiehi release_tie (.L_HI(release_));
  sg13g2_dllrq_1 scan_lockup (.D(b_q), .GATE_N(hclk), .RESET_B(release_), .Q(lockup));
  sg13g2_sdfrbpq_1 c (.CLK(eq_clk), .D(b_q), .RESET_B(eq_rst_n), .SCD(lockup), .SCE(enable), .Q(c_q));
  sg13g2_sdfrbpq_2 d (.CLK(gated), .D(c_q), .RESET_B(eq_rst_n), .SCD(c_q), .SCE(enable), .Q(d_q));
  sg13g2_nand2_1 logic_gate (.A(a_q), .B(d_q), .Y(mixed));
  sg13g2_buf_1 out_buffer (.A(d_q), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 e (.CLK(eq_clk), .D(mixed), .RESET_B(eq_rst_n), .SCD(scan_in[1]), .SCE(enable), .Q(e_q));
  sg13g2_inv_1 e_inverter (.A(e_q), .Y(e_n));
  sg13g2_sdfrbpq_1 f (.CLK(eq_clk), .D(e_q), .RESET_B(eq_rst_n), .SCD(e_n), .SCE(enable), .Q(f_q));
  sg13g2_inv_1 f_inverter (.A(f_q), .Y(f_n));
  sg13g2_buf_8 root (.A(eq_clk), .X(tree_1));
  sg13g2_buf_4 branch (.A(tree_1), .X(tree_2));
  sg13g2_buf_1 leaf (.A(tree_2), .X(tree_3));
  sg13g2_sdfrbpq_1 g (.CLK(tree_3), .D(f_q), .RESET_B(eq_rst_n), .SCD(f_n), .SCE(enable), .Q(g_q));
  assign scan_out[1] = g_q;
  sg13g2_tielo tie_2 (.L_LO(scan_out[2]));
  sg13g2_tielo tie_3 (.L_LO(scan_out[3]));
  sg13g2_tielo tie_4 (.L_LO(scan_out[4]));
  sg13g2_tielo tie_5 (.L_LO(scan_out[5]));
endmodule
"""


def simulator_command():
    command = os.environ.get("SIMULATE", "")
    if command:
        return command
    makefile = "include tools/tools.mk\nshow:\n\t@echo $(SIMULATE)\n"
    result = subprocess.run(["make", "-s", "-f", "-", "show", "THREADS=2", f"PROJECT_DIR={ROOT}"],
                            input=makefile, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def check(tmp_path, text, chains=2):
    netlist = tmp_path / "stitched.v"
    netlist.write_text(text)
    models = [str(KIT / "verilog/sg13g2_udp.v"), str(KIT / "verilog/sg13g2_stdcell.v")]
    result = subprocess.run([sys.executable, "scripts/check_scan.py", "--netlist", str(netlist), "--liberty", str(LIBERTY),
                             "--simulator", simulator_command(), "--models", *models, "--chains", str(chains),
                             "--log", str(tmp_path / "scan.log")], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_two_chains_shift(tmp_path):
    code, output = check(tmp_path, NETLIST)
    assert code == 0, output
    assert "chain 0: 4 flops from a to d, 1 lockup latch" in output, output
    assert "chain 1: 3 flops from e to g, 0 lockup latches" in output, output
    assert "SCAN PASS" in output, output


def test_closed_clock_gate_fails(tmp_path):
    code, output = check(tmp_path, NETLIST.replace(".SCE(test_mode)", ".SCE(1'b0)"))
    assert code != 0 and "chain 0" in output and "SCAN FAIL" in output, output


def test_inverting_chain_shifts(tmp_path):
    code, output = check(tmp_path, NETLIST.replace(".SCD(e_n)", ".SCD(e_q)"))
    assert code == 0 and "3 flops from e to g, 0 lockup latches, inverted" in output, output


def test_closed_lockup_latch_fails(tmp_path):
    code, output = check(tmp_path, NETLIST.replace(".GATE_N(hclk)", ".GATE_N(1'b1)"))
    assert code != 0 and "SCAN FAIL" in output, output


def test_missing_lockup_latch_fails(tmp_path):
    code, output = check(tmp_path, NETLIST.replace(".SCD(lockup)", ".SCD(b_q)"))
    assert code != 0 and "from hclk at b to eq_clk at c without a lockup latch" in output, output


def test_flop_off_the_chain_fails(tmp_path):
    code, output = check(tmp_path, NETLIST.replace(".SCD(c_q)", ".SCD(lockup)").replace(".A(d_q), .X", ".A(c_q), .X"))
    assert code != 0 and "on no chain" in output, output


def test_unstitched_netlist_fails(tmp_path):
    code, output = check(tmp_path, NETLIST, chains=3)
    assert code != 0 and "not stitched" in output, output
