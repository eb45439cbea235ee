#!/usr/bin/env python3
"""Spare group plan"""

import argparse
import sys

import numpy as np

# Placement rules (um)
CLOCK_MARGIN = 0.3
HALO_X = 1.08
HALO_Y = 1.0
CHANNEL_CLEARANCE = 1.0
COVERAGE_LIMIT = 30.0
# M2 tracks over a site that released wires may take, of the eight slots of a row
MAX_TAKEN_TRACKS = 0
# Clearance of released M2 from a cell with M2 shapes of its own
M2_CLEARANCE_X = 0.07
M2_CLEARANCE_Y = 0.036
M2_PITCH = 36
MAX_EXTRA_GROUPS = 24
MAX_CHANNEL_GROUPS = 24

# Window shapes tried for a group, in rows and sites, smallest first
WINDOWS = [(3, 70), (4, 60), (4, 80), (5, 80), (4, 110), (6, 100), (6, 140), (8, 160)]


def read_input(path):
    data = {"rows": [], "keepouts": [], "insts": [], "clocks": [], "tracks": [], "masters": {}, "contents": {},
            "regions": [], "target": 0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "core":
                data["core"] = [int(v) for v in fields[1:5]]
                data["dbu"] = int(fields[5])
            elif kind == "row":
                data["rows"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                                     int(fields[5]), fields[6]))
            elif kind == "keepout":
                data["keepouts"].append([int(v) for v in fields[1:5]])
            elif kind == "inst":
                data["insts"].append((fields[1], fields[2], *[int(v) for v in fields[3:7]]))
            elif kind == "clock":
                data["clocks"].append([int(v) for v in fields[1:5]])
            elif kind == "track":
                data["tracks"].append([int(v) for v in fields[1:5]])
            elif kind == "master":
                data["masters"][fields[1]] = (int(fields[2]), fields[3], fields[4] == "1")
            elif kind == "content":
                counts = data["contents"].setdefault(fields[1], {})
                counts[fields[2]] = counts.get(fields[2], 0) + int(fields[3])
            elif kind == "region":
                data["regions"].append((fields[1], int(fields[2])))
            elif kind == "target":
                data["target"] = int(fields[1])
            else:
                sys.exit(f"spare_plan: unparsed line: {line.strip()}")
    for key in ("core", "rows", "insts", "masters", "contents"):
        if not data.get(key):
            sys.exit(f"spare_plan: no {key} in {path}")
    return data


