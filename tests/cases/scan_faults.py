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
LATE_REASON = "shifts at the capture edge and captures one edge late"
SEGMENT_ROW = re.compile(r"scan_(west|east)_in\[\d+\] -> ")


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


# Rows of the shift table ("chain") and of the capture table ("capture")
def tables(path):
    found = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] in (["chain"], ["capture"]) and words[-1:] == ["result"]:
            current = found.setdefault(words[0], {})
        elif current is not None and SEGMENT_ROW.match(line):
            current[words[0]] = line
        elif not words:
            current = None
    for table in ("chain", "capture"):
        if len(found.get(table, {})) != 32:
            sys.exit(f"{path} lists {len(found.get(table, {}))} segments in its {table} table, not 32")
    return found


# Each planted segment fails the shift for its own reason and every other segment passes. The
# open scan input leaves X in flops that feed the other segments, so capture is not judged here.
def judge(arguments):
    lines = Path(arguments.report).read_text().splitlines()
    rows = tables(arguments.report)["chain"]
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


# A flop clocked by clk goes between test_west_in and the one buffer that feeds every scan
# enable of the tile, so the scan flops and the clock gate see scan_en one edge late.
def plant_late(arguments):
    work = Path(os.path.abspath(arguments.output)).parent
    work.mkdir(parents=True, exist_ok=True)
    path, origin = run.netlist_for("tile", arguments.netlist, work)
    print(f"tile netlist: {path} ({origin})")
    text = netlist.read_text(path)
    module = netlist.Parser(text).parse()["yvetot_tile"]
    directions = netlist.cell_directions([Path(arguments.cells), run.SCAN_DIR / "clock_gates.v"])
    for instance in module.instances.values():
        directions.setdefault(instance.cell, {})
    connectivity = netlist.Connectivity(module, directions)

    enables = {instance.name for instance in module.instances.values()
               if "SE" in instance.pins and (netlist.is_scan_flop(instance.cell)
                                              or instance.cell.startswith("ICG"))}
    feeding = []
    for instance, _, _ in connectivity.loads.get(connectivity.find("test_west_in"), []):
        reached = set()
        queue = [connectivity.net_of(instance, "Y")] if netlist.is_buffer(instance.cell) else []
        seen = set(queue)
        while queue:
            for load, load_pin, _ in connectivity.loads.get(queue.pop(), []):
                if load_pin == "SE" and load.name in enables:
                    reached.add(load.name)
                elif netlist.is_buffer(load.cell) and load_pin == "A":
                    following = connectivity.net_of(load, "Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
        if reached:
            feeding.append((instance, reached))
    if len(feeding) != 1 or feeding[0][1] != enables:
        sys.exit(f"test_west_in does not reach all {len(enables)} scan enables through one buffer")
    buffer = feeding[0][0]

    statement = text[buffer.start:buffer.end]
    changed, count = re.subn(r"\.A\(\s*test_west_in\s*\)", ".A(scan_fault_late)", statement)
    if count != 1:
        sys.exit(f"cannot move the input of {buffer.name}")
    header = re.search(r"\bmodule\s+yvetot_tile\b[^;]*;", text)
    wires = re.compile(r"^\s*wire\b", re.MULTILINE).search(text, header.end())
    end = text.find("endmodule", header.end())
    if wires is None or not wires.start() < buffer.start < buffer.end < end:
        sys.exit(f"cannot place the register in yvetot_tile of {path}")
    cells = (" DFFHQNx1_ASAP7_75t_R scan_fault_register (.CLK(clk), .D(test_west_in),\n"
             "    .QN(scan_fault_late_n));\n"
             " INVx1_ASAP7_75t_R scan_fault_inverter (.A(scan_fault_late_n), .Y(scan_fault_late));\n")
    text = (text[:wires.start()] + " wire scan_fault_late;\n wire scan_fault_late_n;\n"
            + text[wires.start():buffer.start] + changed + text[buffer.end:end] + cells + text[end:])
    Path(arguments.output).write_text(text)
    print(f"scan_en registered on clk ahead of {buffer.name}, which feeds {len(enables)} scan enables")


# The shift passes on every segment and the capture fails on every segment, each because the
# flops shift at the capture edge.
def judge_late(arguments):
    lines = Path(arguments.report).read_text().splitlines()
    found = tables(arguments.report)
    wrong = [f"{source} should shift: {line}" for source, line in sorted(found["chain"].items())
             if not line.endswith("  ok")]
    wrong += [f"{source} should fail with '{LATE_REASON}': {line}"
              for source, line in sorted(found["capture"].items())
              if " FAIL " not in line or LATE_REASON not in line]
    if not any(line.startswith("SCAN PASS tile:") for line in lines):
        wrong.append("the report has no SCAN PASS verdict for the shift")
    if not any(line.startswith("SCAN FAIL tile capture:") for line in lines):
        wrong.append("the report has no SCAN FAIL verdict for the capture")
    if wrong:
        sys.exit("\n".join(wrong))
    print(f"scan simulation rejects a registered scan_en on all 32 segments: {LATE_REASON}")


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
    late = commands.add_parser("plant-late")
    late.add_argument("output")
    late.add_argument("--cells", required=True)
    late.add_argument("--netlist", help="default: the netlist that the tile simulation takes")
    judging_late = commands.add_parser("judge-late")
    judging_late.add_argument("report")
    ordering = commands.add_parser("order")
    ordering.add_argument("--work", required=True)
    ordering.add_argument("--cells", required=True)
    ordering.add_argument("--tile-netlist")
    ordering.add_argument("--top-netlist")
    arguments = parser.parse_args()
    {"plant": plant, "judge": judge, "plant-late": plant_late, "judge-late": judge_late,
     "order": order}[arguments.command](arguments)


if __name__ == "__main__":
    main()
