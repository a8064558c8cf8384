#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# throughput.py
# Cycle model of cluster issue on the workload
# -----------------------------------------------------------------------------

import argparse
import random
import shlex
import statistics
import sys
import textwrap
from pathlib import Path

from occ_model import Box, Cluster, make_footprint

REGION_WIDTH  = 2048
REGION_HEIGHT = 1024
MESH_CLUSTERS = 32
STEP          = 8
HALF_MINIMUM  = 2
HALF_MAXIMUM  = 16

WARMUP_CYCLES = 1000
WINDOW_CYCLES = 4000
ISSUE_WINDOW  = 4
QUEUE_ENTRIES = 12
FRONT_STAGES  = 1
VERDICT_DELAY = 6
REORDER_SLOTS = 32
STARVE_LIMIT  = 4


# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------

def clamp(value, low, high):
    return min(max(value, low), high)


def workload(rng):
    """Mesh-ordered clusters, for ever."""
    cluster_id = 0
    while True:
        x = rng.randrange(REGION_WIDTH)
        y = rng.randrange(REGION_HEIGHT)

        for index in range(MESH_CLUSTERS):
            if index:
                x = clamp(x + rng.randint(-STEP, STEP), 0, REGION_WIDTH - 1)
                y = clamp(y + rng.randint(-STEP, STEP), 0, REGION_HEIGHT - 1)
            half_width = rng.randint(HALF_MINIMUM, HALF_MAXIMUM)
            half_height = rng.randint(HALF_MINIMUM, HALF_MAXIMUM)
            depth = rng.randrange(1 << 16)

            # A half size h gives a box exactly 2h texels wide, clipped to the region.
            box = Box(max(x - half_width, 0),
                      max(y - half_height, 0),
                      min(x + half_width - 1, REGION_WIDTH - 1),
                      min(y + half_height - 1, REGION_HEIGHT - 1))
            yield Cluster(box, depth, cluster_id & 0xFFFF)
            cluster_id += 1


# -----------------------------------------------------------------------------
# Issue queue entries and fill beats
# -----------------------------------------------------------------------------

class Entry:
    __slots__ = ("number", "banks", "parities", "fill_tile", "issued")

    def __init__(self, number, cluster, footprint_texels):
        footprint = make_footprint(cluster.box, footprint_texels)
        centre_x = (cluster.box.xmin + cluster.box.xmax) >> 1 >> footprint.level
        centre_y = (cluster.box.ymin + cluster.box.ymax) >> 1 >> footprint.level
        self.number = number
        self.banks = footprint.banks
        self.parities = footprint.tag_parities
        self.fill_tile = (centre_x >> 3, centre_y >> 3)
        self.issued = None

    def conflicts(self, other):
        return any(bank in other.banks and other.banks[bank] != slot
                   for bank, slot in self.banks.items())


class FillBeat:
    __slots__ = ("beat", "parity")

    def __init__(self, beat, tile):
        tx, ty = tile
        self.beat = beat
        self.parity = (ty & 1) << 1 | (tx & 1)

    def blocks(self, entry):
        row = range(4 * self.beat, 4 * self.beat + 4)
        if any(bank in entry.banks for bank in row):
            return True
        return self.beat in (0, 3) and self.parity in entry.parities


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