class Sites:
    """Usable sites of the row grid: one line of sites for each row height"""

    def __init__(self, data):
        self.dbu = data["dbu"]
        rows = data["rows"]
        self.site = rows[0][3]
        self.height = rows[0][4]
        if any(row[3] != self.site or row[4] != self.height for row in rows):
            sys.exit("spare_plan: rows of more than one site")
        self.x0 = min(row[0] for row in rows)
        self.y_levels = sorted({row[1] for row in rows})
        self.level_of = {y: index for index, y in enumerate(self.y_levels)}
        self.orient = {}
        x1 = max(row[0] + row[2] * row[3] for row in rows)
        self.count = (x1 - self.x0) // self.site
        self.usable = np.zeros((len(self.y_levels), self.count), dtype=bool)
        for x, y, sites, site, height, orient in rows:
            if (x - self.x0) % self.site:
                sys.exit(f"spare_plan: row at {x} {y} is off the site grid")
            start = (x - self.x0) // self.site
            self.usable[self.level_of[y], start:start + sites] = True
            self.orient[y] = orient
        self.ys = np.array(self.y_levels)

    def levels_between(self, y_min, y_max):
        """Levels whose row overlaps the open band (y_min, y_max)"""
        low = np.searchsorted(self.ys, y_min - self.height, side="right")
        high = np.searchsorted(self.ys, y_max, side="left")
        return low, high

    def block(self, box, grow_x=0, grow_y=0):
        x_min, y_min, x_max, y_max = box
        x_min -= grow_x
        x_max += grow_x
        y_min -= grow_y
        y_max += grow_y
        low, high = self.levels_between(y_min, y_max)
        if low >= high:
            return
        first = max(0, int(np.floor((x_min - self.x0) / self.site)))
        last = min(self.count, int(np.ceil((x_max - self.x0) / self.site)))
        if first < last:
            self.usable[low:high, first:last] = False

    def taken_tracks(self, shapes):
        """M2 slots of each site's row that routed wires take"""
        slots = np.zeros(self.usable.shape + (8,), dtype=bool)
        for x_min, y_min, x_max, y_max in shapes:
            centre = (y_min + y_max) // 2
            level = int(np.searchsorted(self.ys, centre, side="right")) - 1
            if level < 0 or centre >= self.ys[level] + self.height:
                continue
            slot = min(7, int(centre - self.ys[level]) // M2_PITCH)
            first = max(0, (x_min - self.x0) // self.site)
            last = min(self.count, -(-(x_max - self.x0) // self.site))
            slots[level, first:last, slot] = True
        return slots.sum(axis=2)

    def clear_of(self, shapes, grow_x, grow_y):
        """Sites whose cell box, grown by the clearance, meets none of the shapes"""
        clear = np.ones(self.usable.shape, dtype=bool)
        saved = self.usable
        self.usable = clear
        for box in shapes:
            self.block(box, grow_x, grow_y)
        self.usable = saved
        return clear

    def integral(self):
        self.table = self.summed(self.usable)
        if hasattr(self, "m2_clear"):
            self.m2_table = self.summed(self.usable & self.m2_clear)

    @staticmethod
    def summed(mask):
        table = np.zeros((mask.shape[0] + 1, mask.shape[1] + 1), dtype=np.int32)
        table[1:, 1:] = np.cumsum(np.cumsum(mask, axis=0, dtype=np.int32), axis=1)
        return table

    def window_sum(self, level, site, rows, sites, table=None):
        table = self.table if table is None else table
        return (table[level + rows, site + sites] - table[level, site + sites]
                - table[level + rows, site] + table[level, site])


def free_runs(line):
    padded = np.concatenate(([False], line, [False]))
    edges = np.flatnonzero(padded[1:] != padded[:-1])
    return [[int(start), int(end)] for start, end in zip(edges[0::2], edges[1::2])]


def pack(sites, level, site, rows, width, cells):
    """First-fit of the cells, widest first, into the free sites of a window"""
    order = sorted(range(rows), key=lambda r: abs(r - (rows - 1) / 2))
    free = sites.usable[level:level + rows, site:site + width].copy()
    clear = sites.m2_clear[level:level + rows, site:site + width]
    placed = []
    for short, index, master, cell_sites, own_m2 in cells:
        for r in order:
            line = free[r] & clear[r] if own_m2 else free[r]
            fit = next((run for run in free_runs(line) if run[1] - run[0] >= cell_sites), None)
            if fit is not None:
                free[r, fit[0]:fit[0] + cell_sites] = False
                placed.append((short, index, master, level + r, site + fit[0], cell_sites))
                break
        else:
            return None
    return placed


def place_group(sites, target, radius, cells, total_sites):
    """Most compact window near the target that holds the group"""
    tx, ty = target
    m2_sites = sum(cell[3] for cell in cells if cell[4])
    centre_level = int(np.clip(np.searchsorted(sites.ys, ty), 0, len(sites.ys) - 1))
    centre_site = int(np.clip((tx - sites.x0) // sites.site, 0, sites.count - 1))
    level_radius = int(radius / sites.height) + 1
    site_radius = int(radius / sites.site) + 1
    candidates = []
    for shape, (rows, width) in enumerate(WINDOWS):
        for level in range(centre_level - level_radius - rows // 2, centre_level + level_radius, 1):
            if level < 0 or level + rows > sites.usable.shape[0]:
                continue
            for site in range(centre_site - site_radius - width // 2, centre_site + site_radius, 10):
                if site < 0 or site + width > sites.count:
                    continue
                if sites.window_sum(level, site, rows, width) < total_sites:
                    continue
                if sites.window_sum(level, site, rows, width, sites.m2_table) < m2_sites:
                    continue
                x = sites.x0 + (site + width / 2) * sites.site
                y = sites.ys[level] + rows * sites.height / 2
                distance = abs(x - tx) + abs(y - ty)
                if distance > radius:
                    continue
                # window area counts as much as its distance from the target
                area = rows * sites.height * width * sites.site
                candidates.append((area / sites.dbu + distance / 4, level, site, rows, width))
    candidates.sort()
    for score, level, site, rows, width in candidates:
        placed = pack(sites, level, site, rows, width, cells)
        if placed is not None:
            for short, index, master, cell_level, cell_site, cell_sites in placed:
                sites.usable[cell_level, cell_site:cell_site + cell_sites] = False
            sites.integral()
            return placed
    return None


def group_box(sites, placed):
    x_min = min(sites.x0 + p[4] * sites.site for p in placed)
    x_max = max(sites.x0 + (p[4] + p[5]) * sites.site for p in placed)
    y_min = min(sites.ys[p[3]] for p in placed)
    y_max = max(sites.ys[p[3]] for p in placed) + sites.height
    return x_min, y_min, x_max, y_max


def kmeans(points, count, rounds=20):
    order = np.argsort(points[:, 0])
    centres = np.array([points[order[int((i + 0.5) * len(points) / count)]] for i in range(count)],
                       dtype=float)
    for _ in range(rounds):
        distance = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest = distance.argmin(axis=1)
        for index in range(count):
            members = points[nearest == index]
            if len(members):
                centres[index] = members.mean(axis=0)
    return centres


def coverage(cells, boxes):
    """Distance from each cell centre to the nearest group box"""
    boxes = np.array(boxes, dtype=float)
    dx = np.maximum(0, np.maximum(boxes[None, :, 0] - cells[:, None, 0], cells[:, None, 0] - boxes[None, :, 2]))
    dy = np.maximum(0, np.maximum(boxes[None, :, 1] - cells[:, None, 1], cells[:, None, 1] - boxes[None, :, 3]))
    distance = np.hypot(dx, dy).min(axis=1)
    return distance


def clock_distance(boxes, clocks, dbu):
    """Smallest gap from each box to a clock shape, searched up to 5 um"""
    reach = 5 * dbu
    bin_size = 2 * dbu
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(clocks):
        for bx in range(x0 // bin_size, x1 // bin_size + 1):
            for by in range(y0 // bin_size, y1 // bin_size + 1):
                bins.setdefault((bx, by), []).append(index)
    clocks = np.array(clocks, dtype=float) if clocks else np.zeros((0, 4))
    result = []
    for x0, y0, x1, y1 in boxes:
        near = set()
        for bx in range((x0 - reach) // bin_size, (x1 + reach) // bin_size + 1):
            for by in range((y0 - reach) // bin_size, (y1 + reach) // bin_size + 1):
                near.update(bins.get((bx, by), ()))
        if not near:
            result.append(float(reach))
            continue
        shapes = clocks[sorted(near)]
        dx = np.maximum(0, np.maximum(shapes[:, 0] - x1, x0 - shapes[:, 2]))
        dy = np.maximum(0, np.maximum(shapes[:, 1] - y1, y0 - shapes[:, 3]))
        result.append(float(min(reach, np.hypot(dx, dy).min())))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    data = read_input(args.input)
    dbu = data["dbu"]
    sites = Sites(data)
    print(f"spare_plan: {len(sites.y_levels)} row heights, {sites.count} sites across, "
          f"{int(sites.usable.sum())} row sites")

    # Mark halos, keep-outs, narrow channels and occupied sites
    # The rows left after the first three are where the grid may put a group.
    for kind, region, x0, y0, x1, y1 in data["insts"]:
        if kind == "macro":
            sites.block((x0, y0, x1, y1), int((HALO_X + CHANNEL_CLEARANCE) * dbu),
                        int((HALO_Y + CHANNEL_CLEARANCE) * dbu))
    for box in data["keepouts"]:
        sites.block(box, int(CHANNEL_CLEARANCE * dbu), int(CHANNEL_CLEARANCE * dbu))
    sites.integral()
    row_table = sites.table.copy()
    for kind, region, x0, y0, x1, y1 in data["insts"]:
        sites.block((x0, y0, x1, y1))
    free_sites = int(sites.usable.sum())

    # Keep the cells' pins reachable
    # A spare's input pins are reached on M2 over the cell, with every released wire held,
    # so a site whose row has few M2 tracks left is not used.
    crowded = sites.taken_tracks(data["tracks"]) > MAX_TAKEN_TRACKS
    sites.usable &= ~crowded
    # A flop's D, SI and SE pins and a latch's obstructions are on M2 themselves.
    sites.m2_clear = sites.clear_of(data["tracks"], int(M2_CLEARANCE_X * dbu), int(M2_CLEARANCE_Y * dbu))
    print(f"spare_plan: {free_sites} free sites outside halos and narrow channels, "
          f"{int(sites.usable.sum())} of them with {8 - MAX_TAKEN_TRACKS} M2 slots or more free")
    free_sites = int(sites.usable.sum())

    # Keep the clock margin
    margin = int(CLOCK_MARGIN * dbu)
    for box in data["clocks"]:
        sites.block(box, margin, margin)
    print(f"spare_plan: {free_sites} of those sites, {int(sites.usable.sum())} of them also clear of "
          f"{len(data['clocks'])} clock shapes")
    sites.integral()

    # Group contents in site units
    def contents(kind):
        cells = []
        for short, count in data["contents"][kind].items():
            width, master, own_m2 = data["masters"][short]
            for index in range(count):
                cells.append((short, index, master, width // sites.site, own_m2))
        cells.sort(key=lambda cell: -cell[3])
        return cells

    groups = []

    def add_group(region, number, target, radius, kind):
        cells = contents(kind)
        total = sum(cell[3] for cell in cells)
        placed = None
        while placed is None and radius <= 64 * dbu:
            placed = place_group(sites, target, radius, cells, total)
            radius *= 2
        if placed is None:
            return None
        name = f"spare_{region}_{number:02d}"
        groups.append({"name": name, "region": region, "cells": placed, "box": group_box(sites, placed)})
        return groups[-1]

    # Control groups around the logic that each region holds
    cell_centres = {}
    for kind, region, x0, y0, x1, y1 in data["insts"]:
        if kind == "cell":
            cell_centres.setdefault(region, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    control_cells = 0
    for region, count in data["regions"]:
        points = np.array(cell_centres.get(region, []))
        if len(points) < count:
            sys.exit(f"spare_plan: region {region} has {len(points)} cells for {count} groups")
        for number, centre in enumerate(kmeans(points, count)):
            group = add_group(region, number, tuple(centre), 10 * dbu, "control")
            if group is None:
                sys.exit(f"spare_plan: no room for group {number} of region {region}")
            control_cells += len(group["cells"])
        print(f"spare_plan: region {region}, {len(points)} cells, {count} groups")

    # Coverage grid over the rows
    # The pitch is the one whose grid points over usable rows come nearest a group count.
    # Groups are then added where a cell is still too far from one, and the grid is
    # planned again with more or fewer points until the total comes near the level's target.
    x_min, y_min, x_max, y_max = data["core"]

    def grid_points(grid_count):
        best = None
        for pitch in np.arange(8.0, 80.0, 0.25):
            for ratio in (0.8, 0.9, 1.0, 1.1, 1.25):
                step_x = pitch * dbu
                step_y = pitch * ratio * dbu
                columns = int((x_max - x_min) // step_x)
                rows = int((y_max - y_min) // step_y)
                if columns < 1 or rows < 1:
                    continue
                x_start = x_min + ((x_max - x_min) - (columns - 1) * step_x) / 2
                y_start = y_min + ((y_max - y_min) - (rows - 1) * step_y) / 2
                # a point counts when rows cover half the box of half a pitch around it
                half_rows = max(4, int(step_y / 2 / sites.height))
                half_sites = max(100, int(step_x / 2 / sites.site))
                points = []
                for i in range(columns):
                    for j in range(rows):
                        x = x_start + i * step_x
                        y = y_start + j * step_y
                        level = int(np.searchsorted(sites.ys, y)) - half_rows // 2
                        site = int((x - sites.x0) // sites.site) - half_sites // 2
                        level = min(max(level, 0), sites.usable.shape[0] - half_rows)
                        site = min(max(site, 0), sites.count - half_sites)
                        covered = (row_table[level + half_rows, site + half_sites]
                                   - row_table[level, site + half_sites]
                                   - row_table[level + half_rows, site] + row_table[level, site])
                        if 2 * covered >= half_rows * half_sites:
                            points.append((x, y))
                if best is None or abs(len(points) - grid_count) < abs(len(best[1]) - grid_count):
                    best = (pitch, points, pitch * ratio)
        return best

    cells = np.array([((x0 + x1) / 2, (y0 + y1) / 2) for kind, region, x0, y0, x1, y1 in data["insts"]
                      if kind == "cell"], dtype=float)
    control_groups = list(groups)
    control_usable = sites.usable.copy()
    grid_count = max(1, round((data["target"] - control_cells) / 15))
    attempts = []
    for attempt in range(8):
        groups[:] = control_groups
        sites.usable[:] = control_usable
        sites.integral()
        pitch, points, pitch_y = grid_points(grid_count)
        number = 0
        channel = 0
        for point in points:
            if add_group("grid", number, point, max(pitch, pitch_y) * dbu / 2, "standard") is not None:
                number += 1
        extra = 0
        unreachable = np.zeros(len(cells), dtype=bool)
        while extra < MAX_EXTRA_GROUPS:
            distance = coverage(cells, [group["box"] for group in groups])
            distance[unreachable] = 0
            worst = int(distance.argmax())
            if distance[worst] <= COVERAGE_LIMIT * dbu:
                break
            before = sites.usable.copy()
            group = add_group("grid", number, tuple(cells[worst]), 10 * dbu, "standard")
            if group is not None and coverage(cells[worst:worst + 1], [group["box"]])[0] <= COVERAGE_LIMIT * dbu:
                number += 1
                extra += 1
                continue
            if group is not None:
                groups.pop()
                sites.usable[:] = before
                sites.integral()
            # No room for a standard group within reach of this cell: its two flops need
            # sites clear of released M2, which the read-out channels and the rows between
            # the lanes seldom have. A channel group holds the standard group's gates and
            # tie cells without the flops.
            if channel < MAX_CHANNEL_GROUPS:
                group = add_group("channel", channel, tuple(cells[worst]), 10 * dbu, "channel")
                if group is not None and \
                        coverage(cells[worst:worst + 1], [group["box"]])[0] <= COVERAGE_LIMIT * dbu:
                    channel += 1
                    continue
                if group is not None:
                    groups.pop()
                    sites.usable[:] = before
                    sites.integral()
            # No room for either: the cells around it are judged from the other groups alone.
            unreachable |= np.abs(cells - cells[worst]).sum(axis=1) < 5 * dbu
        distance = coverage(cells, [group["box"] for group in groups])
        total = sum(len(group["cells"]) for group in groups)
        print(f"spare_plan: grid pitch {pitch:.2f} by {pitch_y:.2f} um, {number - extra} grid points and {extra} groups "
              f"added for coverage, {channel} channel groups, {total} cells, "
              f"largest distance {distance.max() / dbu:.1f} um")
        open_worst = distance[~unreachable].max()
        # a total above the target counts twice as far from it as one below
        miss = total - data["target"]
        attempts.append(((2 * miss if miss > 0 else -miss) + (1e6 if open_worst > COVERAGE_LIMIT * dbu else 0),
                         attempt, list(groups), sites.usable.copy(), (pitch, pitch_y), distance, extra,
                         number, unreachable.copy(), channel))
        if abs(total - data["target"]) <= 15:
            break
        grid_count = max(1, grid_count + round(0.7 * (data["target"] - total) / 15) or
                         (1 if total < data["target"] else -1))
    score, attempt, chosen, usable, (pitch, pitch_y), distance, extra, number, unreachable, channel = min(
        attempts, key=lambda a: a[:2])
    groups[:] = chosen
    sites.usable[:] = usable
    worst_distance = float(distance.max()) / dbu
    open_distance = float(distance[~unreachable].max()) / dbu
    print(f"spare_plan: {number} grid groups at a pitch of {pitch:.2f} by {pitch_y:.2f} um, {extra} of them "
          f"added for coverage, {channel} channel groups, "
          f"largest distance from a cell to a group {open_distance:.1f} um, {worst_distance:.1f} um with the "
          f"{int(unreachable.sum())} cells that no group can reach within {COVERAGE_LIMIT:.0f} um")

    # Clock clearance of every spare
    boxes = []
    for group in groups:
        for short, index, master, level, site, cell_sites in group["cells"]:
            x = sites.x0 + site * sites.site
            y = int(sites.ys[level])
            boxes.append((x, y, x + cell_sites * sites.site, y + sites.height))
    gaps = clock_distance(boxes, data["clocks"], dbu)
    if min(gaps) < margin:
        sys.exit(f"spare_plan: a spare lies {min(gaps) / dbu:.3f} um from a clock shape")

    with open(args.output, "w") as handle:
        handle.write("# generated by flow/spare_plan.py\n")
        position = 0
        region_gaps = {}
        for group in groups:
            for short, index, master, level, site, cell_sites in group["cells"]:
                x = sites.x0 + site * sites.site
                y = int(sites.ys[level])
                handle.write("\t".join(str(v) for v in ("cell", group["name"], group["region"], short, index,
                                                         master, x, y, sites.orient[y])) + "\n")
                region_gaps.setdefault(group["region"], []).append(gaps[position])
                position += 1
        handle.write(f"figure\tcoverage\t{open_distance:.1f}\n")
        handle.write(f"figure\tcoverage_narrow\t{worst_distance:.1f}\n")
        handle.write(f"figure\tnarrow_cells\t{int(unreachable.sum())}\n")
        handle.write(f"figure\tpitch\t{pitch:.2f} by {pitch_y:.2f}\n")
        handle.write(f"figure\tclock_distance\t{min(gaps) / dbu:.3f}\n")
        for region, values in region_gaps.items():
            handle.write(f"figure\tclock_distance_{region}\t{min(values) / dbu:.3f}\n")
    print(f"spare_plan: {len(groups)} groups, {len(boxes)} cells, nearest clock shape {min(gaps) / dbu:.3f} um")


if __name__ == "__main__":
    main()
