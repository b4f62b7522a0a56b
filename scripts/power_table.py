"""Sum sign-off's per-instance power (power/instances.tsv) by unit and by instance kind."""

import argparse
import collections
import csv
import re
import sys

KINDS = [
    ("SRAM macro", lambda name, cell: cell.startswith("fakeram")),
    ("slice", lambda name, cell: cell == "mee_slice"),
    ("spare cell", lambda name, cell: name.startswith("spare_")),
    ("clock gate", lambda name, cell: cell.startswith("ICG")),
    ("clock buffer", lambda name, cell: name.startswith("clkbuf_") or name.startswith("clkload")),
    ("flop or latch", lambda name, cell: re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None),
    ("hold buffer", lambda name, cell: name.startswith("hold")),
    ("repair buffer", lambda name, cell: re.match(r"(rebuffer|input|output|remap|load_slew|split|max_cap|wire)\d", name) is not None),
    ("tap, fill or tie", lambda name, cell: re.match(r"(TAP|FILLER|DECAP|TIE)", cell) is not None),
    ("logic", lambda name, cell: True),
]


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    raise AssertionError(name)


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith("spare_"):
            return "(spare bank)"
        return "(flattened or inserted)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read(path):
    rows = []
    with open(path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"{path}: header {reader.fieldnames} lacks {sorted(expected)}")
        for line, row in enumerate(reader, start=2):
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: unparsed row {row}")
            rows.append((row["instance"], row["cell"], values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def table(title, groups, total):
    lines = [title, "", "| group | instances | internal | switching | leakage | total mW | share |",
             "| --- | ---: | ---: | ---: | ---: | ---: | ---: |"]
    for group, (count, values) in sorted(groups.items(), key=lambda item: -item[1][1][3]):
        lines.append(f"| {group} | {count} | {values[0] * 1e3:.3f} | {values[1] * 1e3:.3f} | "
                     f"{values[2] * 1e3:.3f} | {values[3] * 1e3:.3f} | {100 * values[3] / total:.1f}% |")
    lines.append(f"| all | {sum(count for count, _ in groups.values())} | | | | {total * 1e3:.3f} | |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="a sign-off run's power/instances.tsv")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    arguments = parser.parse_args()

    rows = read(arguments.instances)
    by_unit = collections.defaultdict(lambda: [0, [0.0] * 4])
    by_kind = collections.defaultdict(lambda: [0, [0.0] * 4])
    total = 0.0
    for name, cell, values in rows:
        for groups, key in ((by_unit, unit_of(name, arguments.depth)), (by_kind, kind_of(name, cell))):
            groups[key][0] += 1
            groups[key][1] = [a + b for a, b in zip(groups[key][1], values)]
        total += values[3]

    print(table("By unit (instances that keep a hierarchical name)", by_unit, total))
    print()
    print(table("By instance kind", by_kind, total))


if __name__ == "__main__":
    main()
