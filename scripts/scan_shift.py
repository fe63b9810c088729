#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan shift simulation through every chain
# ===========================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 5.0
WALK_BITS = 64
ALTERNATE_BITS = 32

# Chain 8*k+i of the top is chain i of u_pe<k> (interface, Section 2.1)
BLOCK_CHAINS = {"analytics_engine": {"master": "analytics_pe", "instance": "u_pe{}", "chains": 8}}


def fail(level, message):
    print(f"SCAN FAIL {level}: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              env={**os.environ, **(env or {})}).returncode


# ---------------------------------------------------------------------------
# Chain lists
# ---------------------------------------------------------------------------

def read_chains(path):
    """Chains of a chain list written by the scan stitch: bit -> dict."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                current = {"bit": int(words[1]), "clock": words[2], "length": int(words[5]), "flops": []}
                chains[current["bit"]] = current
            elif current is not None and len(words) == 3 and words[0].isdigit():
                current["flops"].append((int(words[0]), words[1].replace("\\", ""), int(words[2])))
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    for chain in chains.values():
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['bit']} lists {len(flops)} flops, header says {chain['length']}")
        if [position for position, _, _ in flops] != list(range(len(flops))):
            raise ValueError(f"{path}: chain {chain['bit']} positions are not 0 to {len(flops) - 1}")
        # Every stage inverts, so the flip alternates from 0 at scan_in
        if any(flip != position % 2 for position, _, flip in flops):
            raise ValueError(f"{path}: chain {chain['bit']} flips do not alternate")
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def output_inversion(chain):
    """Polarity of scan_out against scan_in, L cycles earlier.

    The last flop holds scan_in inverted by its flip and drives QN, which
    inverts once more; an odd chain then ends on an inverter.
    """
    last_flip = chain["flops"][-1][2]
    return last_flip ^ 1 ^ (chain["length"] % 2)


# ---------------------------------------------------------------------------
# Netlists and cell models
# ---------------------------------------------------------------------------

def tech_values(tech_dir, names):
    script = f"set tech_dir {tech_dir}; source {tech_dir}/tech.tcl; " + \
             "; ".join(f"puts [set {name}]" for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return output.splitlines()


def netlist_from_def(level, def_path, netlist, tech_dir, block_lefs, work):
    for path in [def_path] + block_lefs:
        if not os.path.isfile(path):
            fail(level, f"missing {path}")
    log = f"{work}/{os.path.basename(netlist)}.log"
    status = run(["openroad", "-exit", "-no_init", "scripts/netlist_from_def.tcl"], log,
                 {"TECH_DIR": tech_dir, "DEF": def_path, "NETLIST": netlist, "BLOCK_LEFS": " ".join(block_lefs)})
    if status or not os.path.isfile(netlist):
        fail(level, f"no netlist from {def_path}, see {log}")


def netlist_contents(path):
    """Ports of the first module, and instance names by master."""
    ports = []
    instances = {}
    module = None
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = module or words[1].split("(")[0]
            elif words[0] in ("input", "output") and len(instances) == 0:
                width = 1
                if words[1].startswith("["):
                    high, low = words[1][1:-1].split(":")
                    width = abs(int(high) - int(low)) + 1
                ports.append((words[0], words[-1].rstrip(";"), width))
            else:
                found = pattern.match(line)
                if found and found.group(1) not in ("module", "wire", "assign"):
                    instances.setdefault(found.group(1), []).append(found.group(2).lstrip("\\"))
    return module, ports, instances


def clock_gate_cells(liberty_files):
    """Integrated clock gates of the kit: name -> (kind, pins by role)."""
    gates = {}
    cell = pin = None
    pattern = re.compile(r"^\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)|clock_gating_integrated_cell\s*:\s*\"?(\w+)|"
                         r"clock_gate_(enable|test|clock|out)_pin\s*:\s*true")
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                if "cell" not in line and "pin" not in line:
                    continue
                found = pattern.search(line)
                if not found:
                    continue
                if found.group(1) == "cell":
                    cell, pin = found.group(2), None
                elif found.group(1) == "pin":
                    pin = found.group(2)
                elif found.group(3):
                    gates[cell] = (found.group(3), {})
                elif found.group(4) and cell in gates:
                    gates[cell][1][found.group(4)] = pin
    return gates


def clock_gate_model(name, kind, pins):
    """Zero-delay model of one clock gate: a latch open while the clock is low."""
    if not kind.startswith("latch_posedge") or not {"enable", "clock", "out"} <= pins.keys():
        raise ValueError(f"clock gate {name}: kind {kind} with pins {pins} has no model")
    clock, enable, out = pins["clock"], pins["enable"], pins["out"]
    test = pins.get("test")
    latched = f"{enable} | {test}" if test and kind == "latch_posedge_precontrol" else enable
    gated = f"{clock} & (enable_latch | {test})" if test and kind == "latch_posedge_postcontrol" else \
            f"{clock} & enable_latch"
    inputs = ", ".join(f"input {pin}" for pin in (clock, enable, test) if pin)
    return (f"module {name} ({inputs}, output {out});\n"
            f"  reg enable_latch;\n"
            f"  always @(*) if (!{clock}) enable_latch = {latched};\n"
            f"  assign {out} = {gated};\n"
            f"endmodule\n")


def cell_models(liberty_files, work, level):
    """Kit cells from their Liberty functions, with own clock gate models.

    Flops take their next state in a nonblocking assignment, so a clock that
    reaches some flops through gates a delta later cannot race their data.
    """
    models = f"{work}/cells.v"
    gates_file = f"{work}/clock_gates.v"
    newest = max(os.path.getmtime(path) for path in liberty_files)
    if os.path.isfile(models) and os.path.isfile(gates_file) and os.path.getmtime(models) > newest:
        return [models, gates_file]

    script = f"{work}/cells.ys"
    with open(script, "w") as handle:
        for path in liberty_files:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        handle.write(f"write_verilog -noattr {models}.new\n")
    if run(["yosys", "-q", "-s", script], f"{work}/cells.log", {"TMPDIR": "/tmp"}):
        fail(level, f"cell models not written, see {work}/cells.log")

    gates = clock_gate_cells(liberty_files)
    if not gates:
        fail(level, "no clock gate found in the Liberty files")
    with open(gates_file, "w") as handle:
        for name in sorted(gates):
            handle.write(clock_gate_model(name, *gates[name]))

    # The Liberty functions leave the clock gates out; drop any empty shells
    with open(f"{models}.new") as handle:
        text = handle.read()
    for name in gates:
        text = re.sub(rf"\nmodule {re.escape(name)}\(.*?\nendmodule\n", "\n", text, flags=re.S)
    with open(models, "w") as handle:
        handle.write(text)
    os.remove(f"{models}.new")
    return [models, gates_file]


# ---------------------------------------------------------------------------
# Pattern and bench
# ---------------------------------------------------------------------------

def pattern_bits(bit, length):
    """A walking 1, then alternating bits, then bits drawn per chain."""
    draw = random.Random(1000 + bit)
    bits = []
    for index in range(length):
        if index < WALK_BITS:
            bits.append(int(index == 4 + bit))
        elif index < WALK_BITS + ALTERNATE_BITS:
            bits.append((index + bit) % 2)
        else:
            bits.append(draw.randrange(2))
    return bits


def write_bench(path, module, ports, design, width, cycles, pattern_file):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {design["reset"]["port"]: design["reset"]["active"]}
    for reset in design.get("more_resets") or []:
        resets[reset["port"]] = reset["active"]

    connections = []
    for direction, name, port_width in ports:
        if name in clocks:
            value = "clock"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            continue
        connections.append(f"    .{name} ({value})")
    joined = ",\n".join(connections)

    half = SHIFT_PERIOD_NS / 2
    with open(path, "w") as handle:
        handle.write(f"""// scan shift bench of {module}, written by scripts/scan_shift.py
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic [{width - 1}:0] pattern [{cycles}];
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;

  always #{half} clock = !clock;

  {module} dut (
{joined}
  );

  // scan_out sampled, then scan_in driven, at each falling edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $display("SAMPLE %b", scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def judge(expected, patterns, samples, pattern_length):
    """Faults of each chain: the arrival and polarity that the samples show."""
    faults = []
    width = len(samples[0])
    for bit, (length, inversion) in sorted(expected.items()):
        column = "".join(sample[width - 1 - bit] for sample in samples)
        sent = "".join(str(value) for value in patterns[bit])
        sent_inverted = "".join(str(1 - value) for value in patterns[bit])
        wanted = sent_inverted if inversion else sent
        if column[length:length + pattern_length] == wanted:
            continue
        found = None
        for delay in range(len(column) - pattern_length + 1):
            window = column[delay:delay + pattern_length]
            if window in (sent, sent_inverted):
                found = (delay, window == sent_inverted)
                break
        if found:
            faults.append(f"chain {bit} arrives after {found[0]} cycles{' inverted' if found[1] else ''}, "
                          f"expected {length}{' inverted' if inversion else ''}")
        else:
            known = next((index for index, value in enumerate(column) if value in "01"), None)
            faults.append(f"chain {bit} never repeats its pattern (first known bit at cycle {known})")
    return faults


# The clock-tree stage reorders each chain leaf by leaf and writes the new
# order to a list of its own, which holds from that stage on.
ROUTED_STAGES = ("cts", "route", "eco", "final")


def chain_list(build, level, stage):
    name = "scan_chains.cts.txt" if stage in ROUTED_STAGES else "scan_chains.txt"
    return f"{build}/{level}/{name}"


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a placed level")
    parser.add_argument("design", help="level, as in designs/NAME.json")
    parser.add_argument("--stage", default="detail_place", help="layout stage whose DEF is simulated")
    parser.add_argument("--netlist", help="simulate this Verilog netlist of the level instead of its DEF")
    parser.add_argument("--block-stage", default="detail_place", help="stage of each block's DEF")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--build", default="build", help="folder of the levels' layouts")
    parser.add_argument("--tech", default="build/tech")
    args = parser.parse_args()

    level = args.design
    started = time.time()
    work = f"build/checks/scan_shift/{level}"
    os.makedirs(work, exist_ok=True)
    try:
        with open(f"designs/{level}.json") as handle:
            design = json.load(handle)
        chains = read_chains(chain_list(args.build, level, args.stage))
    except (OSError, ValueError) as error:
        fail(level, str(error))

    liberty_files = tech_values(args.tech, ["cell_libs(ss)"])[0].split()
    sources = cell_models(liberty_files, work, level)

    # Blocks are simulated from their own placed netlists
    netlists = []
    block_lefs = []
    block = BLOCK_CHAINS.get(level)
    if block:
        master = block["master"]
        try:
            block_chains = read_chains(chain_list(args.build, master, args.block_stage))
        except (OSError, ValueError) as error:
            fail(level, str(error))
        if sorted(block_chains) != list(range(block["chains"])):
            fail(level, f"{master} has chains {sorted(block_chains)}, not 0 to {block['chains'] - 1}")
        block_netlist = f"{work}/{master}.v"
        netlist_from_def(level, f"{args.build}/{master}/{args.block_stage}.def", block_netlist, args.tech, [], work)
        netlists.append(block_netlist)
        block_lefs.append(f"{args.build}/{master}/abstract/{master}.lef")

    netlist = args.netlist
    if not netlist:
        netlist = f"{work}/{level}.v"
        netlist_from_def(level, f"{args.build}/{level}/{args.stage}.def", netlist, args.tech, block_lefs, work)
    netlists.insert(0, netlist)

    # Every scan flop of the level is on one of its chains
    module, ports, instances = netlist_contents(netlist)
    scan_flops = {name for master, names in instances.items() if master.startswith("SDF") for name in names}
    listed = {name for chain in chains.values() for _, name, _ in chain["flops"]}
    if module != level:
        fail(level, f"netlist {netlist} holds module {module}")
    if listed - scan_flops:
        fail(level, f"{len(listed - scan_flops)} listed flops are not scan flops of the netlist, "
                    f"for example {sorted(listed - scan_flops)[0]}")
    if scan_flops - listed:
        fail(level, f"{len(scan_flops - listed)} scan flops are on no chain, for example {sorted(scan_flops - listed)[0]}")

    # Chains of the level itself, then those through each copy of its block
    expected = {bit: (chain["length"], output_inversion(chain)) for bit, chain in chains.items()}
    if block:
        copies = sorted(instances.get(block["master"], []))
        wanted = sorted(block["instance"].format(copy) for copy in range(len(copies)))
        if not copies or copies != wanted:
            fail(level, f"instances of {block['master']} are {copies}, not {wanted}")
        for copy in range(len(copies)):
            for index, chain in block_chains.items():
                bit = copy * block["chains"] + index
                if bit in expected:
                    fail(level, f"chain {bit} is in the level's chain list and in {block['master']}'s")
                expected[bit] = (chain["length"], output_inversion(chain))

    width = next((port_width for direction, name, port_width in ports if name == "scan_in"), 0)
    if sorted(expected) != list(range(width)):
        fail(level, f"chains {sorted(expected)} do not match scan_in[{width - 1}:0]")

    # Pattern: longest chain plus margin, then zeros while it leaves
    longest = max(length for length, _ in expected.values())
    pattern_length = longest + args.margin
    cycles = pattern_length + longest + 1
    patterns = {bit: pattern_bits(bit, pattern_length) + [0] * (longest + 1) for bit in expected}
    pattern_file = f"{work}/pattern.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")
    bench = f"{work}/scan_shift_tb.sv"
    write_bench(bench, level, ports, design, width, cycles, pattern_file)

    memories = [f"rtl/models/{name}.sv" for name in design["macros"] if os.path.isfile(f"rtl/models/{name}.sv")]
    if block:
        with open(f"designs/{block['master']}.json") as handle:
            memories += [f"rtl/models/{name}.sv" for name in json.load(handle)["macros"]]
    file_list = f"{work}/files.f"
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources + sorted(set(memories)) + netlists + [bench]) + "\n")

    # Simulation
    log = f"{work}/sim.log"
    status = run(["tools/scan_sim.sh", file_list, "scan_shift_tb", log], f"{work}/scan_sim.out")
    with open(log) as handle:
        lines = handle.read().splitlines()
    samples = [line.split()[1] for line in lines if line.startswith("SAMPLE ")]
    if status or "SHIFT DONE" not in lines or len(samples) != cycles:
        fail(level, f"simulation ended with status {status} after {len(samples)} of {cycles} cycles, see {log}")

    sent = {bit: patterns[bit][:pattern_length] for bit in expected}
    faults = judge(expected, sent, samples, pattern_length)
    seconds = time.time() - started
    if faults:
        fail(level, f"{len(faults)} of {len(expected)} chains wrong: " + "; ".join(faults[:4]))
    lengths = [length for length, _ in expected.values()]
    inverted = sum(inversion for _, inversion in expected.values())
    print(f"SCAN PASS {level}: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops "
          f"shift a {pattern_length}-bit pattern in exactly their length, {inverted} inverted, "
          f"{cycles} cycles at {SHIFT_PERIOD_NS:g} ns ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
