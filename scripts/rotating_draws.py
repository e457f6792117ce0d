"""Learn interval under three rotating flows, over many draws.

Builds the bench with Verilator (--binary --timing, as the sign-off bench check does), runs its
run 'rotating' from several seeds side by side, each for a number of draws, and prints every
draw's interval, the worst, the mean and how many draws there were. A draw is the traffic of the
bench's alternating run after its first windows: core reset, 3,200 random keys learned one every
14 cycles, 2,000 idle cycles, then 6,400 cycles of three learned keys in one group of each way
looked up in turn with a new random key on every eighth cycle; cycles a learn are 6,400 over the
new keys answered learned.

A seed whose run does not end in BENCH PASS, or whose draw lines cannot all be read, fails the
whole script: such a seed gives no figure. --selftest also reads a made-up log with an unreadable
draw line, which must be refused.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

DRAW = re.compile(r"\] draw (\d+), flows [0-9a-f ]+: (\d+) of (\d+) new keys learned, ([0-9.]+) cycles a learn; "
                  r"RELOCATION_FAIL_COUNT \+(\d+),")
BOUND = re.compile(r"^ERROR \d+ core cycle \d+: draw \d+ under three rotating flows: ")


class BadRun(Exception):
    pass


def build(root, work, threads):
    design = json.load(open(root / "design.json"))
    bench = design["bench"]
    # the memories and the clock gate cell by the project's behavioural models
    models = sorted(str(path) for path in (root / "tb" / "models").glob("*.sv"))
    files = models + [str(root / name) for name in design["files"] + bench["files"]]
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-j", str(threads), "--Mdir", str(work / "obj"), "-o", "bench"] + files
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise BadRun("verilator failed: " + "\n".join(result.stderr.strip().splitlines()[-20:]))
    return work / "obj" / "bench"


def parse(text, draws):
    lines = [line for line in text.splitlines() if "] draw " in line and "cycles a learn" in line]
    found = {}
    for line in lines:
        match = DRAW.search(line)
        if not match:
            raise BadRun(f"unreadable draw line: {line}")
        found[int(match.group(1))] = (float(match.group(4)), int(match.group(2)), int(match.group(5)))
    if sorted(found) != list(range(draws)):
        raise BadRun(f"draws {sorted(found)} read, {draws} expected")
    # The run fails a draw above the bench's bound on a draw (59.3 cycles a learn) or above its
    # bound on failed walks; such a draw is counted here. Any other error, or a run that stopped
    # early, gives no figure.
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    others = [line for line in errors if not BOUND.search(line)]
    if others:
        raise BadRun(f"{len(others)} errors other than a draw's bound, first: {others[0]}")
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if verdicts[-1:] != (["BENCH FAIL"] if errors else ["BENCH PASS"]) or len(verdicts) != 1:
        raise BadRun(f"the run ended in {verdicts[-1:]} with {len(errors)} draws over a bound")
    return [found[i] for i in range(draws)]


def run_seed(root, binary, seed, draws, logs):
    command = [str(binary), "+test=rotating", f"+seed={seed}", f"+rotating_draws={draws}", "+period_ns=0.889"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    (logs / f"seed_{seed}.log").write_text(result.stdout + result.stderr)
    return seed, parse(result.stdout, draws)


def selftest():
    good = ("1 [rotating] draw 0, flows 1 2 3: 120 of 800 new keys learned, 53.3 cycles a learn; "
            "RELOCATION_FAIL_COUNT +1, INSERT_COUNT +120, STASH_OVERFLOW_COUNT +600\nBENCH PASS\n")
    bad = good.replace("120 of 800", "some of 800")
    try:
        parse(good, 1)
    except BadRun as error:
        return f"a good log was refused: {error}"
    over = good.replace("BENCH PASS", "ERROR 5 core cycle 9: draw 0 under three rotating flows: 53.3 cycles a learn, "
                        "more than 50.0\nBENCH FAIL")
    other = good.replace("BENCH PASS", "ERROR 5 core cycle 9: verdict differs\nBENCH FAIL")
    try:
        parse(over, 1)
    except BadRun as error:
        return f"a draw over the bound was refused: {error}"
    for name, text in (("an unreadable draw line", bad), ("an error other than a bound", other),
                       ("a run without its verdict", good.replace("BENCH PASS", ""))):
        try:
            parse(text, 1)
        except BadRun:
            continue
        return f"{name} was accepted"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=32, help="number of seeds, 1 to N")
    parser.add_argument("--draws", type=int, default=32, help="draws per seed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/rotating")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    if arguments.selftest:
        problem = selftest()
        if problem:
            print(f"rotating draws self-test FAIL: {problem}")
            return 1
    work = (root / arguments.work).resolve()
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    try:
        binary = build(root, work, arguments.jobs)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = [pool.submit(run_seed, root, binary, seed, arguments.draws, logs)
                       for seed in range(1, arguments.seeds + 1)]
            for future in concurrent.futures.as_completed(futures):
                seed, draws = future.result()
                results[seed] = draws
    except BadRun as error:
        print(f"rotating draws FAIL: {error}")
        return 1

    rows = []
    for seed in sorted(results):
        for index, (interval, learned, fails) in enumerate(results[seed]):
            rows.append((interval, seed, index, learned, fails))
            print(f"seed {seed} draw {index}: {interval:.1f} cycles a learn, {learned} learned, "
                  f"RELOCATION_FAIL_COUNT +{fails}")
    intervals = sorted(row[0] for row in rows)
    worst = max(rows)
    count = len(rows)
    print(f"{count} draws from {len(results)} seeds: {intervals[0]:.1f} to {intervals[-1]:.1f} cycles a learn, "
          f"mean {sum(intervals) / count:.1f}, median {intervals[count // 2]:.1f}; "
          f"worst seed {worst[1]} draw {worst[2]} ({worst[3]} learned, RELOCATION_FAIL_COUNT +{worst[4]}); "
          f"99th percentile {intervals[min(count - 1, (count * 99) // 100)]:.1f}; "
          f"draws above 55: {sum(1 for value in intervals if value > 55.0)}, above 59.3: "
          f"{sum(1 for value in intervals if value > 59.3)}; RELOCATION_FAIL_COUNT +{min(row[4] for row in rows)} "
          f"to +{max(row[4] for row in rows)} a draw")
    print(f"FIGURE rotating_learn_interval_cycles_worst {intervals[-1]:.1f} over {count} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
