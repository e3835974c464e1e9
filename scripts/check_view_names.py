import argparse
import re
import sys
from pathlib import Path

ESCAPE = re.compile(r"\\(.)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;")
INSTANCE = re.compile(r" (\S+) (\\\S+|\S+)\s+\(")
SHOWN = 5


def plain(name):
    return ESCAPE.sub(r"\1", name)


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    ports, nets, instances = set(), set(), {}
    with open(path) as netlist:
        for line in netlist:
            declaration = DECLARATION.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = verilog_name(name)
                if high is None:
                    names = [name]
                else:
                    step = 1 if int(low) >= int(high) else -1
                    names = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                nets.update(names)
                if kind != "wire":
                    ports.update(names)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[verilog_name(instance.group(2))] = instance.group(1)
    return ports, nets, instances


def read_def(path):
    declared, components = None, set()
    with open(path) as layout:
        for line in layout:
            if declared is None:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
            elif line.startswith("END COMPONENTS"):
                break
            elif line.lstrip().startswith("- "):
                components.add(plain(line.split()[1]))
    if declared is None:
        sys.exit(f"names: no COMPONENTS in {path}")
    return declared, components


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_directions(paths):
    """direction of every pin of every macro in the cell and SRAM abstracts"""
    directions, macro, pin = {}, None, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro, pin = None, None
    if not directions:
        sys.exit(f"names: no pin direction in {' '.join(paths)}")
    return directions


def read_def_nets(path, directions):
    """names of the DEF's nets, and those with a driver and no load: a cell output or inout, or an input
    port, with no cell input, inout or output port on the net"""
    masters, port_directions, nets, unloaded = {}, {}, set(), set()
    declared_nets, section, net, text, reading = None, None, None, "", False

    def close(net, text):
        drivers = loads = 0
        for owner, pin in CONNECTION.findall(text):
            if owner == "PIN":
                direction = port_directions.get(plain(pin))
                if direction is None:
                    sys.exit(f"names: net {net} of {path} names the port {pin}, which the DEF does not declare")
                drivers += direction in ("INPUT", "INOUT")
                loads += direction in ("OUTPUT", "INOUT")
                continue
            master = masters.get(plain(owner))
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"names: net {net} of {path}: no direction for pin {pin} of {owner} ({master})")
            drivers += direction in ("OUTPUT", "INOUT")
            loads += direction in ("INPUT", "INOUT")
        nets.add(net)
        if drivers and not loads:
            unloaded.add(net)

    with open(path) as layout:
        for line in layout:
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                        if name == "NETS":
                            declared_nets = int(line.split()[1])
                continue
            if line.startswith("END "):
                if section == "NETS":
                    if net is not None:
                        close(net, text)
                    break
                section = None
                continue
            fields = line.split()
            if section == "COMPONENTS" and fields[:1] == ["-"]:
                masters[plain(fields[1])] = fields[2]
            elif section == "PINS" and fields[:1] == ["-"]:
                if "DIRECTION" not in fields:
                    sys.exit(f"names: port {fields[1]} of {path} has no direction")
                port_directions[plain(fields[1])] = fields[fields.index("DIRECTION") + 1]
            elif section == "NETS":
                if fields[:1] == ["-"]:
                    if net is not None:
                        close(net, text)
                    net, text, reading = plain(fields[1]), "", True
                    line = line.split(None, 2)[2] if len(fields) > 2 else ""
                if net is not None and reading:
                    cut = min([index for index in (line.find("+"), line.find(";")) if index >= 0], default=-1)
                    text += line if cut < 0 else line[:cut]
                    reading = cut < 0
    if declared_nets is None:
        sys.exit(f"names: no NETS in {path}")
    if len(nets) != declared_nets:
        sys.exit(f"names: {path} declares {declared_nets} nets and lists {len(nets)}")
    return nets, unloaded


def read_cdl(path, top):
    instances, inside = set(), False
    with open(path) as netlist:
        for line in netlist:
            if line.upper().startswith(".SUBCKT ") and line.split()[1] == top:
                inside = True
            elif line.upper().startswith(".ENDS"):
                inside = False
            elif inside and line.startswith("X"):
                instances.add(plain(line.split()[0][1:]))
    return instances