def simulate(footprint_texels, fill_period, queue_entries, seed,
             issue_window=ISSUE_WINDOW):
    """One run; queue_entries None means an unbounded issue queue."""
    source = workload(random.Random(seed))
    accepted = 0
    front = [[] for _ in range(FRONT_STAGES)]
    queue = []
    fills = []
    losses = 0
    latest = None
    entries = []
    released = 0
    totals = dict(accepted=0, issued=0, conflict=0, fill=0, reorder_peak=0)

    for cycle in range(WARMUP_CYCLES + WINDOW_CYCLES):
        measured = cycle >= WARMUP_CYCLES
        waiting = len(queue)
        in_front = sum(len(stage) for stage in front)

        # fill push
        if fill_period and cycle % fill_period == 0 and latest is not None:
            fills.extend(FillBeat(beat, latest.fill_tile) for beat in range(4))
        fill = fills[0] if fills else None

        # issue
        window = queue[:issue_window]
        fill_wins = fill is not None
        if fill is not None and window and fill.blocks(window[0]) and losses >= STARVE_LIMIT:
            fill_wins = False

        lane0 = next((entry for entry in window
                      if not (fill_wins and fill.blocks(entry))), None)
        lane1 = None
        if lane0 is not None:
            lane1 = next((entry for entry in window
                          if entry is not lane0
                          and not entry.conflicts(lane0)
                          and not (fill_wins and fill.blocks(entry))), None)
        issued = [entry for entry in (lane0, lane1) if entry is not None]

        if window and lane0 is not window[0]:
            losses += 1
        else:
            losses = 0
        if fill_wins:
            fills.pop(0)

        for entry in issued:
            entry.issued = cycle
            queue.remove(entry)

        if measured:
            totals["issued"] += len(issued)
            totals["fill"] += fill_wins
            totals["conflict"] += len(issued) < min(2, waiting)

        # verdicts leave in order
        for _ in range(2):
            if released < len(entries) and entries[released].issued is not None \
                    and entries[released].issued + VERDICT_DELAY <= cycle:
                released += 1
        totals["reorder_peak"] = max(totals["reorder_peak"], len(entries) - released)

        # front end into the queue
        queue.extend(front[-1])
        entries.extend(front[-1])
        front = [[]] + front[:-1]

        # accept a beat of two when the queue has room for it and the front end
        if queue_entries is None or waiting + in_front + 2 <= queue_entries:
            beat = []
            for _ in range(2):
                beat.append(Entry(accepted, next(source), footprint_texels))
                accepted += 1
            front[0] = beat
            latest = beat[-1]
            if measured:
                totals["accepted"] += 2

    # An unbounded queue reserves entries without limit, so only a bounded one is held to it.
    if queue_entries is not None and totals["reorder_peak"] > REORDER_SLOTS:
        raise RuntimeError("reorder buffer overrun in the model")
    return totals


def mean_rate(runs, key):
    return statistics.mean(run[key] for run in runs) / WINDOW_CYCLES


def rate_table(footprints, fill_periods, seeds, queue_entries):
    rows = []
    for footprint_texels in footprints:
        for fill_period in fill_periods:
            bounded = [simulate(footprint_texels, fill_period, queue_entries, seed)
                       for seed in seeds]
            unbounded = [simulate(footprint_texels, fill_period, None, seed)
                         for seed in seeds]
            accepted = [run["accepted"] for run in bounded]
            rows.append(dict(
                footprint=footprint_texels,
                fill=fill_period,
                rate=mean_rate(bounded, "accepted"),
                worst=min(accepted) / WINDOW_CYCLES,
                unbounded=mean_rate(unbounded, "issued"),
                conflict=mean_rate(bounded, "conflict"),
                fill_share=mean_rate(bounded, "fill"),
                reorder=max(run["reorder_peak"] for run in bounded)))
    return rows


def queue_table(footprints, fill_period, queue_sizes, seeds):
    rows = []
    for footprint_texels in footprints:
        rates = [mean_rate([simulate(footprint_texels, fill_period, size, seed)
                            for seed in seeds], "accepted")
                 for size in queue_sizes]
        rows.append((footprint_texels, rates))
    return rows


def in_order_table(footprints, seeds):
    rows = []
    for footprint_texels in footprints:
        runs = [simulate(footprint_texels, None, None, seed, issue_window=2)
                for seed in seeds]
        rows.append((footprint_texels, mean_rate(runs, "issued")))
    return rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def fill_label(fill_period):
    return "none" if not fill_period else f"1/{fill_period}"


