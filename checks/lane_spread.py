# Lane offsets and spread

import re

PASS_THROUGH_CELLS = re.compile(r"(BUF|INV|HB)")


def mean_arrivals(row):
    """Mean of early and late arrival, for a rise and for a fall."""
    return {edge: (row[f"min_{edge}"] + row[f"max_{edge}"]) / 2 for edge in ("rise", "fall")}


def judge_lane(check, lane, offsets, limit):
    """Spread and mean of the offsets of one lane, over its bits, rises and falls together."""
    values = [value for offset in offsets for value in offset.values()]
    spread = max(values) - min(values)
    rise = [offset["rise"] for offset in offsets]
    fall = [offset["fall"] for offset in offsets]
    check.say(f"{lane}: {len(offsets)} bits, offset {min(values):.1f} to {max(values):.1f} ps, "
              f"rises alone {max(rise) - min(rise):.1f} ps, falls alone {max(fall) - min(fall):.1f} ps")
    check.figure(f"{lane}.mean_offset", sum(values) / len(values), "ps")
    check.figure(f"{lane}.spread", spread, "ps", limit=limit)
