"""Hold cells of a routed netlist, by the class of the endpoint that each chain of them feeds."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", module, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", module, re.M | re.S):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, {pin: net.strip() for pin, net in pins.items() if net.strip()})
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, ports = read_netlist(args.netlist)
    if not cells:
        sys.exit("hold_cells: no cells read from " + args.netlist)

    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def endpoint_class(name, pin):
        master, pins = cells[name]
        output = pins.get("Y")
        if name.startswith("port_buffer") and output is not None and re.sub(r"\[\d+\]$", "", output) in ports:
            return "output port"
        if master.startswith("fakeram"):
            return "macro pin"
        if master.startswith("SDF") or master.startswith("DFF"):
            return "scan SI" if pin == "SI" else "flop " + pin
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"

    def start_class(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if not (HOLD_NAME.match(name) or name.startswith("port_buffer")):
                return "register" if master.startswith(("SDF", "DFF", "DLL")) else "logic"
            net = pins.get("A")
        return "port" if net is not None and re.sub(r"\[\d+\]$", "", net) in ports else "unknown"

    counts = collections.Counter()
    area_cells = collections.Counter()
    visited = set()
    for name, (master, pins) in cells.items():
        if not HOLD_NAME.match(name) or name in visited:
            continue
        # Walk back to the first hold cell of the chain, then forward to its ends.
        head = name
        while True:
            net = cells[head][1].get("A")
            up = driver.get(net)
            if up and HOLD_NAME.match(up[0]) and len(loads[net]) == 1:
                head = up[0]
            else:
                break
        chain = []
        ends = []
        pending = [head]
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            chain.append(current)
            out = cells[current][1].get("Y")
            if out is not None and re.sub(r"\[\d+\]$", "", out) in ports:
                ends.append("output port")
            for load, pin in loads.get(out, []):
                if HOLD_NAME.match(load):
                    pending.append(load)
                else:
                    ends.append(endpoint_class(load, pin))
        origin = start_class(cells[head][1].get("A"))
        end = sorted(set(ends))[0] if len(set(ends)) == 1 else ("mixed" if ends else "none")
        key = (origin, end)
        counts[key] += len(chain)
        area_cells[key] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("hold_cells: no hold cells found")
    print(f"{'from':10s} {'to':14s} {'cells':>6s} {'chains':>7s}")
    for (origin, end), number in counts.most_common():
        print(f"{origin:10s} {end:14s} {number:6d} {area_cells[(origin, end)]:7d}")
    print(f"{'total':25s} {total:6d} {sum(area_cells.values()):7d}")


if __name__ == "__main__":
    main()
