#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SCAN_DIR = ROOT / "tests" / "scan"
TILE_RESULTS = ROOT / "build" / "yvetot_tile" / "results" / "asap7" / "yvetot_tile" / "base"
TOP_BUILD = ROOT / "build" / "yvetot_eq"
CHAINS = 16
MARGIN = 160                     # cycles past the longest chain
THREADS = 4


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run(command, cwd, log_path, timeout, environment=None):
    started = time.time()
    with open(log_path, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compilers run their own children, so the whole group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past its {timeout} s limit, see {log_path}")
    if returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {returncode}, see {log_path}\n"
                         + "\n".join(tail))
    return time.time() - started


# NETLISTS

def netlist_for(level, given, work):
    if given:
        path = Path(os.path.abspath(given))
        if not path.exists():
            raise CheckError(f"no netlist {path}")
        return path, "given"
    if level == "tile":
        final, placed = TILE_RESULTS / "6_final.v", TILE_RESULTS / "3_place.odb"
    else:
        final, placed = TOP_BUILD / "6_final.v", TOP_BUILD / "3_place.odb"
    if final.exists():
        return final, "final"
    if not placed.exists():
        raise CheckError(f"neither {final} nor {placed} exists")
    written = work / f"yvetot_{'tile' if level == 'tile' else 'eq'}_3_place.v"
    environment = dict(os.environ, SCAN_DB=str(placed), SCAN_NETLIST=str(written))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SCAN_DIR / "netlist.tcl")],
        work, work / f"netlist_{level}.log", 600, environment)
    if not written.exists():
        raise CheckError(f"openroad wrote no {written}")
    return written, f"written from {placed.relative_to(ROOT)}"


def read_module(path, name):
    modules = netlist.parse(path)
    if name not in modules:
        raise CheckError(f"{path} has no module {name}")
    return modules[name]


# Taps, fill and decap have no model. Any other cell without one stops the check.
def stub_physical_cells(modules, directions, path):
    missing = {}
    for module in modules:
        for instance in module.instances.values():
            if instance.cell not in directions:
                missing.setdefault(instance.cell, []).append(instance)
    lines = []
    for cell, instances in sorted(missing.items()):
        connected = [instance.name for instance in instances if instance.pins]
        if connected:
            raise CheckError(f"no model for {cell}, used by {connected[0]} and {len(connected) - 1} more")
        lines.append(f"module {cell} (); endmodule")
        directions[cell] = {}
    Path(path).write_text("\n".join(lines) + "\n")
    return sorted(missing)


# CHAINS

def tile_segments(module):
    segments = []
    for chain in range(CHAINS):
        segments.append((f"scan_west_in[{chain}]", f"scan_east_out[{chain}]"))
        segments.append((f"scan_east_in[{chain}]", f"scan_west_out[{chain}]"))
    for source, target in segments:
        for bit in (source, target):
            name, index = netlist.split_bit(bit)
            if name not in module.ports or bit not in module.ports[name][1] or module.ports[name][3] != 0:
                raise CheckError(f"{module.name} has no port bit {bit} on a [N:0] bus")
    return segments


def trace_tile(module, directions):
    connectivity = netlist.Connectivity(module, directions)
    segments = tile_segments(module)
    outputs = {target for _, target in segments}
    chains = []
    for source, target in segments:
        chain = netlist.trace(connectivity, f"{source} -> {target}", source, target, outputs)
        chain.exit = netlist.split_bit(target)
        chains.append(chain)
    return chains


def trace_top(module, directions, tile_chains):
    segments = {}
    for chain in tile_chains:
        segments[netlist.split_bit(chain.source)] = chain
    tiles = {}
    for instance in module.instances.values():
        if instance.cell == "yvetot_tile":
            found = re.search(r"u_tile\[(\d+)\]", instance.name)
            if not found:
                raise CheckError(f"cannot tell the index of tile {instance.name}")
            tiles[int(found.group(1))] = instance.name
    if sorted(tiles) != list(range(16)):
        raise CheckError(f"the top holds tiles {sorted(tiles)}, not 0 to 15")
    connectivity = netlist.Connectivity(module, directions)
    chains = []
    for index in range(CHAINS):
        source, target = f"scan_in[{index}]", f"scan_out[{index}]"
        chain = netlist.trace(connectivity, f"{source} -> {target}", source, target,
                              set(module.ports["scan_out"][1]), {"yvetot_tile": segments})
        # East through tiles 0 to 15 on segment c, then back west from 15 to 0.
        wanted = [(tiles[tile], f"scan_west_in[{index}]") for tile in range(16)]
        wanted += [(tiles[tile], f"scan_east_in[{index}]") for tile in reversed(range(16))]
        visited = [(element.name, element.detail.source) for element in chain.elements
                   if element.kind == "segment"]
        if not chain.errors and visited != wanted:
            first = next((position for position, pair in enumerate(wanted)
                          if position >= len(visited) or visited[position] != pair), len(visited))
            seen = visited[first] if first < len(visited) else "the chain output"
            chain.errors.append(f"tile segment {first} is {seen}, expected {wanted[first]}")
        chains.append(chain)
    return chains


