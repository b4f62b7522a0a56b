#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GROUPS BY DESIGN
# A cell belongs to the first group with a prefix of its unescaped name.
DESIGNS = {
    "mee": {
        "groups": [
            ("Request unit, dispatch", "#1f77b4", ("u_request.", "u_tag_alloc.", "line_ready[", "hash_busy_q[")),
            ("Write path, NoC W, B merge", "#d62728", ("u_write_path.", "u_noc_w.", "u_b_merge.")),
            ("Read path", "#2ca02c", ("u_read_path.",)),
            ("Controller port", "#9467bd", ("u_controller_port.",)),
            ("Integrity unit", "#ff7f0e", ("u_integrity.",)),
            ("Key load, expand, install", "#e377c2", ("u_key_load.", "u_key_expand.", "u_key_install.")),
            ("Tensor table, poison query", "#17becf", ("u_tensor_table.", "u_poison_query.")),
            ("Clock tree, resets", "#8c564b", ("clkbuf_", "u_core_reset.", "u_key_reset.", "slice_reset_n$")),
            ("Spare cells", "#000000", ("spare_",)),
            ("Spare cells in use", "#ff00ff", ()),
        ],
        "pins": [
            ("NoC port (noc_*)", "#0044cc", ("noc_",)),
            ("Controller port (mc_*)", "#8800aa", ("mc_",)),
            ("Key load (key_*)", "#cc0000", ("key_",)),
            ("Poison query (poison_*)", "#008800", ("poison_",)),
            ("Scan (scan_*)", "#dd7700", ("scan_",)),
            ("Core clock, reset (core_*)", "#000000", ("core_",)),
        ],
        "macros": [
            (r"u_tensor_table\.u_bank(\d+)\.", "TT{}", "TT: tensor table"),
            (r"u_integrity\.u_mac_bank(\d+)\.", "MAC{}", "MAC: MAC table"),
        ],
        "partitions": ("mee_slice",),
    },
    "mee_slice": {
        "groups": [
            ("Request entries, queue", "#1f77b4", ("u_request.",)),
            ("Wave scheduler", "#9467bd", ("u_scheduler.",)),
            ("Lane 0", "#d62728", ("g_lane[0].",)),
            ("Lane 1", "#ff7f0e", ("g_lane[1].",)),
            ("Lane 2", "#bcbd22", ("g_lane[2].",)),
            ("Round keys", "#e377c2", ("u_round_keys.",)),
            ("Keystream buffer", "#2ca02c", ("u_keystream.",)),
            ("Hash unit", "#17becf", ("u_hash.",)),
            ("Mask store", "#8c564b", ("u_mask_store.",)),
            ("Tag status, results", "#393b79", ("u_tag_status.", "u_result.")),
            ("Clock tree, reset", "#555555", ("clkbuf_", "rst_n$")),
            ("Spare cells", "#000000", ("spare_",)),
            ("Spare cells in use", "#ff00ff", ()),
        ],
        "pins": [
            ("Dispatch (rq_*)", "#0044cc", ("rq_",)),
            ("Round-key install (rk_*)", "#cc0000", ("rk_",)),
            ("Data beats (xf_*, xo_*, ks_*, hash_*)", "#008800", ("xf_", "xo_", "ks_", "hash_")),
            ("Write responses (bq_*)", "#8800aa", ("bq_",)),
            ("Results (res_*, tag_free)", "#dd7700", ("res_", "tag_")),
            ("Scan (scan_*)", "#888888", ("scan_",)),
            ("Core clock, reset (core_*)", "#000000", ("core_",)),
        ],
        "macros": [
            (r"u_round_keys\.g_part\[(\d+)\]\.u_bank_([ab])\.", "K{}{}", "K: round keys"),
            (r"u_keystream\.u_buffer_(high|low)\.", "KS {}", "KS: keystream"),
        ],
        "partitions": (),
    },
}

