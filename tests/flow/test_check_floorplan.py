import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
WIDTH, HEIGHT = 702.83, 136.97
CORE = (10.08, 11.34, 3064.32, 774.9)


def layout(moved=None, south_orient="FS", flop="sg13g2_sdfrbpq_1"):
    units = 1000
    left, bottom, right, top = CORE
    centre = (left + right) / 2
    north_x = [left, left + WIDTH + 40.32, right - 2 * WIDTH - 40.32, right - WIDTH]
    macros = [(f"u_sample_buffer.u_ram\\[{i}\\].u_macro", x, top - HEIGHT, "N") for i, x in enumerate(north_x)]
    macros += [(f"u_context_store.u_ram\\[{i}\\].u_macro", x, bottom, south_orient)
               for i, x in enumerate([centre - 20.16 - WIDTH, centre + 20.16])]
    if moved is not None:
        name, x, y, orient = macros[moved]
        macros[moved] = (name, x, y - 30.24, orient)
    components = [f"- {name} {MACRO} + FIXED ( {round(x * units)} {round(y * units)} ) {orient} ;" for name, x, y, orient in macros]
    components.append(f"- u_slicer.q_reg {flop} + PLACED ( {round(centre * units)} {round(400 * units)} ) N ;")

    pins = []
    def pin(name, x, y, layer):
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} ( -100 0 ) ( 100 200 ) "
                    f"+ PLACED ( {round(x * units)} {round(y * units)} ) N ;")
    die_right, die_top = right + 10.08, top + 11.34
    gap = (north_x[1] + WIDTH + north_x[2]) / 2
    for bit in range(10):
        pin(f"smp_i[{bit}]", gap + bit, die_top, "Metal2")
    for bit in range(4):
        pin(f"dec_i[{bit}]", centre + 20.16 + WIDTH + 30 + bit, 0, "Metal2")
    for bit in range(8):
        pin(f"bist_a_addr[{bit}]", 100 + bit, 0, "Metal2")
    for bit in range(12):
        pin(f"haddr[{bit}]", 0, 200 + bit, "Metal3")
    for index, name in enumerate(["eq_clk", "hclk", "eq_rst_n", "hresetn", "scan_en", "test_mode"]
                                 + [f"scan_in[{bit}]" for bit in range(6)] + [f"scan_out[{bit}]" for bit in range(6)]):
        pin(name, die_right, 200 + 2 * index, "Metal3")
    pins.append(f"- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER TopMetal1 ( -2500 0 ) ( 2500 100000 ) "
                f"+ FIXED ( 50000 400000 ) N ;")

    rows = []
    for index in range(round((top - bottom) / 3.78)):
        y = bottom + 3.78 * index
        rows.append(f"ROW row_{index} CoreSite {round(left * units)} {round(y * units)} N DO {round((right - left) / 0.48)} BY 1 STEP 480 0 ;")
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mutare_dfe ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {round(die_right * units)} {round(die_top * units)} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "SPECIALNETS 1 ;", "- VDD ( * VDD ) + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 3064320 * ) ;", "END SPECIALNETS",
        "END DESIGN", ""])


def check(tmp_path, text):
    path = tmp_path / "placed.def"
    path.write_text(text)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(path),
         "--utilization", "0.53", "--aspect", "4", "--channel", "40",
         "--macro", MACRO, "--macro-lef", str(PDK / f"sg13g2_sram/lef/{MACRO}.lef"),
         "--tech-lef", str(PDK / "sg13g2_stdcell/lef/sg13g2_tech.lef"),
         "--cell-lef", str(PDK / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
         "--min-layer", "Metal2", "--max-layer", "Metal5"],
        capture_output=True, text=True)


def test_planned_floorplan_passes(tmp_path):
    result = check(tmp_path, layout())
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("moved", [1, 4])
def test_moved_macro_fails(tmp_path, moved):
    result = check(tmp_path, layout(moved=moved))
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert any(f"u_ram[{moved % 4}].u_macro on the" in line for line in failed), result.stdout


def test_unflipped_context_sram_fails(tmp_path):
    result = check(tmp_path, layout(south_orient="N"))
    assert result.returncode == 1
    assert "FAIL u_context_store.u_ram[0].u_macro on the south edge" in result.stdout


def test_plain_flop_fails(tmp_path):
    result = check(tmp_path, layout(flop="sg13g2_dfrbpq_1"))
    assert result.returncode == 1
    assert "plain flops u_slicer.q_reg" in result.stdout
