import argparse
import json
import sys

# The statement of work's learn rate, one learn per 32 cycles with lookups at full rate, also for
# three flows that rotate cycle by cycle in the same groups. The bench's alternating run prints
# that interval, and the sign-off run records it as a figure without a bar of its own.
FIGURE = "bench_rotating_learn_interval_cycles"


class BadInput(Exception):
    pass


def read_figure(path, name):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise BadInput(f"cannot read {path}: {error}")
    bench = report.get("checks", {}).get("bench")
    if not bench or bench.get("status") != "pass":
        raise BadInput(f"{path} has no bench check that passed")
    figure = report.get("figures", {}).get(name)
    if figure is None:
        figure = bench.get("figures", {}).get(name)
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        raise BadInput(f"{path} gives no {name}")
    return value


def judge(value, limit):
    if value <= 0:
        raise BadInput(f"an interval of {value} cycles")
    return value <= limit, f"{value:.1f} cycles a learn (at most {limit:g})"


parser = argparse.ArgumentParser(description="learn interval under three rotating flows")
parser.add_argument("report", help="report.json of a sign-off run that ran the bench")
parser.add_argument("--limit", type=float, default=32.0, help="cycles a learn")
parser.add_argument("--selftest", action="store_true", help="also judge an interval over the limit, which must fail")
arguments = parser.parse_args()

try:
    value = read_figure(arguments.report, FIGURE)
    passed, words = judge(value, arguments.limit)
    if arguments.selftest and judge(arguments.limit + 0.1, arguments.limit)[0]:
        print("learn rate self-test: an interval over the limit was not caught")
        passed = False
except BadInput as error:
    print(f"learn rate FAIL: {error}")
    sys.exit(1)

print(f"learn rate {'PASS' if passed else 'FAIL'}: {FIGURE} {words}, from {arguments.report}")
sys.exit(0 if passed else 1)
