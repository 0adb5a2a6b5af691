#!/usr/bin/env python3
"""DRC windows of the newest layout that a passed draw checked, on it or on an earlier layout.

Each window file of a draw is placed on the die's grid by its routing vias and compared with the
layout's GDS over its region. A window of the newest layout not drawn there still counts when its
shapes equal those of the same window drawn and passed on an earlier layout.

    drc_windows.py --layout 1.0.1 r101/final/mikkeli_me.gds r101/signoff-full r101/signoff-drc-seed1 \\
                   --layout 1.1 r11/eco1/final/mikkeli_me.gds r11/signoff-full --out build/drc-windows
"""

import argparse
import csv
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Vias of the routing (V1 to V8 of the kit). A window holds a routing shape only where the shape
# touches the window, while cells and macros come whole, so only these vias show where a window is.
ROUTING_VIAS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}

WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
MAX_JOBS = 4


class InputError(Exception):
    pass


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Draws

def read_draw(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the draw report {report_path}: {error}")
    try:
        drc = report["checks"]["drc"]
        status = drc["status"]
        notes = drc.get("notes", [])
    except (KeyError, TypeError):
        raise InputError(f"{report_path} has no drc check with a status")
    if status not in ("pass", "fail"):
        raise InputError(f"{report_path}: drc status is '{status}', neither pass nor fail")
    counts = [WINDOW_NOTE.search(note) for note in notes if isinstance(note, str)]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise InputError(f"{report_path}: no note says how many windows the deck ran on")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    if not 0 < drawn <= total:
        raise InputError(f"{report_path}: the deck ran on {drawn} of {total} windows")

    files = {}
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        match = WINDOW_FILE.match(os.path.basename(path))
        if match:
            files[int(match.group(1))] = path
    if sorted(files) != list(range(drawn)):
        raise InputError(f"{folder}/drc holds {len(files)} window GDS files, the report says {drawn}")
    return {"folder": folder, "status": status, "total": total,
            "files": [files[index] for index in range(drawn)]}


# Window files, first pass

def record_digest(path):
    """SHA-256 of a GDS file's records, with the dates of the library and structure headers left out."""
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    result = hashlib.sha256()
    start = position = 0
    while True:
        if position + 4 > len(data):
            raise InputError(f"{path} ends before its ENDLIB record")
        length, kind = (data[position] << 8) | data[position + 1], data[position + 2]
        if length < 4 or length % 2:
            raise InputError(f"{path} has a record of length {length} at byte {position}")
        if kind in (0x01, 0x05):
            result.update(view[start:position + 4])
            start = position + length
        position += length
        if kind == 0x04:
            break
    result.update(view[start:position])
    return result.hexdigest()


def scan_window(path):
    layout, top = read_gds(path)
    layers = layer_map(layout)
    right = top_edge = 1 << 60
    left = bottom = -(1 << 60)
    vias = 0
    for key, index in layers.items():
        if key not in ROUTING_VIAS:
            continue
        for shape in top.each_shape(index):
            box = shape.bbox()
            right = min(right, box.right)
            left = max(left, box.left)
            top_edge = min(top_edge, box.top)
            bottom = max(bottom, box.bottom)
            vias += 1
    if vias == 0:
        raise InputError(f"{path} holds no routing vias, so its place cannot be found")
    die = top.bbox()
    return {"path": path, "dbu": layout.dbu, "layers": sorted(layers), "die": (die.left, die.bottom, die.right, die.top),
            "bounds": (right, left, top_edge, bottom), "records": record_digest(path)}


# Grid

def fit_grid(scans, total, width, height):
    """Columns and rows of the grid whose tile centres lie nearest the windows' via centres."""
    fits = []
    for columns in range(1, total + 1):
        if total % columns:
            continue
        rows = total // columns
        pitch_x, pitch_y = width / columns, height / rows
        worst = 0.0
        for scan in scans:
            right, left, top, bottom = scan["bounds"]
            for centre, pitch in (((right + left) / 2, pitch_x), ((top + bottom) / 2, pitch_y)):
                offset = centre / pitch - 0.5
                worst = max(worst, abs(offset - round(offset)))
        fits.append((worst, columns, rows))
    fits.sort()
    return fits


def region_box(column, row, grid):
    """Tile grown by the halo and rounded inwards to the database grid."""
    pitch_x, pitch_y, halo = grid["pitch_x"], grid["pitch_y"], grid["halo"]
    x0 = column * pitch_x - halo
    y0 = row * pitch_y - halo
    x1 = (column + 1) * pitch_x + halo
    y1 = (row + 1) * pitch_y + halo
    return (math.ceil(x0), math.ceil(y0), math.floor(x1), math.floor(y1))


# Content

def clipped_shapes(layout, top, box, keys):
    """Merged shapes of each layer inside box, in database units."""
    layers = layer_map(layout)
    clip = db.Region(box)
    regions = {}
    for key in keys:
        if key not in layers:
            regions[key] = db.Region()
            continue
        shapes = top.begin_shapes_rec_overlapping(layers[key], box)
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        regions[key] = (db.Region(shapes) & clip).merged()
    return regions


def digest(regions):
    result = hashlib.sha256()
    for key in sorted(regions):
        result.update(b"L%d/%d\n" % key)
        for text in sorted(polygon.to_s() for polygon in regions[key].each()):
            result.update(text.encode() + b"\n")
    return result.hexdigest()


def black_boxes(layout, top):
    """Placements of the cells that the GDS leaves empty (the SRAM macros)."""
    empty = {cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()}
    return sorted(f"{layout.cell(instance.cell_index).name} {instance.trans}"
                  for instance in top.each_inst() if instance.cell_index in empty)


def hash_tiles(task):
    """Content of the layout over each tile's region, and of the window files drawn there.

    The check draws the black boxes' LEF pins and obstructions into a window, and these are not
    in the GDS. So a window file must hold every shape of the GDS over its region, and the shapes
    that it holds beyond them are hashed apart.
    """
    path, tiles, keys = task
    layout, top = read_gds(path)
    results = []
    for tile, box, windows in tiles:
        box = db.Box(*box)
        shapes = clipped_shapes(layout, top, box, keys)
        files = []
        content = digest(shapes)
        for window in windows:
            window_layout, window_top = read_gds(window)
            drawn = clipped_shapes(window_layout, window_top, box, keys)
            if digest(drawn) == content:
                files.append((window, 0, 0, ""))
                continue
            missing = sum((shapes[key] - drawn[key]).count() for key in keys)
            extra = {key: drawn[key] - shapes[key] for key in keys}
            extra_count = sum(region.count() for region in extra.values())
            files.append((window, missing, extra_count, digest(extra)))
        results.append((tile, content, files))
    return black_boxes(layout, top), results


# Report

def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar="NAME GDS [DRAW ...]",
                        help="a layout, oldest first: its name, its GDS and the output folders of its drc draws")
    parser.add_argument("--out", required=True, help="folder for windows.csv and unchecked.txt")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"processes, at most {MAX_JOBS}")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, MAX_JOBS))
    started = time.time()

    try:
        layouts = []
        for item in args.layout:
            if len(item) < 2:
                raise InputError(f"--layout {' '.join(item)}: give a name and a GDS file")
            name, gds = item[0], item[1]
            if not os.path.isfile(gds):
                raise InputError(f"layout {name}: no GDS file {gds}")
            layouts.append({"name": name, "gds": gds, "draws": [read_draw(folder) for folder in item[2:]]})
        if len({layout["name"] for layout in layouts}) != len(layouts):
            raise InputError("two layouts have the same name")
        draws = [draw for layout in layouts for draw in layout["draws"]]
        if not draws:
            raise InputError("no draws given")
        totals = {draw["total"] for draw in draws}
        if len(totals) != 1:
            raise InputError(f"the draw reports disagree on the number of windows: {sorted(totals)}")
        total = totals.pop()

        with multiprocessing.Pool(jobs) as pool:
            paths = [path for draw in draws for path in draw["files"]]
            scans = dict(zip(paths, pool.map(scan_window, paths, chunksize=4)))

            dies = {scan["die"] for scan in scans.values()}
            units = {scan["dbu"] for scan in scans.values()}
            if len(dies) != 1 or len(units) != 1:
                raise InputError(f"the window files disagree on the die ({len(dies)} outlines) or the database unit")
            x0, y0, x1, y1 = dies.pop()
            dbu = units.pop()
            if (x0, y0) != (0, 0):
                raise InputError(f"the die of the window files starts at ({x0 * dbu}, {y0 * dbu}), not at the origin")
            fits = fit_grid(list(scans.values()), total, x1, y1)
            worst, columns, rows = fits[0]
            if worst > 0.25:
                raise InputError(f"the windows fit no grid of {total}: best is {columns} x {rows}, "
                                 f"with a centre {worst:.2f} of a pitch off its tile")
            pitch_x, pitch_y = x1 / columns, y1 / rows

            # The tiles are drawn with a halo. Its least width that every window's vias need is taken
            # from the files, so the region compared never reaches past the one the check drew.
            halo = 0.0
            for scan in scans.values():
                right, left, top, bottom = scan["bounds"]
                column = round((right + left) / 2 / pitch_x - 0.5)
                row = round((top + bottom) / 2 / pitch_y - 0.5)
                scan["tile"] = (column, row)
                halo = max(halo, column * pitch_x - right, left - (column + 1) * pitch_x,
                           row * pitch_y - top, bottom - (row + 1) * pitch_y)
            grid = {"pitch_x": pitch_x, "pitch_y": pitch_y, "halo": halo}
            keys = sorted({key for scan in scans.values() for key in scan["layers"]})

            for draw in draws:
                tiles = [scans[path]["tile"] for path in draw["files"]]
                if len(set(tiles)) != len(tiles):
                    raise InputError(f"{draw['folder']}: two windows of the draw were placed on the same tile")

            everything = [(column, row) for row in range(rows) for column in range(columns)]
            windows = {}
            for index, layout in enumerate(layouts):
                # A window whose records equal those of one already on the list is compared once.
                on_tile = {}
                first = {}
                for draw in layout["draws"]:
                    for path in draw["files"]:
                        tile = scans[path]["tile"]
                        key = (tile, scans[path]["records"])
                        if key not in first:
                            first[key] = path
                            on_tile.setdefault(tile, []).append(path)
                needed = everything if index == len(layouts) - 1 else sorted(on_tile)
                work = [(tile, region_box(*tile, grid), on_tile.get(tile, [])) for tile in needed]
                tasks = [(layout["gds"], work[start::jobs], keys) for start in range(min(jobs, len(work)))]
                outputs = pool.map(hash_tiles, tasks)
                if len({tuple(boxes) for boxes, _ in outputs}) != 1:
                    raise InputError(f"{layout['gds']} changed while it was read")
                layout["black_boxes"] = outputs[0][0]
                layout["content"] = {}
                for _, results in outputs:
                    for tile, content, files in results:
                        layout["content"][tile] = content
                        for window, missing, extra_count, extra in files:
                            windows[window] = {"missing": missing, "extra_count": extra_count, "extra": extra}
                for draw in layout["draws"]:
                    for path in draw["files"]:
                        windows[path] = windows[first[(scans[path]["tile"], scans[path]["records"])]]
                layout["distinct"] = len(first)

        # A drawn window must hold every shape of its layout over the region.
        for layout in layouts:
            for draw in layout["draws"]:
                wrong = [path for path in draw["files"] if windows[path]["missing"]]
                if wrong:
                    raise InputError(f"{len(wrong)} windows of {draw['folder']} lack shapes of {layout['gds']} "
                                     f"(first {wrong[0]}, {windows[wrong[0]]['missing']} shapes), so the draw "
                                     "was not made on that layout")
    except InputError as error:
        print(f"ERROR drc_windows: {error}", file=sys.stderr)
        return 1

    # Decision for the newest layout
    newest = layouts[-1]
    status = {tile: ("unchecked", "") for tile in everything}
    for draw in newest["draws"]:
        for path in draw["files"]:
            tile = scans[path]["tile"]
            source = f"{os.path.basename(draw['folder'])}/{os.path.basename(path)}"
            if draw["status"] == "pass":
                status[tile] = ("drawn", source)
            elif status[tile][0] != "drawn":
                status[tile] = ("failed", source)

    earlier_rows = []
    for layout in reversed(layouts[:-1]):
        passed = {}
        for draw in layout["draws"]:
            if draw["status"] == "pass":
                for path in draw["files"]:
                    passed.setdefault(scans[path]["tile"], (draw, path))
        same_macros = layout["black_boxes"] == newest["black_boxes"]
        unchanged = 0
        for tile, (draw, path) in sorted(passed.items()):
            if not same_macros or layout["content"][tile] != newest["content"][tile]:
                continue
            unchanged += 1
            if status[tile][0] == "unchecked":
                status[tile] = ("carried", f"{layout['name']} {os.path.basename(draw['folder'])}/{os.path.basename(path)}")
        earlier_rows.append((layout["name"], len(passed), unchanged, len(passed) - unchanged,
                             "same" if same_macros else "moved, nothing carried"))

    # Shapes that windows hold beyond the GDS, by tile
    extras = {}
    for layout in layouts:
        for draw in layout["draws"]:
            for path in draw["files"]:
                if windows[path]["extra_count"]:
                    extras.setdefault(scans[path]["tile"], set()).add(windows[path]["extra"])
    uneven = sorted(tile for tile, digests in extras.items() if len(digests) > 1)

    # Tables
    runner_up = f", next best {fits[1][1]} x {fits[1][2]} at {fits[1][0]:.2f}" if len(fits) > 1 else ""
    print(f"grid: {columns} x {rows} windows of {pitch_x * dbu:.4f} x {pitch_y * dbu:.4f} um, via centres at most "
          f"{worst:.2f} of a pitch off their tile's centre{runner_up}")
    print(f"halo: windows are drawn {halo * dbu:.4f} um beyond their tile, and compared over that region")
    print(f"layers compared: {len(keys)}")
    for layout in layouts:
        files = sum(len(draw["files"]) for draw in layout["draws"])
        print(f"layout {layout['name']}: {files} window files, {layout['distinct']} different by their GDS records")
    print(f"tiles whose windows hold shapes beyond the GDS (black-box pins and obstructions): {len(extras)}, "
          f"of which {len(uneven)} differ between draws" + (f" ({', '.join(map(str, uneven[:10]))})" if uneven else ""))
    print()

    draw_rows = []
    seen = set()
    for layout in layouts:
        for draw in layout["draws"]:
            tiles = {scans[path]["tile"] for path in draw["files"]}
            draw_rows.append((layout["name"], draw["folder"], draw["status"], len(tiles), len(tiles - seen)))
            seen |= tiles
    print_table(("layout", "draw", "drc", "windows", "not in draws above"), draw_rows)
    print()
    if earlier_rows:
        print_table(("earlier layout", "windows passed", f"unchanged on {newest['name']}", "changed", "macros"),
                    earlier_rows)
        print()

    symbols = {"drawn": "D", "carried": "c", "failed": "F", "unchecked": "."}
    print(f"windows of {newest['name']} by row, top row first (D drawn and passed here, c carried, "
          "F drawn in a failed draw, . unchecked)")
    for row in reversed(range(rows)):
        print(f"{row:4d}  " + "".join(symbols[status[(column, row)][0]] for column in range(columns)))
    print()

    counts = {name: sum(1 for value in status.values() if value[0] == name) for name in symbols}
    print_table(("windows of " + newest["name"], "count", "share"),
                [(label, counts[name], f"{100 * counts[name] / total:.1f}%") for name, label in
                 (("drawn", "drawn and passed here"), ("carried", "carried from earlier layouts"),
                  ("failed", "drawn in a failed draw"), ("unchecked", "unchecked"))] +
                [("checked", counts["drawn"] + counts["carried"],
                  f"{100 * (counts['drawn'] + counts['carried']) / total:.1f}%"), ("total", total, "")])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "windows.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "status", "source", "content_sha256"))
        for tile in everything:
            column, row = tile
            writer.writerow((column, row, f"{column * pitch_x * dbu:.4f}", f"{row * pitch_y * dbu:.4f}",
                             f"{(column + 1) * pitch_x * dbu:.4f}", f"{(row + 1) * pitch_y * dbu:.4f}",
                             *status[tile], newest["content"][tile]))
    with open(os.path.join(args.out, "unchecked.txt"), "w") as handle:
        handle.write(f"# windows of {newest['name']} not checked: column row x0 y0 x1 y1 (um, tile without halo) status\n")
        for tile in everything:
            if status[tile][0] in ("unchecked", "failed"):
                column, row = tile
                handle.write(f"{column} {row} {column * pitch_x * dbu:.4f} {row * pitch_y * dbu:.4f} "
                             f"{(column + 1) * pitch_x * dbu:.4f} {(row + 1) * pitch_y * dbu:.4f} {status[tile][0]}\n")
    print(f"\nwrote {args.out}/windows.csv and {args.out}/unchecked.txt in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