def read_spef(path):
    names, nets, instances, ports, cells = {}, set(), set(), set(), {}
    section = None

    def resolve(token):
        return names.get(token, token) if token.startswith("*") else plain(token)

    with open(path) as parasitics:
        for line in parasitics:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                nets.add(resolve(line.split()[1]))
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES", "*END", "*INDUC")):
                section = None
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(plain(line.split()[0]))
            elif section == "conn" and line.startswith("*I "):
                fields = line.split()
                instance = resolve(fields[1].rsplit(":", 1)[0])
                instances.add(instance)
                if "*D" in fields:
                    cells[instance] = fields[fields.index("*D") + 1]
            elif section == "conn" and line.startswith("*P "):
                ports.add(resolve(line.split()[1]))
    if not names and not nets:
        sys.exit(f"names: {path} holds no name map and no nets")
    return set(names.values()), nets, instances, ports, cells


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cdl")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM abstracts, for pin directions")
    args = parser.parse_args()

    ports, nets, instances = read_verilog(args.netlist)
    declared, components = read_def(args.layout)
    def_nets, unloaded = read_def_nets(args.layout, read_lef_directions(args.lef))
    failures = []
    print(f"names netlist: {len(instances)} instances, {len(nets)} nets, {len(ports)} ports; "
          f"def: {declared} components")
    if not instances:
        failures.append(f"{args.netlist} holds no instance")
    if len(instances) != declared or len(components) != declared:
        failures.append(f"the netlist has {len(instances)} instances and the DEF declares {declared} components "
                        f"({len(components)} listed)")
    if components - instances.keys():
        failures.append(f"{len(components - instances.keys())} components of the DEF are not in the netlist: "
                        f"{listed(components - instances.keys())}")
    if instances.keys() - components:
        failures.append(f"{len(instances.keys() - components)} instances of the netlist are not in the DEF: "
                        f"{listed(instances.keys() - components)}")

    if args.cdl:
        subcircuits = read_cdl(args.cdl, args.top)
        print(f"names cdl: {len(subcircuits)} instances")
        if subcircuits != instances.keys():
            failures.append(f"the CDL and the netlist differ in {len(subcircuits ^ instances.keys())} instances: "
                            f"{listed(subcircuits ^ instances.keys())}")

    # A net with a driver and no load carries no parasitics, so an extracted view may leave it out;
    # every other DEF net must be in each SPEF file by name, and every SPEF net in the DEF.
    print(f"names def: {len(def_nets)} nets, {len(unloaded)} with a driver and no load"
          + (f": {', '.join(sorted(unloaded))}" if unloaded else ""))
    for path in args.spef:
        mapped, spef_nets, spef_instances, spef_ports, cells = read_spef(path)
        not_extracted = def_nets - spef_nets - unloaded
        not_in_def = spef_nets - def_nets
        print(f"names {Path(path).name}: {len(spef_nets)} nets; DEF nets missing: {len(not_extracted)}, "
              f"unloaded DEF nets missing: {len(unloaded - spef_nets)}, nets not in the DEF: {len(not_in_def)}")
        if not_extracted:
            failures.append(f"{len(not_extracted)} loaded nets of the DEF are not in {Path(path).name}: "
                            f"{listed(not_extracted)}")
        if not_in_def:
            failures.append(f"{len(not_in_def)} nets of {Path(path).name} are not in the DEF: {listed(not_in_def)}")
        known = nets | instances.keys()
        missing_nets = spef_nets - nets
        missing_instances = spef_instances - instances.keys()
        missing_ports = spef_ports - ports
        missing_names = mapped - known - missing_nets - missing_instances
        other_cells = {name for name, cell in cells.items() if name in instances and instances[name] != cell}
        print(f"names {Path(path).name}: {len(mapped)} mapped names, {len(spef_nets)} nets, "
              f"{len(spef_instances)} instances, {len(spef_ports)} ports; missing in the netlist: "
              f"{len(missing_nets)} nets, {len(missing_instances)} instances, {len(missing_ports)} ports, "
              f"{len(missing_names)} other names")
        for kind, missing in (("nets", missing_nets), ("instances", missing_instances),
                              ("ports", missing_ports), ("mapped names", missing_names)):
            if missing:
                failures.append(f"{len(missing)} {kind} of {Path(path).name} are not in the netlist: {listed(missing)}")
        if other_cells:
            failures.append(f"{len(other_cells)} instances of {Path(path).name} have another cell in the netlist: "
                            f"{listed(other_cells)}")

    for failure in failures:
        print(f"names: {failure}")
    if failures:
        sys.exit(1)
    print("names pass")


if __name__ == "__main__":
    main()
