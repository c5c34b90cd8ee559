#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
STAGE = re.compile(r"\s*(\d+) (\S+) (\S+) (clk|axi_clk) (Q|QN)")
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

# Edge-triggered stages add a cycle, lockup latches do not.
FLOP_CELLS = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)")
LATCH_CELLS = re.compile(r"DLLx\d+_ASAP7_75t_(R|L|SL)")


class ChainListError(Exception):
    pass


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = match.group(1)
    if not cells:
        raise ChainListError(f"{path}: no cell instances found")
    return cells


def read_chains(path, cells):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            where = f"{path}:{number}"
            if not line.strip():
                continue
            header = HEADER.fullmatch(line.rstrip("\n"))
            if header:
                index, scan_in, scan_out, flops = (int(value) for value in header.groups())
                if index != len(chains) or scan_in != index or scan_out != index:
                    raise ChainListError(f"{where}: chain {index} out of order or on the wrong ports")
                chains.append({"flops": flops, "stages": []})
                continue
            stage = STAGE.fullmatch(line.rstrip("\n"))
            if not stage or not chains:
                raise ChainListError(f"{where}: unparsed line: {line.rstrip()}")
            position, name, cell, clock, pin = stage.groups()
            chain = chains[-1]
            if int(position) != len(chain["stages"]):
                raise ChainListError(f"{where}: position {position}, expected {len(chain['stages'])}")
            if FLOP_CELLS.fullmatch(cell):
                flop = True
            elif LATCH_CELLS.fullmatch(cell):
                flop = False
            else:
                raise ChainListError(f"{where}: {cell} is neither a scan flip-flop nor a lockup latch")
            # Repair after stitching may resize a stage, so the netlist's cell
            # need only be of the same kind as the listed one.
            kind = FLOP_CELLS if flop else LATCH_CELLS
            if not kind.fullmatch(cells.get(name, "")):
                raise ChainListError(f"{where}: {name} is {cells.get(name, 'missing')} in the netlist, not like {cell}")
            chain["stages"].append({"name": name, "flop": flop, "inverts": pin == "QN", "pin": pin})

    if len(chains) != CHAINS:
        raise ChainListError(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for index, chain in enumerate(chains):
        flops = sum(stage["flop"] for stage in chain["stages"])
        if flops != chain["flops"] or flops == 0:
            raise ChainListError(f"{path}: chain {index} lists {flops} flip-flops, its header says {chain['flops']}")

    # Every scan flip-flop of the netlist sits on exactly one chain.
    listed = [stage["name"] for chain in chains for stage in chain["stages"]]
    if len(set(listed)) != len(listed):
        raise ChainListError(f"{path}: an instance is listed twice")
    scan_flops = {name for name, cell in cells.items() if FLOP_CELLS.fullmatch(cell)}
    missing = scan_flops - set(listed)
    if missing:
        raise ChainListError(f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
    return chains


def hierarchical(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def sv_array(values):
    return "'{" + ", ".join(values) + "}"


def write_package(path, chains):
    max_stages = max(len(chain["stages"]) for chain in chains)
    delays = []
    inversions = []
    names = []
    for chain in chains:
        flops = 0
        inverting = 0
        row_delays = []
        row_inversions = []
        row_names = []
        for stage in chain["stages"]:
            flops += stage["flop"]
            inverting += stage["inverts"]
            row_delays.append(str(flops))
            row_inversions.append(str(inverting % 2))
            row_names.append('"' + stage["name"].replace("\\", "\\\\") + '"')
        padding = max_stages - len(chain["stages"])
        delays.append(sv_array(row_delays + ["0"] * padding))
        inversions.append(sv_array(row_inversions + ["0"] * padding))
        names.append(sv_array(row_names + ['""'] * padding))
        chain["inverted"] = inverting % 2

    with open(path, "w") as package:
        package.write("package lfib_scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int MAX_STAGES = {max_stages};\n")
        package.write(f"  localparam int MAX_FLOPS = {max(chain['flops'] for chain in chains)};\n")
        package.write(f"  localparam int FLOPS [CHAINS] = {sv_array(str(chain['flops']) for chain in chains)};\n")
        package.write(f"  localparam int STAGES [CHAINS] = "
                      f"{sv_array(str(len(chain['stages'])) for chain in chains)};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = {sv_array(str(chain['inverted']) for chain in chains)};\n")
        package.write("  localparam int DELAY [CHAINS][MAX_STAGES] = '{\n    "
                      + ",\n    ".join(delays) + "};\n")
        package.write("  localparam bit INVERTS [CHAINS][MAX_STAGES] = '{\n    "
                      + ",\n    ".join(inversions) + "};\n")
        package.write("  localparam string NAMES [CHAINS][MAX_STAGES] = '{\n    "
                      + ",\n    ".join(names) + "};\n")
        package.write("\nendpackage\n")


def write_probes(path, chains, top, instance):
    with open(path, "w") as probes:
        probes.write("module lfib_scan_stages;\n\n")
        for index, chain in enumerate(chains):
            probes.write(f"  wire [{len(chain['stages']) - 1}:0] chain_{index};\n")
        probes.write("\n")
        for index, chain in enumerate(chains):
            for position, stage in enumerate(chain["stages"]):
                probes.write(f"  assign chain_{index}[{position}] = "
                             f"{top}.{instance}.{hierarchical(stage['name'])}.{stage['pin']};\n")
            probes.write("\n")
        probes.write("  function automatic logic stage(input int chain, input int position);\n")
        probes.write("    case (chain)\n")
        for index in range(len(chains)):
            probes.write(f"      {index}: return chain_{index}[position];\n")
        probes.write("      default: return 1'bx;\n")
        probes.write("    endcase\n")
        probes.write("  endfunction\n\n")
        probes.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain list against its netlist and write the shift test's chain package and stage probes.")
    parser.add_argument("chain_list")
    parser.add_argument("netlist")
    parser.add_argument("--package", required=True)
    parser.add_argument("--probes", required=True)
    parser.add_argument("--top", default="lfib_scan_tb")
    parser.add_argument("--instance", default="u_dut")
    arguments = parser.parse_args()

    try:
        cells = read_netlist(arguments.netlist)
        chains = read_chains(arguments.chain_list, cells)
    except (OSError, ChainListError) as error:
        print(f"scan_shift: FAIL, {error}", file=sys.stderr)
        return 1
    write_package(arguments.package, chains)
    write_probes(arguments.probes, chains, arguments.top, arguments.instance)
    for index, chain in enumerate(chains):
        latches = len(chain["stages"]) - chain["flops"]
        print(f"scan_shift: chain {index} listed with {chain['flops']} flip-flops, {latches} lockup latches, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
