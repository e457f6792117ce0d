#!/usr/bin/env python3
import argparse
import random
import re
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

CHAINS = 17
CORE_CHAINS = 16
CLOCKS = {chain: "core_clk" for chain in range(CORE_CHAINS)} | {CORE_CHAINS: "ring_clk"}
EXTRA_CYCLES = 128
MINIMUM_WINDOW = 64
COMPILE_TIMEOUT = 300
RUN_TIMEOUT = 600
SEED = 0x5CA4


class Results:
    def __init__(self):
        self.checks = {}

    def record(self, key, passed, detail):
        self.checks[key] = (passed, detail)

    def misses(self):
        return [key for key, (passed, _) in self.checks.items() if not passed]


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def is_scan_flop(instance):
    return instance is not None and gate_netlist.base_master(instance.master).startswith("SDFH")


def trace_chain(netlist, net):
    """Walk back from a chain's output net to a scan input; the flops come out last first."""
    flops = []
    inversions = 0
    seen = set()
    while True:
        net, drivers, parity = gate_netlist.through_buffers(netlist, net)
        inversions += parity
        if len(drivers) == 0:
            return flops, inversions, None, f"net {net} has no driver"
        if len(drivers) > 1:
            names = ", ".join(name for name, _ in drivers)
            return flops, inversions, None, f"net {net} has {len(drivers)} drivers ({names})"
        name, pin = drivers[0]
        if name == "port":
            if not re.match(r"^scan_in\[\d+\]$", net):
                return flops, inversions, None, f"reaches input port {net}"
            return flops, inversions, int(net[8:-1]), None
        instance = netlist.instances[name]
        if not is_scan_flop(instance) or pin != "QN":
            return flops, inversions, None, f"passes through {instance.master} {instance.name} pin {pin}"
        if instance.name in seen:
            return flops, inversions, None, f"loops at {instance.name}"
        seen.add(instance.name)
        flops.append(instance.name)
        net = instance.pins.get("SI")
        if net is None:
            return flops, inversions, None, f"{instance.name} has no SI connection"


def chain_end(netlist, chain):
    """The net that carries the chain to scan_out, and a note on any other driver of the port.
    Of several drivers, the one whose walk back passes the most scan flops is taken as the chain."""
    port = f"scan_out[{chain}]"
    drivers = netlist.drivers.get(port, [])
    if len(drivers) == 1:
        _, gate_drivers, parity = gate_netlist.through_buffers(netlist, port)
        if len(gate_drivers) == 1 and gate_drivers[0][0] != "port":
            instance = netlist.instances.get(gate_drivers[0][0])
            if instance is not None and gate_netlist.base_master(instance.master).startswith("AND2"):
                # the port gate passes the last stage while scan_en is 1
                if parity:
                    return port, f"{port} is an inverted copy of its gate {instance.name}"
                if not scan_enable_reached(netlist, instance.pins.get("B"), {}):
                    return port, f"{port} is gated by {instance.name}, whose other input is not scan_en"
                return instance.pins.get("A"), None
        return port, None
    if not drivers:
        return port, f"{port} has no driver"
    walks = []
    for name, _ in drivers:
        instance = netlist.instances[name]
        source = instance.pins.get("A")
        flops = trace_chain(netlist, source)[0] if source is not None else []
        walks.append((len(flops), instance, source))
    walks.sort(key=lambda walk: walk[0], reverse=True)
    others = [instance for _, instance, _ in walks[1:]] if walks[0][0] else [instance for _, instance, _ in walks]
    note = f"{port} has {len(drivers)} drivers: " + ", ".join(
        f"{instance.master} {instance.name} fed by {describe_source(netlist, instance)}" for instance in others)
    if walks[0][0] and walks[0][2] is not None:
        return walks[0][2], note
    return port, note


