#!/usr/bin/env python3
# =============================================================================
# stage_times.py    Wall time and peak memory of each flow stage
# =============================================================================
"""Print an RST table of the wall time and peak memory of every stage log.

usage: stage_times.py LOG_DIR [LOG_DIR ...]

Each LOG_DIR is a flow log folder (logs/asap7/occ/VARIANT). Every *.log in it
must end with the line that /usr/bin/time writes, as the flow's and the ECO
stage's logs do; a log without it fails the script.
"""

import pathlib
import re
import sys

TIME_LINE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(hours, minutes, secs):
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main(folders):
    rows = []
    for folder in folders:
        path = pathlib.Path(folder)
        logs = sorted(path.glob("*.log"))
        if not logs:
            sys.exit(f"stage_times: no stage log in {path}")
        for log in logs:
            matches = TIME_LINE.findall(log.read_text(errors="replace"))
            if not matches:
                sys.exit(f"stage_times: {log} has no elapsed-time line")
            hours, minutes, secs, peak_kb = matches[-1]
            rows.append((f"{path.name}/{log.stem}", seconds(hours, minutes, secs), int(peak_kb) / 1024 / 1024))

    name_width = max(len("Stage"), *(len(row[0]) for row in rows))
    rule = f"{'=' * name_width}  ==========  ============"
    print(rule)
    print(f"{'Stage':<{name_width}}  {'Wall (min)':>10}  {'Peak (GiB)':>12}")
    print(rule)
    for name, wall, peak in rows:
        print(f"{name:<{name_width}}  {wall / 60:>10.1f}  {peak:>12.2f}")
    print(rule)
    total = sum(row[1] for row in rows)
    print(f"Total wall time {total / 60:.1f} min, largest peak {max(row[2] for row in rows):.2f} GiB")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
