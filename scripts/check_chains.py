#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                nets[net] = []
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                nets[net].append((owner.replace("\\", ""), pin.replace("\\", "")))
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    masters, nets = read_def(args.def_path)
    net_of = {member: net for net, members in nets.items() for member in members}
    scan_flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    faults = 0

    def check(passed, text):
        nonlocal faults
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        faults += not passed

    # the next chain cells on a net, through buffers, inverters and delay cells
    def chain_loads(net):
        found = []
        for owner, pin in nets.get(net, []):
            master = masters.get(owner, "")
            if owner == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
            elif master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", owner))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(("latch", owner))
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                found.extend(chain_loads(net_of.get((owner, "X"))))
            elif master.startswith("sg13g2_inv") and pin == "A":
                found.extend(chain_loads(net_of.get((owner, "Y"))))
        return found

    check(bool(scan_flops), f"{len(scan_flops)} scan flops")
    lengths = []
    seen = set()
    for chain in range(args.chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        latches = []
        end = None
        while net is not None and end is None:
            loads = chain_loads(net)
            if len(loads) != 1:
                break
            kind, name = loads[0]
            if kind == "port":
                end = name
            elif name in seen or name in flops:
                break
            else:
                (flops if kind == "flop" else latches).append(name)
                net = net_of.get((name, "Q"))
        seen.update(flops)
        lengths.append(len(flops))
        check(end == f"scan_out[{chain}]",
              f"chain {chain}: scan_in[{chain}], {len(flops)} flops and {len(latches)} lockup latches, {end or 'no single end'}")
        if flops:
            check("stage1" not in flops[-1], f"chain {chain} ends on {flops[-1]}, no synchronizer's first stage")
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {' '.join(map(str, lengths))} within one flop")
    check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops on no chain")
    print(f"{faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