OTHER_COLOUR = "#c0c0c0"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_PINS = {"SI", "SE"}
FANOUT_LIMIT = 16        # wider nets (resets, enables) would spread one unit everywhere
OTHER_LIMIT = 0.05

# Text from KLayout's built-in font, which has a fixed pixel size.
CHAR_PX = 8
LINE_PX = 17


def fail(message):
    sys.exit("unit_picture: " + message)


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = None
                    site = None
                elif words[0] == "CLASS" and macro:
                    classes[macro] = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
    return sizes, classes, sites


# DEF
def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "nets": [], "rows": []}
    section = None
    statement = []
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "pins": [], "clock": False, "open": True}
                    design["nets"].append(net)
                    words = words[2:]
                if net is None:
                    continue
                if net["open"]:
                    for index, word in enumerate(words):
                        if word == "+":
                            net["open"] = False
                            break
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net["pins"].append((words[index + 1], words[index + 2]))
                if "CLOCK" in words and "USE" in words:
                    net["clock"] = True
                if words[-1] == ";":
                    net = None
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, design)
            elif section == "PINS":
                read_pin(statement, design)
            elif section == "BLOCKAGES":
                read_blockage(statement, design)
            statement = []

    for key in ("name", "dbu", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()} statement")
    return design


def read_component(words, design):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            design["components"].append((words[1], words[2], int(words[index + 2]),
                                         int(words[index + 3]), words[index + 5]))
            return