def describe_source(netlist, instance):
    net = instance.pins.get("A")
    if net is None:
        return "nothing"
    net, drivers, _ = gate_netlist.through_buffers(netlist, net)
    if len(drivers) != 1:
        return f"net {net} with {len(drivers)} drivers"
    name, pin = drivers[0]
    if name == "port":
        return f"port {net}"
    source = netlist.instances[name]
    return f"{source.master} {source.name}"


def clock_root(netlist, net, cache):
    start = net
    path = []
    for _ in range(32):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        net, drivers, _ = gate_netlist.through_buffers(netlist, net)
        if len(drivers) != 1:
            root = None
            break
        name, pin = drivers[0]
        if name == "port":
            root = net
            break
        instance = netlist.instances[name]
        if gate_netlist.base_master(instance.master).startswith("ICG"):
            net = instance.pins.get("CLK")
            continue
        root = None
        break
    else:
        root = None
    for item in path:
        cache[item] = root
    cache[start] = root
    return root


def scan_enable_reached(netlist, net, cache):
    if net not in cache:
        reached, drivers, parity = gate_netlist.through_buffers(netlist, net)
        cache[net] = reached == "scan_en" and parity == 0 and drivers == [("port", "scan_en")]
    return cache[net]


def structure(netlist, results):
    chains = {}
    for chain in range(CHAINS):
        end, note = chain_end(netlist, chain)
        results.record(f"scan_out[{chain}] driver", note is None, note or "one driver")
        flops, inversions, origin, problem = trace_chain(netlist, end)
        flops.reverse()
        if problem is None and origin != chain:
            problem = f"ends at scan_in[{origin}]"
        if problem is None and not flops:
            problem = "holds no flop"
        parity = (len(flops) + inversions) % 2
        detail = (f"{len(flops)} flops, {inversions} inverters outside the flops, "
                  f"{'inverting' if parity else 'non-inverting'}")
        if problem:
            detail = f"{problem} after {len(flops)} flops"
        results.record(f"chain {chain} trace", problem is None, detail)
        chains[chain] = {"end": end, "flops": flops, "parity": parity, "traced": problem is None}

    flops = [instance for instance in netlist.instances.values() if is_scan_flop(instance)]
    owner = {}
    repeated = []
    for chain, data in chains.items():
        for name in data["flops"]:
            if name in owner:
                repeated.append(name)
            owner[name] = chain
    outside = [instance.name for instance in flops if instance.name not in owner]
    results.record("every scan flop in one chain", not outside and not repeated,
                   f"{len(flops)} scan flops, {len(outside)} in no chain, {len(repeated)} in two"
                   + (f", for example {(outside + repeated)[0]}" if outside or repeated else ""))
    plain = [instance.name for instance in netlist.instances.values()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", gate_netlist.base_master(instance.master))]
    results.record("no register without scan", not plain,
                   f"{len(plain)} registers that are not SDFH" + (f", for example {plain[0]}" if plain else ""))

    clock_cache = {}
    enable_cache = {}
    for chain, data in chains.items():
        wrong_clock = [name for name in data["flops"]
                       if clock_root(netlist, netlist.instances[name].pins.get("CLK"), clock_cache) != CLOCKS[chain]]
        results.record(f"chain {chain} clock", not wrong_clock,
                       f"{len(wrong_clock)} flops not on {CLOCKS[chain]}"
                       + (f", for example {wrong_clock[0]}" if wrong_clock else ""))
    gates = [instance for instance in netlist.instances.values()
             if gate_netlist.base_master(instance.master).startswith("ICG")]
    no_enable = [instance.name for instance in flops + gates
                 if not scan_enable_reached(netlist, instance.pins.get("SE"), enable_cache)]
    results.record("scan flops and clock gates on scan_en", not no_enable,
                   f"{len(flops)} flops and {len(gates)} clock gates, {len(no_enable)} SE pins not buffered "
                   f"from scan_en" + (f", for example {no_enable[0]}" if no_enable else ""))

    lengths = [len(chains[chain]["flops"]) for chain in range(CORE_CHAINS)]
    spread = max(lengths) - min(lengths)
    results.record("core chains balanced", spread <= 1 and min(lengths) > 0,
                   f"lengths {min(lengths)} to {max(lengths)}")
    return chains


def patterns(cycles):
    generator = random.Random(SEED)
    columns = []
    for chain in range(CHAINS):
        bits = [generator.randrange(2) for _ in range(16)]
        bits += [(index + chain) % 2 for index in range(32)]
        bits += [generator.randrange(2) for _ in range(cycles - 48)]
        columns.append(bits)
    return columns


TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [16:0] scan_in = 17'd0;
  reg [16:0] pattern [0:{last}];
  integer cycle;
  integer file;
{declarations}
  lifou_sg dut (
{connections}
  );

  assign chain_end = {{{ends}}};
  assign macro_enable = {{{enables}}};

  // both clocks at the 100 MHz shift rate, a quarter period apart
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    $readmemb("{pattern_file}", pattern);
    file = $fopen("{sample_file}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #8 $fdisplay(file, "%b %b %b", scan_out, chain_end, macro_enable);
      #1;
    end
    $fclose(file);
    $display("shift done after %0d cycles", {cycles});
    $finish;
  end
endmodule
"""


def testbench(netlist, chains, work, cycles):
    declarations = []
    connections = []
    for name, direction in netlist.ports.items():
        width = netlist.widths.get(name)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if name in ("core_clk", "ring_clk", "scan_en", "scan_in"):
            pass
        elif direction == "input":
            declarations.append(f"  wire {range_text}{name} = '0;")
        else:
            declarations.append(f"  wire {range_text}{name};")
        connections.append(f"    .{name}({name})")
    ends = [f"dut.{verilog_name(chains[chain]['end'])}" if chains[chain]["end"] != f"scan_out[{chain}]"
            else f"scan_out[{chain}]" for chain in reversed(range(CHAINS))]
    macros = [instance for instance in netlist.instances.values() if instance.master.startswith("fakeram")]
    enables = [f"dut.{verilog_name(instance.pins['ce_in'])}" if not instance.pins["ce_in"].startswith("1'b")
               else instance.pins["ce_in"] for instance in reversed(macros)]
    declarations.append(f"  wire [{CHAINS - 1}:0] chain_end;")
    declarations.append(f"  wire [{max(len(enables), 1) - 1}:0] macro_enable;")
    if not enables:
        enables = ["1'b0"]
    text = TESTBENCH.format(last=cycles - 1, cycles=cycles, declarations="\n".join(declarations),
                            connections=",\n".join(connections), ends=", ".join(ends),
                            enables=", ".join(enables), pattern_file=work / "pattern.txt",
                            sample_file=work / "samples.txt")
    path = work / "scan_shift_tb.v"
    path.write_text(text)
    return path, len(macros)


def fit(observed, columns):
    """The scan input, length and parity that best explain observed:
    (share wrong, mismatches, window, chain, length, parity)."""
    cycles = len(observed)
    values = int("".join("1" if bit == "1" else "0" for bit in reversed(observed)), 2)
    unknown = int("".join("0" if bit in "01" else "1" for bit in reversed(observed)), 2)
    best = None
    for chain, pattern in enumerate(columns):
        sent = int("".join(str(bit) for bit in reversed(pattern[:cycles])), 2)
        for length in range(1, cycles - MINIMUM_WINDOW + 2):
            size = cycles - length + 1
            mask = (1 << size) - 1
            for parity in (0, 1):
                wrong = ((values >> (length - 1)) ^ sent ^ (mask if parity else 0)) | (unknown >> (length - 1))
                mismatches = (wrong & mask).bit_count()
                candidate = (mismatches / size, mismatches, size, chain, length, parity)
                if best is None or candidate < best:
                    best = candidate
    return best


def simulate(netlist, chains, work, results):
    work.mkdir(parents=True, exist_ok=True)
    longest = max(len(data["flops"]) for data in chains.values())
    cycles = longest + EXTRA_CYCLES
    columns = patterns(cycles)
    with (work / "pattern.txt").open("w") as out:
        for cycle in range(cycles):
            out.write("".join(str(columns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    bench, macro_count = testbench(netlist, chains, work, cycles)
    models = gate_netlist.model_library(work / "models", gate_netlist.flavours_used(netlist))

    started = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", str(bench),
               str(netlist.path)] + [str(path) for path in models]
    status, output = gate_netlist.run(command, COMPILE_TIMEOUT, work / "compile.log")
    compiled = time.time() - started
    if status != 0:
        results.record("simulation", False, f"iverilog failed ({output.strip().splitlines()[-1:]}), "
                       f"log {work / 'compile.log'}")
        return
    status, output = gate_netlist.run(["vvp", "-n", str(work / "scan_shift.vvp")], RUN_TIMEOUT,
                                      work / "run.log")
    ran = time.time() - started - compiled
    if status != 0 or "shift done" not in (output or ""):
        results.record("simulation", False, f"vvp failed or stopped early, log {work / 'run.log'}")
        return
    try:
        samples = [line.split() for line in (work / "samples.txt").read_text().splitlines()]
    except OSError as error:
        results.record("simulation", False, str(error))
        return
    if len(samples) != cycles or any(len(sample) != 3 for sample in samples):
        results.record("simulation", False, f"{len(samples)} samples of {cycles} cycles")
        return
    results.record("simulation", True, f"{cycles} shift cycles, compile {compiled:.0f} s, run {ran:.0f} s")

    for chain in range(CHAINS):
        index = CHAINS - 1 - chain
        data = chains[chain]
        length = len(data["flops"])
        probes = [("port", [sample[0][index] for sample in samples])]
        if data["end"] != f"scan_out[{chain}]":
            probes.append(("chain end", [sample[1][index] for sample in samples]))
        for label, observed in probes:
            key = f"chain {chain} shift at {label}"
            if not data["traced"] or length == 0 or cycles - length + 1 < MINIMUM_WINDOW:
                expected_ok = False
                detail = "no traced length to check against"
                window = observed
            else:
                window = observed[length - 1:]
                expected = [str(bit ^ data["parity"]) for bit in columns[chain][:cycles - length + 1]]
                wrong = sum(1 for seen, sent in zip(window, expected) if seen != sent)
                unknown = sum(1 for seen in window if seen not in "01")
                expected_ok = wrong == 0
                detail = (f"{len(window)} bits after {length} cycles, {wrong} wrong"
                          + (f" ({unknown} unknown)" if unknown else ""))
            if not expected_ok:
                _, mismatches, size, source, best_length, parity = fit(observed, columns)
                detail += (f"; best fit scan_in[{source}] through {best_length} stages, "
                           f"{'inverting' if parity else 'non-inverting'}, {mismatches} of {size} wrong")
            results.record(key, expected_ok, detail)

    enabled = sum(1 for sample in samples if any(bit != "0" for bit in sample[2][-max(macro_count, 1):]))
    results.record("macros idle in shift", macro_count > 0 and enabled == 0,
                   f"{macro_count} macros, chip enable not 0 in {enabled} of {cycles} cycles")


def analyse(path):
    results = Results()
    try:
        netlist = gate_netlist.Netlist(path)
    except gate_netlist.NetlistError as error:
        results.record("netlist", False, str(error))
        return results, None, None
    results.record("netlist", netlist.top == "lifou_sg", f"module {netlist.top}, {len(netlist.instances)} instances")
    try:
        chains = structure(netlist, results)
    except gate_netlist.NetlistError as error:
        results.record("chains", False, str(error))
        return results, None, None
    return results, chains, netlist


def report(results, label):
    for key, (passed, detail) in results.checks.items():
        print(f"{label}: {'ok  ' if passed else 'MISS'} {key}: {detail}")


def mutant(netlist, chains, work, kind):
    """A copy of the netlist with one link of a traced chain cut (SI tied low) or crossed into
    the next chain."""
    candidates = [chain for chain in range(CORE_CHAINS) if chains[chain]["traced"]]
    if not candidates:
        return None, "no traced chain to change"
    chain = candidates[len(candidates) // 2]
    neighbour = (chain + 1) % CORE_CHAINS
    position = len(chains[chain]["flops"]) // 2
    flop = chains[chain]["flops"][position]
    if kind == "cut":
        new_net = "1'b0"
        change = f"chain {chain}: SI of {flop} (stage {position}) tied low"
    else:
        source = chains[neighbour]["flops"][min(position, len(chains[neighbour]["flops"])) - 1]
        new_net = verilog_name(netlist.instances[source].pins["QN"])
        change = f"chain {chain}: SI of {flop} (stage {position}) taken from {source} of chain {neighbour}"
    text = netlist.path.read_text()
    start = re.search(rf"\s{re.escape(flop)}\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\(\s*(.*?)\s*\)", lambda _: f".SI({new_net})", text[start:end], count=1,
                       flags=re.S)
    target = Path(work) / f"mutant_{kind}.v"
    target.write_text(text[:start] + statement + text[end:])
    return target, change


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation in Icarus Verilog through every chain of a lifou_sg gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--selftest", action="store_true",
                        help="also run a copy with one chain link cut and one crossed, which must fail")
    parser.add_argument("--work", help="folder for the simulation files, kept after the run")
    arguments = parser.parse_args()

    started = time.time()
    temporary = None
    if arguments.work:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
    else:
        temporary = tempfile.TemporaryDirectory(prefix="scan_shift_")
        work = Path(temporary.name)

    results, chains, netlist = analyse(arguments.netlist)
    runs = {"netlist": (results, chains, netlist)}
    changes = {}
    if arguments.selftest and chains is not None:
        for kind in ("cut", "crossed"):
            mutant_path, change = mutant(netlist, chains, work, kind)
            changes[kind] = change
            if mutant_path is not None:
                runs[kind] = analyse(mutant_path)

    # the copies simulate alongside the netlist, one thread each
    with ThreadPoolExecutor(max_workers=3) as pool:
        for future in [pool.submit(simulate, run[2], run[1], work / label, run[0])
                       for label, run in runs.items() if run[2] is not None]:
            future.result()

    report(results, "netlist")
    lengths = ", ".join(f"{chain}:{len(chains[chain]['flops'])}{'i' if chains[chain]['parity'] else ''}"
                        for chain in range(CHAINS)) if chains else "none"
    print(f"netlist: chain lengths (i inverting) {lengths}")
    misses = results.misses()
    passed = not misses
    print(f"scan shift: {'PASS' if passed else 'FAIL'} on {arguments.netlist}"
          + (f", {len(misses)} misses: {', '.join(misses)}" if misses else ""))

    if arguments.selftest:
        selftest_passed = chains is not None and len(runs) == 3
        for kind, change in changes.items():
            if kind not in runs:
                print(f"self-test {kind}: cannot be made, {change}")
                continue
            mutant_results = runs[kind][0]
            added = [key for key in mutant_results.misses() if key in results.checks and results.checks[key][0]]
            for key in added:
                print(f"self-test {kind}: MISS {key}: {mutant_results.checks[key][1]}")
            caught = bool(added)
            selftest_passed &= caught
            print(f"self-test {kind}: {change}; "
                  + (f"caught by {len(added)} checks that pass on the netlist" if caught
                     else "NOT caught, no check that passes on the netlist misses on the copy"))
        print(f"scan shift self-test: {'PASS' if selftest_passed else 'FAIL'}")
        passed &= selftest_passed

    if temporary:
        temporary.cleanup()
    print(f"scan shift: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
