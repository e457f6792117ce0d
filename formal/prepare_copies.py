#!/usr/bin/env python3
import argparse
import pathlib
import re

# Each broken copy is the converted unit with one text replaced, which must occur exactly once.
BROKEN = {
    "lsg_engine": {
        "host": ("    host_index[0] <= hash0;\n    host_index[1] <= hash1;\n",
                 "    if (host_load) begin\n      host_index[0] <= hash0;\n      host_index[1] <= hash1;\n    end\n"),
        "ways": ("      .index0 (hashed[0]),\n      .index1 (hashed[1])\n",
                 "      .index0 (hashed[1]),\n      .index1 (hashed[0])\n"),
        "start": ("            current <= 1'b0;\n", "            current <= 1'b1;\n"),
    },
    "lsg_stash": {
        "ways": ("s7_write ? s7_index[0] : aux_index[0];\n", "s7_write ? s7_index[1] : aux_index[0];\n"),
        "side": ("s7_write ? s7_index[1] : aux_index[1];\n", "s7_index[1];\n"),
    },
}

GATE = re.compile(r"\n\s*lsg_icg (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(([^;]*?)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);")


def convert(text):
    # The solver has one clock, so every clock gate becomes an enable of the registers behind it,
    # opened by the test enable as the gate is.
    gates = {}

    def cut(match):
        gates[match.group(3)] = match.group(2)
        return "\n"

    text = GATE.sub(cut, text)
    for clock, enable in gates.items():
        text, count = re.subn(r"always_ff @\(posedge %s\) begin" % clock,
                              "always_ff @(posedge clk) if ((%s) | scan_en) begin" % enable, text)
        if count != 1:
            raise SystemExit(f"{clock}: {count} registers, expected 1")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    for unit, copies in BROKEN.items():
        text = convert((args.rtl / f"{unit}.sv").read_text())
        (args.out / f"{unit}.sv").write_text(text)
        for name, (old, new) in copies.items():
            if text.count(old) != 1:
                raise SystemExit(f"{unit} broken copy {name}: text found {text.count(old)} times")
            (args.out / f"{unit}_broken_{name}.sv").write_text(text.replace(old, new))
            print(f"{unit}_broken_{name}.sv")


if __name__ == "__main__":
    main()
