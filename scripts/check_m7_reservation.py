#!/usr/bin/env python3
import argparse
import re
import sys


def read_tracks(def_path, layer):
    units = None
    die = None
    grid = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS X") and line.split()[-2] == layer:
                words = line.split()
                grid = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or grid is None:
        raise SystemExit(f"{def_path}: no UNITS, DIEAREA or {layer} X tracks")
    return units, die, grid


def read_rule(tech_lef, layer):
    width = spacing = None
    inside = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:1] == ["END"]:
                break
            elif inside and words[:1] == ["WIDTH"]:
                width = float(words[1])
            elif inside and words[:1] == ["SPACING"] and width is not None and spacing is None:
                spacing = float(words[1])
    if width is None or spacing is None:
        raise SystemExit(f"{tech_lef}: no WIDTH or SPACING for {layer}")
    return width, spacing


# Every M7 shape of the macro, from its pins and its obstructions, in microns.
def read_lef_shapes(lef_path, macro, layer):
    shapes = []
    found = False
    inside = False
    owner = None
    current = None
    with open(lef_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                found = inside = True
            elif inside and words[:2] == ["END", macro]:
                inside = False
            elif not inside:
                continue
            elif words[0] == "PIN":
                owner = "pin " + words[1]
                current = None
            elif words[0] == "OBS":
                owner = "obstruction"
                current = None
            elif words[0] == "LAYER":
                current = words[1]
            elif words[0] in ("POLYGON", "PATH", "ITERATE") and current == layer:
                raise SystemExit(f"{lef_path}:{number}: {words[0]} on {layer} is not read by this check")
            elif words[0] == "RECT" and current == layer:
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                x1, y1, x2, y2 = (float(value) for value in values[:4])
                shapes.append((owner, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), number))
    if not found:
        raise SystemExit(f"{lef_path}: no MACRO {macro}")
    return shapes


# The metal of the layer's drawing and pin purposes that overlaps a clear band, as boxes in microns.
def gds_overlaps(gds_path, cell_name, layer_number, bands, units):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"{gds_path}: no cell {cell_name}")
    metal = db.Region()
    for datatype in (0, 251):
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            metal.insert(db.Region(cell.begin_shapes_rec(index)))
    scale = 1.0 / (units * layout.dbu)
    clear = db.Region()
    for x1, y1, x2, y2 in bands:
        clear.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    overlaps = []
    for polygon in (metal & clear).each():
        box = polygon.bbox()
        overlaps.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                         box.top * layout.dbu))
    return metal.count(), overlaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the block's final DEF, for the track grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", help="the block's GDS, checked as well")
    parser.add_argument("--macro", default="brc_top")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--gds-layer", type=int, default=70)
    parser.add_argument("--every", type=int, default=3, help="the chip keeps one track in this many")
    arguments = parser.parse_args()

    units, die, (origin, count, step) = read_tracks(arguments.def_path, arguments.layer)
    width, spacing = read_rule(arguments.tech_lef, arguments.layer)

    # KEPT TRACKS
    # A kept track is clear when a wire of the layer's width on it keeps the layer's spacing to every
    # shape, so the clear band reaches half a width and one spacing either side of its centre.
    # The abstract counts from the die's south-west corner.
    kept = [origin - die[0] + track * step for track in range(0, count, arguments.every)]
    reach = round((width / 2 + spacing) * units)
    period = step * arguments.every
    print(f"{arguments.layer}: {len(kept)} kept tracks of {count}, x = {origin / units:.3f} um + "
          f"{period / units:.3f} um * k, clear band +-{reach / units:.3f} um, die "
          f"{die[2] / units:.3f} x {die[3] / units:.3f} um")

    def on_kept(x1, x2):
        first = max(0, -(-(x1 - reach - origin) // period))
        hits = []
        for index in range(first, len(kept)):
            centre = kept[index]
            if centre - reach >= x2:
                break
            if x2 > centre - reach and x1 < centre + reach:
                hits.append(centre)
        return hits

    misses = []
    shapes = read_lef_shapes(arguments.lef, arguments.macro, arguments.layer)
    hit_count = 0
    for owner, x1, y1, x2, y2, number in shapes:
        hits = on_kept(round(x1 * units), round(x2 * units))
        if hits:
            hit_count += 1
            misses.append(f"  LEF {owner} ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}) on the kept track at "
                          f"x = {hits[0] / units:.3f} um (line {number})")
    owners = sorted({shape[0].split()[0] for shape in shapes})
    print(f"LEF: {len(shapes)} {arguments.layer} shapes ({', '.join(owners) or 'none'}), {hit_count} on a kept track")
    if not shapes:
        misses.append(f"  LEF: no {arguments.layer} shapes in MACRO {arguments.macro}, so no obstruction either")

    if arguments.gds:
        bands = [(die[0] + centre - reach, die[1], die[0] + centre + reach, die[3]) for centre in kept]
        count, overlaps = gds_overlaps(arguments.gds, arguments.macro, arguments.gds_layer, bands, units)
        print(f"GDS: {count} {arguments.layer} shapes, {len(overlaps)} overlaps with a kept track's clear band")
        for x1, y1, x2, y2 in overlaps:
            misses.append(f"  GDS metal ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}) on a kept track's clear band")

    if misses:
        print("\n".join(misses[:20]))
        if len(misses) > 20:
            print(f"  ... and {len(misses) - 20} more")
        print("m7_reservation: FAIL")
        return 1
    print("m7_reservation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