def flop_coverage(chains, modules):
    counts = {}
    for chain in chains:
        for name in chain.flop_names():
            counts[name] = counts.get(name, 0) + 1
    expected = set()
    for prefix, module in modules:
        for instance in module.instances.values():
            if netlist.is_scan_flop(instance.cell):
                expected.add(f"{prefix}{instance.name}")
    missed = sorted(expected - set(counts))
    repeated = sorted(name for name, count in counts.items() if count > 1)
    return len(expected), missed, repeated


# BENCH

# A walking one across the chains, then pseudo-random bits
def stimulus(count, cycles, seed):
    generator = random.Random(seed)
    rows = []
    for cycle in range(cycles):
        if cycle < count:
            rows.append([1 if chain == cycle else 0 for chain in range(count)])
        else:
            rows.append([generator.getrandbits(1) for _ in range(count)])
    return rows


def write_bench(work, level, module, chains):
    count = len(chains)
    ports = {}
    if level == "tile":
        ports["clk"] = "clock"
        ports["test_west_in"] = "scan_enable"
        for index in range(CHAINS):
            for bit, position in ((f"scan_west_in[{index}]", 2 * index),
                                  (f"scan_east_in[{index}]", 2 * index + 1)):
                ports[bit] = f"chain_in[{position}]"
            for bit, position in ((f"scan_east_out[{index}]", 2 * index),
                                  (f"scan_west_out[{index}]", 2 * index + 1)):
                ports[bit] = f"chain_out[{position}]"
    else:
        ports["clk"] = ports["hclk"] = "clock"
        ports["scan_en"] = "scan_enable"
        for name in ("test_mode", "rst_n", "hresetn"):
            ports[name] = "1'b1"
        for index in range(CHAINS):
            ports[f"scan_in[{index}]"] = f"chain_in[{index}]"
            ports[f"scan_out[{index}]"] = f"chain_out[{index}]"
    connections = []
    used = set()
    for name, (direction, bits, msb, lsb) in module.ports.items():
        signals = []
        for bit in bits:
            if bit in ports:
                signals.append(ports[bit])
                used.add(bit)
            elif direction == "input":
                signals.append("1'b0")
            else:
                signals.append(None)
        if all(signal is None for signal in signals):
            connections.append(f"        .{name}()")
        elif None in signals:
            raise CheckError(f"output {name} is only partly a chain output")
        elif len(signals) == 1:
            connections.append(f"        .{name}({signals[0]})")
        else:
            connections.append(f"        .{name}({{{', '.join(signals)}}})")
    unused = sorted(set(ports) - used)
    if unused:
        raise CheckError(f"{module.name} lacks the ports {', '.join(unused[:4])}")
    text = f"    {module.name} dut (\n" + ",\n".join(connections) + "\n    );\n"
    (work / "scan_dut.vh").write_text(text)


def reference(path, pin):
    names = [name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} " for name in path]
    return "dut." + ".".join(names) + "." + pin


# Pins of every scan flop in chain order, 64 flops a line
def write_probe(work, parities):
    flops = [path for chain in parities for path, _, _ in chain]
    tasks = []
    for task, pins in (("probe_pins", ("CLK", "D", "SI", "QN")), ("probe_clocks", ("CLK",))):
        lines = [f"    task {task};", "        begin"]
        for start in range(0, len(flops), 64):
            signals = [reference(path, pin) for path in flops[start:start + 64] for pin in pins]
            lines.append(f'            $fwrite(probe, "%b\\n", {{{", ".join(signals)}}});')
        lines += ["        end", "    endtask", ""]
        tasks.append("\n".join(lines))
    (work / "scan_probe.vh").write_text("\n".join(tasks))
    return len(flops)


# SIMULATION

