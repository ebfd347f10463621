#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "scan"))
import netlist  # noqa: E402
import run  # noqa: E402

# Segment, flop in it, fault, and what the check must report for that segment
FAULTS = [
    ("scan_west_in[3]", 10, "scan enable tied low", "the output never repeats the stimulus"),
    ("scan_east_in[7]", 20, "scan input left open", "X or Z at the output"),
    ("scan_west_in[12]", -1, "named as a synchronizer first stage",
     "runs through the synchronizer first stage"),
]
REASONS = {segment: reason for segment, _, _, reason in FAULTS}
OPEN_NET = "scan_fault_open"
SYNCHRONIZER_NAME = "scan_fault_sync.stage1"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def plant(arguments):
    work = Path(os.path.abspath(arguments.output)).parent
    work.mkdir(parents=True, exist_ok=True)
    path, origin = run.netlist_for("tile", arguments.netlist, work)
    print(f"tile netlist: {path} ({origin})")
    text = netlist.read_text(path)
    module = netlist.Parser(text).parse()["yvetot_tile"]
    directions = netlist.cell_directions([Path(arguments.cells), run.SCAN_DIR / "clock_gates.v"])
    for instance in module.instances.values():
        directions.setdefault(instance.cell, {})
    chains = {chain.source: chain for chain in run.trace_tile(module, directions)}

    edits = []
    for source, position, fault, _ in FAULTS:
        chain = chains[source]
        if chain.errors or chain.flops < 30:
            sys.exit(f"segment {source} cannot take a fault: {chain.errors or 'too short'}")
        instance = module.instances[chain.flop_names()[position]]
        statement = text[instance.start:instance.end]
        if fault == "scan enable tied low":
            changed, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
        elif fault == "scan input left open":
            changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({OPEN_NET})", statement)
        else:
            changed, count = statement.replace(escaped(instance.name), escaped(SYNCHRONIZER_NAME), 1), 1
        if count != 1 or changed == statement:
            sys.exit(f"cannot plant '{fault}' in {instance.name}")
        edits.append((instance.start, instance.end, changed))
        print(f"{chain.name}: {fault}, {instance.name}")

    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    header = re.search(r"\bmodule\s+yvetot_tile\b[^;]*;", text)
    text = text[:header.end()] + f"\n wire {OPEN_NET};" + text[header.end():]
    Path(arguments.output).write_text(text)


# Each planted segment fails for its own reason and every other segment passes.
def judge(arguments):
    lines = Path(arguments.report).read_text().splitlines()
    rows = {line.split()[0]: line for line in lines if re.match(r"scan_(west|east)_in\[\d+\] -> ", line)}
    if len(rows) != 32:
        sys.exit(f"{arguments.report} lists {len(rows)} segments, not 32")
    wrong = []
    for source, line in sorted(rows.items()):
        reason = REASONS.get(source)
        if reason is None and not line.endswith("  ok"):
            wrong.append(f"{source} should pass: {line}")
        elif reason is not None and (" FAIL " not in line or reason not in line):
            wrong.append(f"{source} should fail with '{reason}': {line}")
    if not any(line.startswith("SCAN FAIL tile") for line in lines):
        wrong.append("the report has no SCAN FAIL verdict")
    if wrong:
        sys.exit("\n".join(wrong))
    print(f"scan simulation rejects the planted faults: {', '.join(REASONS.values())}")


# Tiles 3 and 4 trade instance names in a copy of the top, so every chain meets tile 4
# where the order wants tile 3.
def order(arguments):
    work = Path(os.path.abspath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)
    tile_path, _ = run.netlist_for("tile", arguments.tile_netlist, work)
    top_path, origin = run.netlist_for("top", arguments.top_netlist, work)
    print(f"top netlist: {top_path} ({origin})")
    text = netlist.read_text(top_path)
    names = [escaped("u_tile[3].tile"), escaped("u_tile[4].tile")]
    if any(text.count(f" {name}(") + text.count(f" {name} (") != 1 for name in names):
        sys.exit(f"{top_path} does not name tiles 3 and 4 once each")
    text = text.replace(names[0], "SCAN_FAULT_TILE").replace(names[1], names[0])
    text = text.replace("SCAN_FAULT_TILE", names[1])

    tile = netlist.parse(tile_path)["yvetot_tile"]
    top = netlist.Parser(text).parse()["yvetot_eq"]
    directions = netlist.cell_directions([Path(arguments.cells), run.SCAN_DIR / "clock_gates.v"])
    for module in (tile, top):
        for instance in module.instances.values():
            directions.setdefault(instance.cell, {})
    directions["yvetot_tile"] = {name: port[0] for name, port in tile.ports.items()}
    chains = run.trace_top(top, directions, run.trace_tile(tile, directions))
    wrong = []
    for chain in chains:
        segment = f"scan_west_in[{netlist.split_bit(chain.source)[1]}]"
        expected = f"tile segment 3 is ('u_tile[4].tile', '{segment}'), expected ('u_tile[3].tile', '{segment}')"
        if chain.errors != [expected]:
            wrong.append(chain.name)
    if wrong:
        first = next(chain for chain in chains if chain.name == wrong[0])
        sys.exit(f"{len(wrong)} chains miss the swapped tiles, first {wrong[0]}: {first.errors}")
    print(f"the chain trace rejects tiles out of order on all {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser(description="Scan faults planted in copies of the netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    planting = commands.add_parser("plant")
    planting.add_argument("output")
    planting.add_argument("--cells", required=True)
    planting.add_argument("--netlist", help="default: the netlist that the tile simulation takes")
    judging = commands.add_parser("judge")
    judging.add_argument("report")
    ordering = commands.add_parser("order")
    ordering.add_argument("--work", required=True)
    ordering.add_argument("--cells", required=True)
    ordering.add_argument("--tile-netlist")
    ordering.add_argument("--top-netlist")
    arguments = parser.parse_args()
    {"plant": plant, "judge": judge, "order": order}[arguments.command](arguments)


if __name__ == "__main__":
    main()