def read_pin(words, design):
    pin = {"name": words[1], "point": None, "power": False}
    for index, word in enumerate(words):
        if word == "USE" and words[index + 1] in ("POWER", "GROUND"):
            pin["power"] = True
        elif word in ("PLACED", "FIXED") and pin["point"] is None:
            pin["point"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if not pin["power"] and pin["point"] is not None:
        design["pins"].append(pin)


def read_blockage(words, design):
    if words[1] != "PLACEMENT":
        return
    density = 0.0
    if "PARTIAL" in words:
        density = float(words[words.index("PARTIAL") + 1])
    for index, word in enumerate(words):
        if word == "RECT":
            corners = [int(words[index + offset]) for offset in (2, 3, 6, 7)]
            design["blockages"].append((corners, density))


# UNITS
def label_cells(design, config, classes):
    rules = config["groups"]
    cells = {}
    seeds = {}
    named = 0
    named_unmatched = []
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL_ONLY.match(master) or classes.get(master) == "BLOCK":
            continue
        cells[name] = (master, x, y, orient)
        plain = unescape(name)
        group = None
        for index, (label, colour, prefixes) in enumerate(rules):
            if plain.startswith(prefixes):
                group = index
                break
        is_named = "." in plain or "$" in plain
        if is_named:
            named += 1
        if group is not None:
            seeds[name] = group
        elif is_named:
            named_unmatched.append(plain)

    # Cells with generated names (synthesis, repair and hold buffers) take the
    # group that is most common among the cells they share a net with. Narrow
    # nets go first, so that a reset or enable tree does not carry one unit
    # into every other. What is left then votes over all nets.
    nets = []
    cell_nets = collections.defaultdict(list)
    for net in design["nets"]:
        if net["clock"]:
            continue
        # Spares take no part in the vote, so no cell is coloured as a spare by its nets
        members = sorted({inst for inst, pin in net["pins"]
                          if inst in cells and pin not in SCAN_PINS and not unescape(inst).startswith("spare_")})
        if len(members) < 2:
            continue
        for member in members:
            cell_nets[member].append(len(nets))
        nets.append(members)

    labels = dict(seeds)
    frontier = [name for name in cells if name not in labels]
    for limit in (FANOUT_LIMIT, None):
        while frontier:
            tallies = {}
            assigned = {}
            for name in frontier:
                votes = collections.Counter()
                for index in cell_nets.get(name, ()):
                    members = nets[index]
                    if limit is not None and len(members) > limit:
                        continue
                    if index not in tallies:
                        tallies[index] = collections.Counter(
                            labels[member] for member in members if member in labels)
                    for group, count in tallies[index].items():
                        votes[group] += count / (len(members) - 1)
                if votes:
                    assigned[name] = max(sorted(votes), key=lambda group: votes[group])
            if not assigned:
                break
            labels.update(assigned)
            frontier = [name for name in frontier if name not in assigned]

    other = len(rules)
    for name in cells:
        labels.setdefault(name, other)

    # A spare is in use when it shares a net with a cell that is not a spare, on a pin other
    # than the clock, the scan pins and a spare flop's output, which drives the chain
    spare_group = next(index for index, rule in enumerate(rules) if rule[0] == "Spare cells")
    in_use = set()
    for net in design["nets"]:
        if net["clock"]:
            continue
        spares = set()
        others = False
        for inst, pin in net["pins"]:
            if inst not in cells or pin in SCAN_PINS:
                continue
            if unescape(inst).startswith("spare_"):
                if not (pin == "QN" and cells[inst][0].startswith("SDFH")):
                    spares.add(inst)
            else:
                others = True
        if others:
            in_use.update(spares)
    for name in in_use:
        labels[name] = spare_group + 1
    return cells, labels, seeds, named, named_unmatched


def check_labels(design, cells, labels, named, named_unmatched, config):
    other_count = sum(1 for group in labels.values() if group == len(config["groups"]))
    if not cells:
        fail(f"{design['name']} has no standard cells")
    if named and len(named_unmatched) > OTHER_LIMIT * named:
        examples = ", ".join(sorted(named_unmatched)[:5])
        fail(f"{len(named_unmatched)} of {named} hierarchical cell names match no group "
             f"(for example {examples}); the hierarchy may have been renamed")
    if other_count > OTHER_LIMIT * len(cells):
        fail(f"{other_count} of {len(cells)} cells ({100.0 * other_count / len(cells):.1f}%) "
             f"are in no group, more than {100 * OTHER_LIMIT:.0f}%")


def pin_group(name, config):
    plain = unescape(name)
    for index, (label, colour, prefixes) in enumerate(config["pins"]):
        if plain.startswith(prefixes):
            return index
    return None


def macro_label(name, config):
    plain = unescape(name)
    for pattern, text, meaning in config["macros"]:
        match = re.match(pattern, plain)
        if match:
            return text.format(*match.groups())
    return plain


# DRAWING
def placed_box(x, y, orient, size, dbu):
    width = round(size[0] * dbu)
    height = round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def colour_value(text):
    return int(text.lstrip("#"), 16)


def ring(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def draw(design, config, cells, labels, sizes, classes, sites, width_px, png):
    layout = db.Layout()
    dbu = design["dbu"]
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(design["name"])
    styles = []

    # Every layer is solid, because a hollow layer in KLayout masks the layers
    # drawn before it. Outlines are drawn as rings instead.
    def layer(colour, frame=None, line=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, colour, frame or colour, line))
        return top.shapes(index)

    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    px = (die.width() / (width_px - 40)) or 1
    pin_length = round(10 * px)

    # Core, die and partitions
    core_shapes = layer("#f2f2f2")
    core = db.Box()
    for site, row_x, row_y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sites.get(site, (0, 0))
        core += db.Box(row_x, row_y,
                       row_x + count_x * max(step_x, round(site_width * dbu)),
                       row_y + count_y * max(step_y, round(site_height * dbu)))
    if not core.empty():
        core_shapes.insert(core)
    outline_shapes = layer("#000000")
    outline_shapes.insert(ring(die, round(1.5 * px)))

    partition_shapes = layer("#e2e2e2", frame="#404040", line=2)
    partitions = []
    macros = []
    for name, master, x, y, orient in design["components"]:
        if classes.get(master) != "BLOCK":
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        box = placed_box(x, y, orient, sizes[master], dbu)
        if master in config["partitions"]:
            partition_shapes.insert(box)
            partitions.append((unescape(name), master, box))
        else:
            macros.append((macro_label(name, config), master, box))

    # Standard cells by group
    group_styles = config["groups"] + [("Other", OTHER_COLOUR, ())]
    group_shapes = [layer(colour) for label, colour, prefixes in group_styles]
    missing = set()
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            missing.add(master)
            continue
        group_shapes[labels[name]].insert(placed_box(x, y, orient, sizes[master], dbu))
    if missing:
        fail("no LEF gives the size of " + ", ".join(sorted(missing)[:5]))

    # SRAM macros and placement blockages
    macro_shapes = layer("#8c8c8c", frame="#202020", line=1)
    for label, master, box in macros:
        macro_shapes.insert(box)
    blockage_shapes = layer("#000000")
    for corners, density in design["blockages"]:
        blockage_shapes.insert(ring(db.Box(*corners), round(1.5 * px)))

    # Pins outside their edge
    pin_shapes = [layer(colour) for label, colour, prefixes in config["pins"]]
    pin_width = max(round(1.2 * px), 1)
    pin_counts = collections.Counter()
    unmatched_pins = []
    for pin in design["pins"]:
        group = pin_group(pin["name"], config)
        if group is None:
            unmatched_pins.append(unescape(pin["name"]))
            continue
        pin_counts[group] += 1
        x, y, orient = pin["point"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        half = pin_width // 2
        if edge == "north":
            box = db.Box(x - half, y1, x + half, y1 + pin_length)
        elif edge == "south":
            box = db.Box(x - half, y0 - pin_length, x + half, y0)
        elif edge == "west":
            box = db.Box(x0 - pin_length, y - half, x0, y + half)
        else:
            box = db.Box(x1, y - half, x1 + pin_length, y + half)
        pin_shapes[group].insert(box)
    if len(unmatched_pins) > OTHER_LIMIT * max(len(design["pins"]), 1):
        fail(f"{len(unmatched_pins)} of {len(design['pins'])} pins match no interface "
             f"(for example {', '.join(sorted(unmatched_pins)[:5])})")

    # Labels
    text_shapes = layer("#000000")

    def text(string, x, y, halign=db.HAlign.HAlignLeft):
        item = db.Text(string, db.Trans(db.Trans.R0, round(x), round(y)))
        item.halign = halign
        item.valign = db.VAlign.VAlignCenter
        text_shapes.insert(item)

    for name, master, box in partitions:
        text(name, box.center().x, box.center().y, db.HAlign.HAlignCenter)
    for label, master, box in macros:
        text(label, box.center().x, box.center().y, db.HAlign.HAlignCenter)
    for corners, density in design["blockages"]:
        box = db.Box(*corners)
        text("ECO", box.right + 3 * px, box.center().y)

    # Legend below the die
    counts = collections.Counter(labels.values())
    columns = [("Standard cells", [(label, group_shapes[index], f"{counts[index]:,}")
                                   for index, (label, colour, prefixes) in enumerate(group_styles)]),
               ("Pins", [(label, pin_shapes[index], f"{pin_counts[index]:,}")
                         for index, (label, colour, prefixes) in enumerate(config["pins"])])]
    outlines = []
    if partitions:
        outlines.append((f"Partition ({partitions[0][1]})", partition_shapes, f"{len(partitions)}"))
    for pattern, tag, meaning in config["macros"]:
        number = sum(1 for name, master, x, y, orient in design["components"]
                     if classes.get(master) == "BLOCK" and re.match(pattern, unescape(name)))
        outlines.append((f"SRAM, {meaning}", macro_shapes, f"{number}"))
    if design["blockages"]:
        outlines.append(("ECO region (partial blockage)", blockage_shapes, f"{len(design['blockages'])}"))
    columns.append(("Outlines", outlines))

    # Sections go side by side, and one that would run past the die's right
    # edge goes under the section before it.
    swatch = round(11 * px)
    legend_top = y0 - pin_length - 14 * px
    placed = []
    for heading, entries in columns:
        longest = max(len(label) + len(count) + 2 for label, shapes, count in entries)
        width = swatch + 6 * px + longest * CHAR_PX * px
        rows = len(entries) + 1
        if not placed:
            placed.append([x0, 0, width, heading, entries])
            continue
        last_x, last_row, last_width = placed[-1][:3]
        if last_x + last_width + 28 * px + width <= x1:
            placed.append([last_x + last_width + 28 * px, 0, width, heading, entries])
        else:
            previous_rows = len(placed[-1][4]) + 1
            placed.append([last_x, last_row + previous_rows + 1, max(width, last_width), heading, entries])
            placed[-2][2] = max(width, last_width)
    rows_used = 0
    for column_x, first_row, width, heading, entries in placed:
        text(heading, column_x, legend_top - first_row * LINE_PX * px)
        for row, (label, shapes, count) in enumerate(entries, start=first_row + 1):
            y = legend_top - row * LINE_PX * px
            swatch_box = db.Box(round(column_x), round(y - swatch / 2), round(column_x + swatch), round(y + swatch / 2))
            if shapes is blockage_shapes:
                shapes.insert(ring(swatch_box, round(1.5 * px)))
            else:
                shapes.insert(swatch_box)
            text(label, column_x + swatch + 6 * px, y)
            text(count, column_x + width, y, db.HAlign.HAlignRight)
        rows_used = max(rows_used, first_row + len(entries) + 1)
    legend_right = max(column_x + width for column_x, first_row, width, heading, entries in placed)
    if legend_right > x1 + 15 * px:
        fail("the legend is wider than the picture; give a larger --width")
    legend_bottom = legend_top - rows_used * LINE_PX * px

    # Rendering
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    view.clear_layers()
    for number, colour, frame, line in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour_value(colour)
        properties.frame_color = colour_value(frame)
        properties.dither_pattern = 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 20 * px
    area = db.Box(x0 - margin, round(legend_bottom - margin), x1 + margin, y1 + pin_length + margin)
    height_px = round(width_px * area.height() / area.width())
    view.save_image_with_options(png, width_px, height_px, 0, 2, 0.5, area.to_dtype(layout.dbu), False)
    if not os.path.isfile(png):
        fail(f"KLayout wrote no picture at {png}")
    return counts, pin_counts, len(unmatched_pins)


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF with its cells coloured by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--lef", action="append", default=[], help="additional LEF, such as a partition's abstract")
    parser.add_argument("--platform-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7", "lef"))
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF at {arguments.def_file}")
    lefs = sorted(glob.glob(os.path.join(arguments.platform_lef, "*.lef"))) + arguments.lef
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
    if not lefs:
        fail(f"no LEF in {arguments.platform_lef}")

    sizes, classes, sites = read_lefs(lefs)
    design = read_def(arguments.def_file)
    config = DESIGNS.get(design["name"])
    if config is None:
        fail(f"no unit groups for design {design['name']}")

    cells, labels, seeds, named, named_unmatched = label_cells(design, config, classes)
    check_labels(design, cells, labels, named, named_unmatched, config)
    counts, pin_counts, unmatched_pins = draw(design, config, cells, labels, sizes, classes, sites,
                                              arguments.width, arguments.png)

    # Summary
    group_names = [label for label, colour, prefixes in config["groups"]] + ["Other"]
    seeded = collections.Counter(seeds.values())
    print(f"{design['name']}: {len(cells)} standard cells, {named} with hierarchical names, "
          f"{len(named_unmatched)} of those unmatched")
    print(f"{'group':32s} {'by name':>8s} {'by net':>8s} {'total':>8s}")
    for index, label in enumerate(group_names):
        by_name = seeded[index]
        print(f"{label:32s} {by_name:8d} {counts[index] - by_name:8d} {counts[index]:8d}")
    for index, (label, colour, prefixes) in enumerate(config["pins"]):
        print(f"pins {label:40s} {pin_counts[index]:6d}")
    print(f"pins unmatched {unmatched_pins}")
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