def simulate(work, simulator, sources, cycles, unload, count, timeout, seed):
    defines = [f"SCAN_CHAINS={count}", f"SCAN_CYCLES={cycles}", f"SCAN_UNLOAD={unload}"]
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", "yvetot_scan_tb", "-o", "scan.vvp", f"-I{work}"]
        command += [f"-D{define}" for define in defines] + [str(source) for source in sources]
        compile_time = run(command, work, work / "compile.log", timeout)
        run_time = run(["vvp", "-n", "scan.vvp"], work, work / "simulate.log", timeout)
    else:
        # Two-state: unknown start values are random, so an output that still depends on
        # one differs from the stimulus.
        # On the whole block the DFG optimizer took 47 of the 59 minutes of the build. Without
        # it the C++ of the shift alone was 119 MB and compiled in 3 minutes at -O0 (17 at -O1).
        # The pin probes of the capture check take it to 180 MB and add about 8 minutes to
        # verilating and 5 to compiling, and the simulation still runs in under a minute.
        command = ["verilator", "--binary", "--timing", "--top-module", "yvetot_scan_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg",
                   "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
                   "-CFLAGS", "-O0", "--Mdir", "verilated", "-o", "scan_sim", f"-I{work}"]
        command += [f"+define+{define}" for define in defines] + [str(source) for source in sources]
        compile_time = run(command, work, work / "compile.log", timeout)
        run_time = run([str(work / "verilated" / "scan_sim"), "+verilator+rand+reset+2",
                        f"+verilator+seed+{seed}"], work, work / "simulate.log", timeout)
    finished = (work / "simulate.log").read_text(errors="replace")
    if (f"SCAN SHIFT DONE {cycles} cycles" not in finished
            or f"SCAN CAPTURE DONE {unload} unload cycles" not in finished):
        raise CheckError(f"the simulation did not finish, see {work / 'simulate.log'}")
    return compile_time, run_time


def read_response(path, cycles, count):
    lines = Path(path).read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"{path} has {len(lines)} cycles, expected {cycles}")
    rows = []
    for number, line in enumerate(lines):
        if len(line) != count or not re.fullmatch(r"[01xXzZ]+", line):
            raise CheckError(f"{path} line {number + 1} cannot be read: {line[:40]}")
        rows.append(line[::-1].lower())
    return rows


def measure(inputs, outputs, chain, minimum_window):
    cycles = len(outputs)
    column = [row[chain] for row in outputs]
    applied = [str(row[chain]) for row in inputs]
    unknown = [index for index, value in enumerate(column) if value not in "01"]
    first = unknown[-1] + 1 if unknown else 0
    if first > cycles - minimum_window:
        return None, None, f"X or Z at the output up to cycle {unknown[-1]} of {cycles}"
    for latency in range(first, cycles - minimum_window + 1):
        for inverted in (False, True):
            if all((column[cycle] != applied[cycle - latency]) == inverted
                   for cycle in range(latency, cycles)):
                return latency, inverted, None
    return None, None, "the output never repeats the stimulus"


# CAPTURE

def read_probe(path, flops):
    sections = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"(pins|clocks) (\d+)", line)
        if header:
            current = (header.group(1), int(header.group(2)))
            if current in sections:
                raise CheckError(f"{path} line {number} repeats {line}")
            sections[current] = []
        elif current is not None and re.fullmatch(r"[01xXzZ]+", line):
            sections[current].append(line.lower())
        else:
            raise CheckError(f"{path} line {number} cannot be read: {line[:40]}")
    probes = {}
    for edge in (0, 1):
        for kind, width in (("pins", 4), ("clocks", 1)):
            bits = "".join(sections.get((kind, edge), []))
            if len(bits) != width * flops:
                raise CheckError(f"{path} holds {len(bits)} {kind} bits at edge {edge}, "
                                 f"expected {width * flops}")
            probes[kind, edge] = bits
    if len(sections) != 4:
        raise CheckError(f"{path} has {len(sections)} sections, expected 4")
    return probes


def flip(value, inverted):
    if value not in "01":
        return "x"
    return str(int(value) ^ inverted)


class FlopProbe:
    def __init__(self, probes, index):
        self.pins = [probes["pins", edge][4 * index:4 * index + 4] for edge in (0, 1)]
        self.after = [probes["clocks", edge][index] for edge in (0, 1)]

    def clocked(self, edge):
        if self.pins[edge][0] != "0" or self.after[edge] not in "01":
            return None
        return self.after[edge] == "1"

    def data(self, edge):
        return self.pins[edge][1]

    def scan_in(self, edge):
        return self.pins[edge][2]

    def state(self, edge):
        return flip(self.pins[edge][3], 1)

    # D when the flop sees the edge, its own state behind a closed clock gate
    def next_state(self, edge):
        clocked = self.clocked(edge)
        if clocked is None:
            return "x"
        return self.data(edge) if clocked else self.state(edge)


