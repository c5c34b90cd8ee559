#!/usr/bin/env python3
"""Standard-cell power by unit, from sign-off's power/instances.tsv and the routed netlist.

usage: power_units.py INSTANCES_TSV NETLIST

Cells that synthesis and repair left unnamed go to the unit of the first named cell that they drive,
or, at an output port, of the first named cell that drives them. Hold and delay cells on the header
vector paths count with the columns.
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")

UNITS = [
    (r"^u_core\.u_(label|group)_l\d_b\d\.u_gate\.", "macro clock gates and enables"),
    (r"^u_core\.u_lane0\.", "lane 0"),
    (r"^u_core\.u_lane1\.", "lane 1"),
    (r"^u_core\.u_walker\.", "walker"),
    (r"^u_core\.u_selector\.", "selector"),
    (r"^u_core\.u_engine\.", "table engine"),
    (r"^(u_axi\.|u_core\.u_regs\.|u_core\.axi_rst)", "AXI4-Lite and registers"),
    (r"^(u_hv_stage|hv_clock_)", "header vector columns"),
    (r"^(clkbuf_|clock_balance_|clock_macro_)", "clock tree"),
    (r"^scan_(enable|lockup)_", "scan enable tree and lockups"),
    (r"^(eco_)?hold\d", "hold cells"),
]
LOGIC = re.compile(r"^(_\d+_|rebuffer|load_slew|remap|split|max_length|port_buffer|wire\d|net\d)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def named_unit(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    if LOGIC.match(name):
        return None
    if name.startswith("u_core."):
        return "core table ports"
    return "other named"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    power = {}
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_units: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_units: cannot read {line!r}")
            power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])

    text = open(sys.argv[2]).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in CELL.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    physical = re.compile(r"^(FILLER|TAP|DECAP|PHY_|ENDCAP)")
    missing = [name for name in power if name not in cells and not physical.match(name)]
    if missing:
        sys.exit(f"power_units: {len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    unit_of = {name: named_unit(name, cell) for name, (cell, _) in cells.items()}

    def trace(start, forward):
        seen = {start}
        queue = collections.deque([start])
        while queue:
            name = queue.popleft()
            cell, pins = cells[name]
            nets = [net for pin, net in pins.items() if (pin in OUTPUT_PINS) == forward]
            for net in nets:
                for other in (loads.get(net, []) if forward else [drivers[net]] if net in drivers else []):
                    if other in seen:
                        continue
                    seen.add(other)
                    if unit_of[other] == "macros":
                        return "macro address, data and enable logic"
                    if unit_of[other] is not None:
                        return unit_of[other]
                    queue.append(other)
        return None

    def header_vector(name):
        return trace(name, True) == "header vector columns" or trace(name, False) == "header vector columns"

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        unit = unit_of.get(name, "fill, taps and decaps")
        if unit == "hold cells" and header_vector(name):
            unit = "header vector delay and hold cells"
        elif unit is None:
            if cell.startswith("HB") and header_vector(name):
                unit = "header vector delay and hold cells"
            else:
                unit = trace(name, True) or trace(name, False) or "unattributed"
                if unit == "hold cells":
                    unit = trace(name, False) or "unattributed"
        total = totals[unit]
        total[0] += 1
        for index in range(4):
            total[index + 1] += values[index] * 1e3

    print(f"{'unit':38} {'cells':>6} {'internal_mw':>12} {'switching_mw':>13} {'leakage_mw':>11} {'total_mw':>9}")
    for unit, total in sorted(totals.items(), key=lambda item: -item[1][4]):
        print(f"{unit:38} {total[0]:6d} {total[1]:12.3f} {total[2]:13.3f} {total[3]:11.4f} {total[4]:9.3f}")
    cells_only = [total for unit, total in totals.items() if unit not in ("macros", "fill, taps and decaps")]
    print(f"{'standard cells':38} {sum(t[0] for t in cells_only):6d} {sum(t[1] for t in cells_only):12.3f} "
          f"{sum(t[2] for t in cells_only):13.3f} {sum(t[3] for t in cells_only):11.4f} {sum(t[4] for t in cells_only):9.3f}")


if __name__ == "__main__":
    main()