def rst_table(header, rows):
    cells = [tuple(str(cell) for cell in row) for row in [header, *rows]]
    widths = [max(len(cell) for cell in column) for column in zip(*cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in cells]
    return "\n".join([rule, lines[0], rule, *lines[1:], rule])


def rate_rows(rows):
    return [(row["footprint"], fill_label(row["fill"]),
             f"{row['rate']:.3f}", f"{row['worst']:.3f}", f"{row['unbounded']:.3f}",
             f"{100 * row['conflict']:.1f} %", f"{100 * row['fill_share']:.1f} %",
             row["reorder"])
            for row in rows]


RATE_HEADER = ("F", "Fill", "Rate", "Worst seed", "Unbounded", "Conflict", "Fill beats", "ROB peak")


def write_record(path, command, args, rows, queue_rows, in_order):
    seed_text = ", ".join(str(seed) for seed in args.seeds)
    queue_header = ("F", *(f"{size} entries" for size in args.compare))
    queue_body = [(footprint, *(f"{rate:.3f}" for rate in rates))
                  for footprint, rates in queue_rows]
    order_body = [(footprint, f"{rate:.3f}") for footprint, rate in in_order]

    workload_rows = [row for row in rows if row["fill"] == args.workload_fill]
    loss_text = " ".join(
        f"At FOOTPRINT_TEXELS = {row['footprint']} the {args.queue}-entry queue gives "
        f"{row['rate']:.3f} clusters per cycle at the workload's fill rate "
        f"({row['worst']:.3f} in the worst seed), against {row['unbounded']:.3f} "
        f"with an unbounded queue."
        for row in workload_rows)
    depth_text = textwrap.fill(
        "A beat is accepted only while at most "
        f"{args.queue - 2 * FRONT_STAGES - 2} entries wait, so the queue depth bounds "
        f"what the window of four can choose from. {loss_text} The next table "
        f"gives the rate at the workload's fill rate ({fill_label(args.workload_fill)}) "
        "for other queue depths under the same credit rule.", width=78)

    text = f"""Issue rate predicted by the model
=================================

The cycle model in ``model/throughput.py`` applies the issue rule of the
specification to its workload (meshes of 32 clusters in a 2048 by 1024
region, BASE_LEVEL 0, two clusters offered in every cycle). A beat enters
the front end (the level-select stage) only when the issue queue has free entries for it and
for the clusters already in the front end, counted at the start of the cycle
before that cycle's issues. Fill tiles of four beats are pushed at a fixed
period, each the tile under the centre of the latest accepted cluster at that
cluster's level.

The record was made by::

    {command}

Every figure is measured over 4,000 cycles after 1,000 cycles of traffic and
is the mean over seeds {seed_text} unless the table says otherwise.

1. Rate
-------

The next table gives clusters accepted per cycle with the {args.queue}-entry queue,
as the mean (Rate) and in the worst seed, clusters issued per cycle with an
unbounded queue, and the share of cycles that were conflict cycles or wrote a
fill beat. A conflict cycle is one in which fewer clusters issue than
min(2, entries waiting), so it includes cycles lost to fill beats. The last
column is the largest reorder buffer occupancy seen in any seed.

{rst_table(RATE_HEADER, rate_rows(rows))}

2. Issue queue depth
--------------------

{depth_text}

{rst_table(queue_header, queue_body)}

3. In-order reference
---------------------

The next table gives the rate without fills and with an unbounded queue when
lane 1 may take only the second oldest cluster.

{rst_table(("F", "In order"), order_body)}

4. Limits of the model
----------------------

The model starts after the reset sweep and does not model it. Hits and
misses do not change the issue rule, so cache contents are not modelled. A
fill beat that loses to the oldest cluster stays at the head of the fill
queue and is offered again in the next cycle. The workload generator uses
Python's own random number generator, so the testbench draws different
clusters from the same distributions. These figures are predictions and have
not yet been compared with a rate measured on the RTL.
"""
    Path(path).write_text(text)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Issue rate of the occ block on the workload")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--queue", type=int, default=QUEUE_ENTRIES)
    parser.add_argument("--compare", type=int, nargs="+", default=[8, 10, 12, 16],
                        help="queue depths compared at the workload's fill rate")
    parser.add_argument("--footprint", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--fill", type=int, nargs="+", default=[32, 0, 16, 8],
                        help="cycles between fill tiles, 0 for none")
    parser.add_argument("--workload-fill", type=int, default=32)
    parser.add_argument("--record", help="run record to write (reStructuredText)")
    args = parser.parse_args()

    rows = rate_table(args.footprint, args.fill, args.seeds, args.queue)
    queue_rows = queue_table(args.footprint, args.workload_fill, args.compare, args.seeds)
    in_order = in_order_table(args.footprint, args.seeds)

    print(rst_table(RATE_HEADER, rate_rows(rows)))
    print()
    print(rst_table(("F", *(f"{size} entries" for size in args.compare)),
                    [(footprint, *(f"{rate:.3f}" for rate in rates))
                     for footprint, rates in queue_rows]))
    print()
    print(rst_table(("F", "In order"), [(footprint, f"{rate:.3f}") for footprint, rate in in_order]))

    if args.record:
        command = " ".join(["python3", "model/throughput.py", *map(shlex.quote, sys.argv[1:])])
        write_record(args.record, command, args, rows, queue_rows, in_order)


if __name__ == "__main__":
    main()
