import argparse
import fnmatch
import json
import sys
import tomllib

KINDS = ("added", "removed", "resized", "moved")
CLOCK_BUFFERS = "clkbuf_*"
COMMENT = "# written by scripts/frozen_except.py from the ECO's change list"


class BadInput(Exception):
    pass


def read_changes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2 or not lines[0].startswith("# start_instances "):
        raise BadInput(f"{path} does not begin with the start's instance count")
    if lines[1].split("\t")[:2] != ["instance", "kind"]:
        raise BadInput(f"{path} has no column heading")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in KINDS:
            raise BadInput(f"{path} line {number} is not a change: {line[:80]}")
        rows.append(fields)
    return rows


def resized_in_place(rows):
    """Clock tree buffers with a resized row and neither a moved nor a removed one."""
    resized = {row[0] for row in rows if row[1] == "resized"}
    displaced = {row[0] for row in rows if row[1] in ("moved", "removed")}
    return sorted(name for name in resized - displaced if fnmatch.fnmatchcase(name, CLOCK_BUFFERS))


def except_line(names):
    return "except = [" + ", ".join(json.dumps(name) for name in names) + "]"


def committed_except(path):
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BadInput(f"cannot read {path}: {error}")
    names = config.get("frozen", {}).get("except")
    if not isinstance(names, list):
        raise BadInput(f"{path} has no except list in [frozen]")
    return names


def compare(committed, listed):
    missing = sorted(set(listed) - set(committed))
    extra = sorted(set(committed) - set(listed))
    words = []
    if missing:
        words.append(f"{len(missing)} resized in place but not excepted ({', '.join(missing[:5])})")
    if extra:
        words.append(f"{len(extra)} excepted but not resized in place ({', '.join(extra[:5])})")
    if len(committed) != len(set(committed)):
        words.append("a name is listed twice")
    return "; ".join(words)


def write(path, names):
    lines = open(path).read().split("\n")
    table = None
    found = []
    for number, line in enumerate(lines):
        if line.startswith("["):
            table = line.strip()
        elif table == "[frozen]" and line.startswith("except ="):
            found.append(number)
    if len(found) != 1 or lines[found[0] - 1] != COMMENT:
        raise BadInput(f"{path} needs exactly one except line in [frozen], below the line '{COMMENT}'")
    lines[found[0]] = except_line(names)
    open(path, "w").write("\n".join(lines))


parser = argparse.ArgumentParser(description="the B0 frozen check's except list from the ECO's change list")
parser.add_argument("changes", help="the ECO's change list (changes.tsv)")
parser.add_argument("config", help="B0's sign-off configuration")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--write", action="store_true", help="write the except list into the configuration")
action.add_argument("--check", action="store_true", help="fail when the configuration's except list differs")
parser.add_argument("--selftest", action="store_true", help="also judge a wrong except list, which must fail")
arguments = parser.parse_args()

try:
    rows = read_changes(arguments.changes)
    names = resized_in_place(rows)
    for name in sorted({row[0] for row in rows if row[1] in ("moved", "removed")}):
        if fnmatch.fnmatchcase(name, CLOCK_BUFFERS):
            print(f"frozen except: {name} is moved or removed, so the frozen check will report it")
    if arguments.write:
        write(arguments.config, names)
        print(f"frozen except: {len(names)} clock tree buffers resized in place written to {arguments.config}")
        sys.exit(0)
    committed = committed_except(arguments.config)
    fault = compare(committed, names)
    if arguments.selftest:
        wrong = committed[1:] if committed else ["clkbuf_selftest"]
        if not compare(wrong, names):
            fault = fault or "the self-test's wrong list was not caught"
        rows = [["clkbuf_a", "resized", "BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R", "0 0 R0", "0 0 R0"],
                ["clkbuf_b", "resized", "BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R", "0 0 R0", "54 0 R0"],
                ["clkbuf_b", "moved", "BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R", "0 0 R0", "54 0 R0"],
                ["_123_", "resized", "NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "0 0 R0", "0 0 R0"]]
        if resized_in_place(rows) != ["clkbuf_a"]:
            fault = fault or "the self-test's change list gave the wrong buffers"
except BadInput as error:
    print(f"frozen except FAIL: {error}")
    sys.exit(1)

if fault:
    print(f"frozen except FAIL: {arguments.config} against {arguments.changes}: {fault}")
    print(f"frozen except: run python3 scripts/frozen_except.py {arguments.changes} {arguments.config} --write and commit")
    sys.exit(1)
print(f"frozen except PASS: {len(names)} clock tree buffers resized in place, as {arguments.config} lists them")