# The unload shows the last flop first. Under "late" the flops shift at the capture edge and
# capture at the next one, which is what a registered scan_en does.
def check_capture(chain, flops, inputs, unloaded, column, cycles):
    size = len(flops)
    result = {"flops": size, "held": 0, "differ": 0, "mismatch": 0, "matches": "-"}
    if chain.errors:
        return result, ["not checked, the chain trace failed"]
    problems = []
    unclear = sum(probe.clocked(0) is None or probe.clocked(1) is None for probe, _, _ in flops)
    if unclear:
        problems.append(f"{unclear} flops see no clean clock edge")
    result["held"] = sum(probe.clocked(0) is False for probe, _, _ in flops)

    unloaded_wrong = 0
    for position, (probe, into, _) in enumerate(flops):
        loaded = flip(str(inputs[cycles - 2 - position][column]), into)
        unloaded_wrong += probe.state(0) != loaded
    if unloaded_wrong:
        problems.append(f"{unloaded_wrong} of {size} flops do not hold the loaded pattern")

    captured = [probe.next_state(0) for probe, _, _ in flops]
    shifted = [probe.scan_in(0) for probe, _, _ in flops]
    late = [probe.next_state(1) for probe, _, _ in flops]
    unknown = sum(value not in "01" for value in captured)
    if unknown:
        problems.append(f"{unknown} flops capture X")
    result["differ"] = sum(a != b and a in "01" and b in "01" for a, b in zip(captured, shifted))

    outputs = [out for _, _, out in flops]
    streams = {
        "capture": [flip(captured[size - 1 - step], outputs[size - 1 - step]) for step in range(size)],
        "late": [flip(shifted[size - 1], outputs[size - 1])]
                + [flip(late[size - step], outputs[size - step]) for step in range(1, size)],
        "shift": [flip(shifted[size - 1 - step], outputs[size - 1 - step]) for step in range(size)],
    }
    measured = [unloaded[step][column] for step in range(size)]
    result["mismatch"] = sum(a != b for a, b in zip(measured, streams["capture"]))
    result["matches"] = next((name for name, stream in streams.items()
                              if "x" not in stream and stream == measured), "none")
    if result["mismatch"]:
        if result["matches"] == "late":
            problems.append("shifts at the capture edge and captures one edge late")
        elif result["matches"] == "shift":
            problems.append("shifts at the capture edge and never captures")
        else:
            problems.append(f"{result['mismatch']} of {size} unloaded bits differ from the captured values")
    # A chain whose captured values mostly equal the shifted ones would show little.
    if result["differ"] < size // 8:
        problems.append(f"only {result['differ']} of {size} captured values differ from a shift")
    return result, problems


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="cell models written by cells.tcl")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(os.path.abspath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "unload.txt", "probe.txt", "report.txt"):
        (work / stale).unlink(missing_ok=True)
    report = []

    def note(line=""):
        report.append(line)
        log(line)

    try:
        cells = Path(os.path.abspath(arguments.cells))
        if not cells.exists():
            raise CheckError(f"no cell models {cells}")
        directions = netlist.cell_directions([cells, SCAN_DIR / "clock_gates.v"])

        tile_path, tile_origin = netlist_for("tile", arguments.tile_netlist, work)
        tile = read_module(tile_path, "yvetot_tile")
        modules = [tile]
        sources = [tile_path]
        note(f"tile netlist: {tile_path} ({tile_origin})")
        if arguments.level == "top":
            top_path, top_origin = netlist_for("top", arguments.top_netlist, work)
            top = read_module(top_path, "yvetot_eq")
            modules.append(top)
            sources.append(top_path)
            note(f"top netlist: {top_path} ({top_origin})")
        directions["yvetot_tile"] = {name: port[0] for name, port in tile.ports.items()}
        stubs = stub_physical_cells(modules, directions, work / "physical_cells.v")
        if stubs:
            note(f"empty models for cells without pins: {', '.join(stubs)}")

        tile_chains = trace_tile(tile, directions)
        if arguments.level == "tile":
            chains = tile_chains
            total, missed, repeated = flop_coverage(chains, [("", tile)])
        else:
            chains = trace_top(top, directions, tile_chains)
            total, missed, repeated = flop_coverage(
                chains, [("", top)] + [(f"{instance.name}/", tile) for instance in top.instances.values()
                                       if instance.cell == "yvetot_tile"])
        lengths = [chain.flops for chain in chains]
        cycles = max(lengths) + MARGIN
        unload = max(lengths)
        count = len(chains)
        inputs = stimulus(count, cycles, arguments.seed)
        (work / "stimulus.txt").write_text(
            "\n".join("".join(str(bit) for bit in reversed(row)) for row in inputs) + "\n")
        write_bench(work, arguments.level, modules[-1], chains)
        parities = [[] if chain.errors else chain.flop_parities() for chain in chains]
        probed = write_probe(work, parities)

        sources = [SCAN_DIR / "scan_tb.v", cells, SCAN_DIR / "clock_gates.v",
                   work / "physical_cells.v"] + sources
        note(f"simulator: {arguments.simulator}, {count} chains, {cycles} shift cycles of 5 ns, "
             f"one capture edge, {unload} unload cycles, stimulus seed {arguments.seed}")
        compile_time, run_time = simulate(work, arguments.simulator, sources, cycles, unload, count,
                                          arguments.timeout, arguments.seed)
        note(f"compile {compile_time:.0f} s, simulation {run_time:.0f} s")
        outputs = read_response(work / "response.txt", cycles, count)
        unloaded = read_response(work / "unload.txt", unload, count)
        probes = read_probe(work / "probe.txt", probed)
    except (CheckError, netlist.NetlistError, OSError) as error:
        note(f"SCAN FAIL {arguments.level}: {error}")
        (work / "report.txt").write_text("\n".join(report) + "\n")
        return 1

    # SHIFT
    failures = 0
    note()
    note(f"{'chain':<38} {'netlist':>8} {'inverts':>8} {'shift':>8} {'inverts':>8}  result")
    for index, chain in enumerate(chains):
        latency, inverted, reason = measure(inputs, outputs, index, 64)
        problems = list(chain.errors)
        if reason:
            problems.append(reason)
        elif latency != chain.flops:
            problems.append(f"shifts in {latency} cycles, the netlist has {chain.flops} flops")
        elif inverted != chain.inverted:
            problems.append(f"polarity {'inverted' if inverted else 'true'}, "
                            f"the netlist gives {'inverted' if chain.inverted else 'true'}")
        measured = "-" if latency is None else str(latency)
        polarity = "-" if inverted is None else ("yes" if inverted else "no")
        result = "ok" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        note(f"{chain.name:<38} {chain.flops:>8} {'yes' if chain.inverted else 'no':>8} "
             f"{measured:>8} {polarity:>8}  {result}")
    note()
    note(f"scan flops: {total}, on no chain: {len(missed)}, on two chains: {len(repeated)}")
    if missed or repeated:
        note(f"SCAN FAIL first flop off the chains or on two: {(missed + repeated)[0]}")
    if failures or missed or repeated:
        coverage = ", and scan flops are off the chains" if missed or repeated else ""
        note(f"SCAN FAIL {arguments.level}: {failures} of {count} chains fail{coverage}")
    else:
        note(f"SCAN PASS {arguments.level}: {count} chains of {min(lengths)} to {max(lengths)} flops "
             f"shift as the netlist says")

    # CAPTURE
    capture_failures = 0
    totals = {"flops": 0, "held": 0, "differ": 0}
    note()
    note(f"{'capture':<38} {'flops':>8} {'held':>8} {'differ':>8} {'mismatch':>8} {'matches':>8}  result")
    offset = 0
    for index, chain in enumerate(chains):
        flops = [(FlopProbe(probes, offset + position), into, out)
                 for position, (_, into, out) in enumerate(parities[index])]
        offset += len(flops)
        result, problems = check_capture(chain, flops, inputs, unloaded, index, cycles)
        for key in totals:
            totals[key] += result[key]
        capture_failures += bool(problems)
        verdict = "ok" if not problems else "FAIL " + "; ".join(problems)
        columns = [result[key] if not chain.errors else "-"
                   for key in ("flops", "held", "differ", "mismatch", "matches")]
        note(f"{chain.name:<38} " + " ".join(f"{column:>8}" for column in columns) + f"  {verdict}")
    note()
    note(f"captured with scan_en low: {totals['flops']} flops, {totals['held']} held by a closed clock "
         f"gate, {totals['differ']} differ from a shift")
    if capture_failures:
        note(f"SCAN FAIL {arguments.level} capture: {capture_failures} of {count} chains fail")
    else:
        note(f"SCAN PASS {arguments.level} capture: {count} chains unload exactly the values taken at the "
             f"one edge with scan_en low")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    return 1 if failures or missed or repeated or capture_failures else 0


if __name__ == "__main__":
    sys.exit(main())
