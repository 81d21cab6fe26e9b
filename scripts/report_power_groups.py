#!/usr/bin/env python3
# Power by group

import argparse
import collections
import csv
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ASYNC")
CLOCK_CELLS = ("ICG",)
CLOCK_TREE = ("clkbuf", "clkload", "clkinv")
MACROS = ("tea_lane", "fakeram_256x128")
SPARE = re.compile(r"spare_\d+_[a-z0-9]+_\d+$")
FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"report_power_groups: FAIL: {message}")
    sys.exit(1)


def bank_of(instance):
    # Strip bit indices, array indices and the register suffix that synthesis adds
    name = re.match(r"[^$]*", instance).group(0)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"(\.|_)?\d+_?$", "", name)
    return name


def unit_of(bank, depth):
    parts = bank.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            fail(f"{path}: header is {header}, expected {FIELDS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power value in {row}")
            rows.append((row[0], row[1], values[3]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    density = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        # Pin lines come first, and the loop that applies them follows
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                if density:
                    break
                fail(f"{path}:{number}: unparsed line")
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            density[name] = float(match.group(2))
    return density


def enable_rates(density):
    # A gate's enable rate is the toggle rate of its gated clock over that of its clock
    rates = collections.defaultdict(list)
    for pin, value in density.items():
        if not pin.endswith(".u_icg.GCLK"):
            continue
        gate = pin[: -len(".u_icg.GCLK")]
        clock = density.get(f"{gate}.u_icg.CLK")
        if not clock:
            fail(f"no activity on the clock pin of {gate}")
        bank = re.sub(r"\[\d+\]", "", gate)
        rates[bank].append(value / clock)
    if not rates:
        fail("no clock gate in the activity")
    return rates


def main():
    parser = argparse.ArgumentParser(description="Group the power of sign-off's instance table")
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--banks", type=int, default=0, help="list this many register banks")
    parser.add_argument("--activity", help="activity.tcl of sign-off's workload run, for the gates' enable rates")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    # Sort each instance into its group
    groups = collections.defaultdict(lambda: [0, 0.0])
    banks = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for instance, cell, power in rows:
        total += power
        if SPARE.match(instance):
            key = "spare cells"
        elif cell.startswith(MACROS):
            key = f"macro {cell}"
        elif cell.startswith(SEQUENTIAL):
            bank = bank_of(instance)
            banks[bank][0] += 1
            banks[bank][1] += power
            key = f"registers {unit_of(bank, arguments.depth)}"
        elif cell.startswith(CLOCK_CELLS):
            key = "clock gates"
        elif instance.startswith(CLOCK_TREE):
            key = "clock tree"
        else:
            key = "logic"
        groups[key][0] += 1
        groups[key][1] += power

    # Print groups, then banks
    print(f"{'group':48s} {'cells':>7s} {'mW':>8s}")
    for key, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{key:48s} {count:7d} {power * 1e3:8.3f}")
    print(f"{'total':48s} {len(rows):7d} {total * 1e3:8.3f}")
    if arguments.banks:
        print()
        print(f"{'register bank':48s} {'flops':>7s} {'mW':>8s}")
        for bank, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1])[: arguments.banks]:
            print(f"{bank:48s} {count:7d} {power * 1e3:8.3f}")


    if arguments.activity:
        rates = enable_rates(read_activity(arguments.activity))
        print()
        print(f"{'clock gates':48s} {'gates':>7s} {'enable':>8s}")
        for bank, values in sorted(rates.items()):
            print(f"{bank:48s} {len(values):7d} {100.0 * sum(values) / len(values):7.2f}%")


if __name__ == "__main__":
    main()
