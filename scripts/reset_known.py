#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

REPOSITORY = gate_netlist.REPOSITORY
TESTBENCH = REPOSITORY / "tests" / "reset_known_tb.sv"
COMPILE_TIMEOUT = 300
RUN_TIMEOUT = 300
PORT_MISSES = re.compile(r"^PORT (\w+) misses (\d+) last (\S+)$", re.M)
SUMMARY = re.compile(r"RESET KNOWN core samples (\d+), ring samples (\d+), misses (\d+) \((\d+) in reset\)")

# core and ring reset lengths in cycles of their own clocks; the specification sets no minimum,
# so the shortest reset is run as well as a long one
RESETS = {"long reset": (16, 8), "one-cycle reset": (1, 1)}


def sources(design):
    if design == "rtl":
        description = json.loads((REPOSITORY / "design.json").read_text())
        files = [REPOSITORY / name for name in description["files"]]
        return files + sorted((REPOSITORY / "tb" / "models").glob("*.sv")), None
    netlist = gate_netlist.Netlist(design)
    return [Path(design)], netlist


def compile_bench(files, work, label):
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "reset_known.vvp"), "-s", "reset_known_tb",
               str(TESTBENCH)] + [str(path) for path in files]
    status, output = gate_netlist.run(command, COMPILE_TIMEOUT, work / "compile.log")
    if status == 0:
        return True, [f"{label}: compiled in {time.time() - started:.0f} s"]
    errors = [line for line in (output or "").splitlines()
              if "error" in line.lower() or "assert" in line.lower() or "timed out" in line]
    return False, [f"{label}: cannot compile ({status})"] + [f"{label}:   {line}" for line in errors[:5]]


def run_bench(work, label, resets):
    """Returns (passed, lines of the report, misses by port)."""
    started = time.time()
    core_cycles, ring_cycles = resets
    log = work / f"run_{core_cycles}_{ring_cycles}.log"
    command = ["vvp", "-n", str(work / "reset_known.vvp"), f"+core_reset_cycles={core_cycles}",
               f"+ring_reset_cycles={ring_cycles}"]
    status, output = gate_netlist.run(command, RUN_TIMEOUT, log)
    lines = [f"{label}: {line}" for line in (output or "").splitlines() if line.startswith("MISS")]
    summary = SUMMARY.search(output or "")
    if status != 0 or summary is None:
        return False, lines + [f"{label}: simulation did not finish ({status})"], {}
    by_port = {}
    for port, count, last in PORT_MISSES.findall(output):
        by_port[port] = int(count)
        if int(count):
            lines.append(f"{label}: {port} missed in {count} samples, last value {last} (binary)")
    core_samples, ring_samples, misses, reset_misses = map(int, summary.groups())
    lines.append(f"{label}: {core_samples} core and {ring_samples} ring samples, {misses} misses "
                 f"({reset_misses} while in reset), run {time.time() - started:.0f} s")
    return misses == 0 and core_samples > 0 and ring_samples > 0, lines, by_port


def output_register(netlist, port):
    net, drivers, _ = gate_netlist.through_buffers(netlist, port)
    if len(drivers) != 1 or drivers[0][0] == "port":
        return None
    instance = netlist.instances[drivers[0][0]]
    if drivers[0][1] not in ("QN", "Q") or "D" not in instance.pins:
        return None
    return instance


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def mutant(netlist, port, work):
    """A copy in which the register behind port keeps its power-up value. Its D pin takes its own
    state, so both its reset and its load are gone."""
    register = output_register(netlist, port)
    if register is None:
        return None, f"no register found behind {port}"
    hold = "selftest_hold"
    if "QN" in register.pins:
        extra = f" INVx1_ASAP7_75t_R selftest_hold_inverter (.A({verilog_name(register.pins['QN'])}), .Y({hold}));\n"
    else:
        extra = f" BUFx2_ASAP7_75t_R selftest_hold_buffer (.A({verilog_name(register.pins['Q'])}), .Y({hold}));\n"
    text = netlist.path.read_text()
    start = re.search(rf"\s{re.escape(register.name)}\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\.D\(\s*(.*?)\s*\)", f".D({hold})", text[start:end], count=1, flags=re.S)
    header = text.index(";", text.index("module")) + 1
    closing = text.rindex("endmodule")
    text = (text[:header] + f"\n wire {hold};" + text[header:start] + statement + text[end:closing] + extra
            + text[closing:])
    work.mkdir(parents=True, exist_ok=True)
    target = work / f"mutant_{port}.v"
    target.write_text(text)
    return target, f"{register.master} {register.name} behind {port} holds its power-up value"


def check(files, work, label, resets):
    compiled, lines = compile_bench(files, work, label)
    if not compiled:
        return False, lines, {}
    passed, run_lines, by_port = run_bench(work, label, resets)
    return passed, lines + run_lines, by_port


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation in Icarus Verilog of lifou_sg outputs after both resets")
    parser.add_argument("design", help="rtl, or a gate-level netlist")
    parser.add_argument("--selftest", action="store_true",
                        help="also run copies in which one valid register has no reset, which must fail")
    parser.add_argument("--work", help="folder for the simulation files, kept after the run")
    arguments = parser.parse_args()

    started = time.time()
    temporary = None
    if arguments.work:
        work = Path(arguments.work)
    else:
        temporary = tempfile.TemporaryDirectory(prefix="reset_known_")
        work = Path(temporary.name)

    try:
        files, netlist = sources(arguments.design)
    except (gate_netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"design: {error}")
        print("reset known: FAIL")
        return 1
    models = []
    if netlist is not None:
        models = gate_netlist.model_library(work / "models", gate_netlist.flavours_used(netlist))

    mutants = {}
    if arguments.selftest and netlist is not None:
        for port in ("desc_out_valid", "ring_out_valid"):
            mutants[port] = mutant(netlist, port, work / port)

    # the design compiles once and runs each reset length, the copies run alongside
    passed, lines = compile_bench(files + models, work / "design", "design")
    with ThreadPoolExecutor(max_workers=4) as pool:
        runs = {label: pool.submit(run_bench, work / "design", f"design, {label}", resets)
                for label, resets in RESETS.items()} if passed else {}
        checks = {port: pool.submit(check, [path] + models, work / port, f"self-test {port}", RESETS["long reset"])
                  for port, (path, _) in mutants.items() if path is not None}
        base_misses = {}
        for label, future in runs.items():
            run_passed, run_lines, by_port = future.result()
            passed &= run_passed
            lines += run_lines
            if label == "long reset":
                base_misses = by_port
        print("\n".join(lines))
        print(f"reset known: {'PASS' if passed else 'FAIL'} on {arguments.design}")

        if arguments.selftest:
            selftest_passed = netlist is not None and len(checks) == 2
            if netlist is None:
                print("self-test: needs a gate-level netlist")
            for port, (path, change) in mutants.items():
                if path is None:
                    print(f"self-test {port}: cannot be made, {change}")
                    continue
                mutant_passed, mutant_lines, mutant_misses = checks[port].result()
                print("\n".join(line for line in mutant_lines if not line.startswith(f"self-test {port}: MISS")))
                caught = not mutant_passed and mutant_misses.get(port, 0) > base_misses.get(port, 0)
                selftest_passed &= caught
                print(f"self-test {port}: {change}; {'caught' if caught else 'NOT caught'}")
            print(f"reset known self-test: {'PASS' if selftest_passed else 'FAIL'}")
            passed &= selftest_passed

    if temporary:
        temporary.cleanup()
    print(f"reset known: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
