#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import tempfile
from pathlib import Path

DECK = """* decap cells between the supplies
.lib cornerMOSlv.lib mos_{corner}
.include {cells}
{instances}
.control
ac lin 1 1meg 1meg
{measures}
.endc
.end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()

    pdk = Path(args.pdk)
    netlist = pdk / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    instances, measures = [], []
    for index, cell in enumerate(args.cells):
        instances.append(f"V{index} supply{index} 0 dc {args.supply} ac 1\nX{index} supply{index} 0 {cell}")
        measures.append(f"print imag(i(V{index}))")
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        (work / ".spiceinit").write_text(
            f"setcs sourcepath = ( $sourcepath {pdk}/libs.tech/ngspice/models )\n"
            f"osdi '{pdk}/libs.tech/ngspice/osdi/psp103.osdi'\n")
        deck = work / "decap.cir"
        deck.write_text(DECK.format(corner=args.corner, cells=netlist, instances="\n".join(instances),
                                    measures="\n".join(measures)))
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=work, capture_output=True, text=True)
    values = re.findall(r"imag\(i\(v(\d+)\)\)\s*=\s*(\S+)", result.stdout, re.I)
    if result.returncode != 0 or len(values) != len(args.cells):
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit("decap: the simulation gave no current for every cell")
    for index, current in values:
        farads = abs(float(current)) / (2 * 3.141592653589793 * 1e6)
        print(f"{args.cells[int(index)]}: {farads * 1e15:.2f} fF at {args.supply} V, {args.corner}")


if __name__ == "__main__":
    main()
