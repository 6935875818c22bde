#!/usr/bin/env python3
# hold and setup buffers of a routed netlist, by the kind of load that each hold buffer chain ends on, with
# cell areas from the kit's LEF
import argparse
import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)


def areas(lefs):
    found = {}
    for path in lefs:
        for name, body in SIZE.findall(open(path).read()):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                found[name] = float(size.group(1)) * float(size.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    area = areas(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))

    text = open(args.netlist).read()
    start = re.search(r"^module\s+" + args.module + r"\b", text, re.M)
    if not start:
        sys.exit(f"buffer_count: no module {args.module} in {args.netlist}")
    body = text[start.start():text.index("endmodule", start.start())]

    cells = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net and pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK") and not pin.startswith("rd_out"):
                loads[net].append((name, pin))
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", body, re.M))

    def kind(name, depth=0):
        master, connections = cells[name]
        net = connections.get("Y", "")
        found = set()
        if net.split("[")[0] in ports:
            found.add("output port")
        for load, pin in loads.get(net, []):
            load_master = cells[load][0]
            if load.startswith("hold") and depth < 64:
                found |= kind(load, depth + 1)
            elif load_master.startswith("SDF") and pin == "SI":
                found.add("scan-in pin")
            elif load_master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
                found.add("register or clock gate")
            elif load_master.startswith("fakeram"):
                found.add("memory")
            elif load_master == "nce_part":
                found.add("partition")
            else:
                found.add("logic")
        return found

    total = sum(area.get(master, 0.0) for master, _ in cells.values())
    hold = [name for name in cells if name.startswith("hold")]
    rebuffer = [name for name in cells if name.startswith("rebuffer")]
    kinds = collections.Counter()
    kind_area = collections.Counter()
    for name in hold:
        label = " and ".join(sorted(kind(name))) or "no load found in the netlist"
        kinds[label] += 1
        kind_area[label] += area.get(cells[name][0], 0.0)
    hold_area = sum(area.get(cells[name][0], 0.0) for name in hold)
    rebuffer_area = sum(area.get(cells[name][0], 0.0) for name in rebuffer)
    print(f"{args.module}: {len(cells)} cells, cell area {total:.0f} um2")
    print(f"hold buffers {len(hold)}, {hold_area:.0f} um2 ({100 * hold_area / total:.1f}% of cell area)")
    for label, count in kinds.most_common():
        print(f"  ending on {label}: {count} ({kind_area[label]:.0f} um2)")
    print(f"setup rebuffers {len(rebuffer)}, {rebuffer_area:.0f} um2")


if __name__ == "__main__":
    main()
