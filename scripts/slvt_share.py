#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SPEC_LIMIT_PERCENT = 25.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
VERILOG_INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENTS = re.compile(r"COMPONENTS\s+(\d+)\s*;")
DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")


class ReadError(Exception):
    pass


def masters_from_verilog(path):
    masters = []
    modules = 0
    ends = 0
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*module\s", line):
                modules += 1
            elif line.strip() == "endmodule":
                ends += 1
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    # A hierarchical netlist would count its own modules as cells.
    if modules != 1 or ends != 1:
        raise ReadError(f"{path}: {modules} modules and {ends} ends, expected one flat module")
    return masters


def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if not inside:
                match = DEF_COMPONENTS.fullmatch(text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                last = text
                for line in layout:
                    last = line.strip() or last
                if last != "END DESIGN":
                    raise ReadError(f"{path}: ends without END DESIGN")
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            match = DEF_COMPONENT.match(statement.strip())
            if not match:
                raise ReadError(f"{path}:{number}: unparsed component: {statement.strip()[:80]}")
            masters.append(match.group(2))
            statement = ""
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if inside:
        raise ReadError(f"{path}: COMPONENTS section not closed")
    if len(masters) != declared:
        raise ReadError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("layout", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=SPEC_LIMIT_PERCENT, help="highest SLVT share in percent")
    parser.add_argument("--design", default="design.json", help="design description that lists the macros")
    arguments = parser.parse_args()

    try:
        macros = set(json.loads(Path(arguments.design).read_text())["macros"])
        suffix = Path(arguments.layout).suffix
        if suffix == ".v":
            masters = masters_from_verilog(arguments.layout)
        elif suffix == ".def":
            masters = masters_from_def(arguments.layout)
        else:
            raise ReadError(f"{arguments.layout}: neither .v nor .def")
    except (OSError, KeyError, ValueError, ReadError) as error:
        print(f"slvt_share: FAIL, {error}")
        return 1

    # COUNT
    counts = Counter()
    excluded = Counter()
    unknown = Counter()
    for master in masters:
        if master in macros:
            excluded["macros"] += 1
        elif PHYSICAL_ONLY.fullmatch(master):
            excluded["taps, fill and decap"] += 1
        elif CELL_NAME.fullmatch(master):
            counts[FLAVOURS[CELL_NAME.fullmatch(master).group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        master, count = unknown.most_common(1)[0]
        print(f"slvt_share: FAIL, {sum(unknown.values())} cells of unknown masters, such as {count} x {master}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL, no standard cells in {arguments.layout}")
        return 1

    # REPORT
    print(f"slvt_share: {arguments.layout}")
    print(f"{'flavour':<10}{'cells':>8}{'share %':>10}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10}{counts[flavour]:>8}{100.0 * counts[flavour] / total:>10.2f}")
    print(f"{'total':<10}{total:>8}{100.0:>10.2f}")
    for group, count in sorted(excluded.items()):
        print(f"excluded {group}: {count}")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {share:.2f}% of {total} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
