# Clock latency at register clock pins

import argparse
import collections
import re

NEGATIVE_EDGE_CELLS = re.compile(r"(DFFL|SDFL)")
CLOCK_GATE_CELLS = re.compile(r"ICG")


def clock_limits(text):
    fields = text.split(":")
    if len(fields) != 3:
        raise argparse.ArgumentTypeError(f"{text}: give NAME:INSERTION_PS:SKEW_PS")
    return fields[0], float(fields[1]), float(fields[2])


def sink_latency(row, edges):
    """Mean of early and late latency of the register's active edge, and the late one, in ps."""
    active = "fall" if NEGATIVE_EDGE_CELLS.match(row["cell"]) else "rise"
    other = "rise" if active == "fall" else "fall"
    # A path that inverts the clock brings the pin's active edge from the opposite source edge,
    # which shows as the active edge arriving after the other one.
    inverted = row[f"max_{active}"] > row[f"max_{other}"]
    source = edges[1] if (active == "rise") == inverted else edges[0]
    early = row[f"min_{active}"] - source
    late = row[f"max_{active}"] - source
    return (early + late) / 2, late, active, inverted


def judge(check, name, rows, edges, insertion_limit, skew_limit, max_leaf_fanout, macro_cells, partition_cells=()):
    """Insertion and skew of one clock over its register clock pins, once its tree is built."""
    # A hardened partition's clock pin starts its own tree, so it is shown and not counted
    for row in rows:
        if row["cell"] in partition_cells:
            mean, late, _, _ = sink_latency(row, edges)
            check.say(f"{name}: partition pin {row['pin']} at {mean:.1f} ps, late {late:.1f} ps")
    sinks = [row for row in rows if not CLOCK_GATE_CELLS.match(row["cell"]) and row["cell"] not in partition_cells]
    if not sinks:
        check.fail(f"{name} reaches no register clock pin")
        return

    # Count the sinks and look for the tree
    macros = sum(1 for row in sinks if row["cell"] in macro_cells)
    fanout = collections.Counter(row["net"] for row in sinks)
    net, largest = fanout.most_common(1)[0]
    gates = sum(1 for row in rows if CLOCK_GATE_CELLS.match(row["cell"]))
    check.say(f"{name}: {len(sinks)} sinks ({len(sinks) - macros} flip-flops, {macros} macro pins), {gates} clock "
              f"gates, {len(fanout)} leaf nets, the largest with {largest} sinks")
    if largest > max_leaf_fanout:
        check.fail(f"{name} has no built tree: net {net} drives {largest} register clock pins")
        check.say(f"{name}: no figures, since the tree is not built")
        return

    # Measure the latency of each sink
    latencies = sorted(sink_latency(row, edges) + (row["pin"],) for row in sinks)
    edges_used = collections.Counter(item[2] for item in latencies)
    inverted = sum(1 for item in latencies if item[3])
    earliest = latencies[0]
    latest = latencies[-1]
    average = sum(item[0] for item in latencies) / len(latencies)
    check.say(f"{name}: active edges {dict(edges_used)}, {inverted} sinks behind an inverted path")
    check.say(f"{name}: latency {earliest[0]:.1f} to {latest[0]:.1f} ps, average {average:.1f} ps, "
              f"late at most {max(item[1] for item in latencies):.1f} ps")
    check.say(f"{name}: earliest {earliest[4]}, latest {latest[4]}")
    check.figure(f"{name}.insertion", latest[0], "ps", limit=insertion_limit)
    check.figure(f"{name}.skew", latest[0] - earliest[0], "ps", limit=skew_limit)
