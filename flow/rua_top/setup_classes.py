"""Setup misses of one stage by unit, and the hold cells on their paths.

Reads what flow/rua_top/setup_classes.tcl wrote (STAGE_setup_classes.txt and STAGE_setup_paths.rpt)
and prints, for each unit, the failing endpoints with the tree's clocks and with ideal clocks, how many
of the failing paths carry hold cells (instances named holdN), their delay, and how many paths would
meet setup without them. Stops on a report it cannot read.
"""

import collections
import re
import sys


def main(classes_file, paths_file):
    counts = {"propagated": collections.Counter(), "ideal": collections.Counter()}
    ideal_wns = None
    with open(classes_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ideal_wns":
                ideal_wns = float(fields[1])
            elif len(fields) == 3 and fields[0] in counts:
                counts[fields[0]][fields[1]] = int(fields[2])
            else:
                raise SystemExit(f"setup_classes: unread line in {classes_file}: {line.rstrip()}")
    if ideal_wns is None:
        raise SystemExit(f"setup_classes: no ideal_wns in {classes_file}")
    text = open(paths_file).read()
    paths = text.split("Startpoint:")[1:]
    if len(paths) != sum(counts["propagated"].values()):
        raise SystemExit(f"setup_classes: {len(paths)} paths in {paths_file}, "
                         f"{sum(counts['propagated'].values())} failing endpoints counted")
    held = collections.Counter()
    mended = collections.Counter()
    delays = []
    worst = None
    for path in paths:
        endpoint = re.search(r"^Endpoint: (\S+)", path, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(VIOLATED\)", path, re.M)
        if endpoint is None or slack is None:
            raise SystemExit(f"setup_classes: a path without endpoint or slack in {paths_file}")
        unit = re.sub(r"\[\d+\]", "[*]", endpoint.group(1).split("/")[0])
        slack = float(slack.group(1))
        worst = slack if worst is None else min(worst, slack)
        data = path.split("data arrival time")[0]
        delay = sum(float(m.group(1)) for m in
                    re.finditer(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(?:\S*/)?hold\d+/Y ", data, re.M))
        if delay > 0:
            held[unit] += 1
            delays.append(delay)
            if slack + delay >= 0:
                mended[unit] += 1
    total = sum(counts["propagated"].values())
    print(f"failing endpoints: {total} with the tree's clocks (worst {worst:.1f} ps), "
          f"{sum(counts['ideal'].values())} with ideal clocks (worst {ideal_wns:.1f} ps)")
    if delays:
        print(f"paths with hold cells: {len(delays)}, their hold cells {sum(delays) / len(delays):.1f} ps a path "
              f"on average, at most {max(delays):.1f} ps; {sum(mended.values())} would meet without them")
    else:
        print("paths with hold cells: none")
    print(f"{'unit':36} {'tree':>6} {'ideal':>6} {'held':>6} {'mended':>6}")
    for unit in sorted(set(counts["propagated"]) | set(counts["ideal"]),
                       key=lambda u: -max(counts["propagated"][u], counts["ideal"][u])):
        print(f"{unit:36} {counts['propagated'][unit]:6} {counts['ideal'][unit]:6} {held[unit]:6} {mended[unit]:6}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: setup_classes.py CLASSES PATHS")
    main(sys.argv[1], sys.argv[2])
