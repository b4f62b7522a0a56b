#!/usr/bin/env python3
"""Print the [power] sources of signoff/mee.toml for the assumed bump map of the top."""

import argparse

# M9 STRAPS OF THE TOP GRID
# First strap of each rail and the pitch between straps of one rail, in um, as flow/pdn.tcl lays them
FIRST_STRAP = {"VDD": 8.28, "VSS": 5.08}
STRAP_PITCH = 10.8

# BUMP MAP
# Rows of bumps every 21.6 um, alternating between the rails, so each rail has a row every 43.2 um.
# Within a rail, a bump every 43.2 um along the row, and every other row of the rail shifted by
# half that pitch.
BUMP_SIZE = 16.0
ROW_PITCH = 21.6
FIRST_ROW = 14.8
ROWS = 10
COLUMN_PITCH = 43.2
DIE_WIDTH = 519.804
STRAP_WIDTH = 1.6


def bumps(rail):
    first_row = 0 if rail == "VDD" else 1
    centres = []
    for row in range(first_row, ROWS, 2):
        y = FIRST_ROW + row * ROW_PITCH
        shift = (row // 2) % 2 * COLUMN_PITCH / 2
        x = FIRST_STRAP[rail] + shift
        while x + BUMP_SIZE / 2 <= DIE_WIDTH:
            centres.append((round(x, 3), round(y, 3)))
            x += COLUMN_PITCH
    return centres


def feed_points(centre):
    # A bump lands on the M9 strap under it over its whole size: one point for each strap-wide
    # square along that length
    x, y = centre
    count = round(BUMP_SIZE / STRAP_WIDTH)
    start = y - BUMP_SIZE / 2 + STRAP_WIDTH / 2
    return [(x, round(start + index * STRAP_WIDTH, 3)) for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", action="store_true", help="print the bump centres only")
    arguments = parser.parse_args()
    for rail in ("VDD", "VSS"):
        centres = bumps(rail)
        for x, _ in centres:
            offset = (x - FIRST_STRAP[rail]) / STRAP_PITCH
            if abs(offset - round(offset)) > 1e-6:
                raise SystemExit(f"bump at x = {x} um is off the {rail} straps")
        if arguments.summary:
            print(f"{rail}: {len(centres)} bumps: " + ", ".join(f"({x}, {y})" for x, y in centres))
            continue
        print(f"sources.{rail} = [")
        for centre in centres:
            print("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in feed_points(centre)) + ",")
        print("]")


if __name__ == "__main__":
    main()
