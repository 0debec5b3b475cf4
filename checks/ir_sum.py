# Static IR drop summed over the levels

import argparse
import csv
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Check, CheckError

GROUND = re.compile(r"(VSS|GND)", re.I)


class Level:
    """One level's sign-off run: its ir figures and the voltage of every segment and pin of each net."""

    def __init__(self, report_path, check):
        if not os.path.isfile(report_path):
            raise CheckError(f"no report {report_path}")
        report = json.load(open(report_path))
        self.name = report.get("name", report_path)
        ir = report.get("checks", {}).get("ir")
        if ir is None:
            raise CheckError(f"{report_path}: the run has no ir check")
        # An open check failed under a pending row, so its figures stand like a failed one's
        if ir.get("status") not in ("pass", "fail", "open"):
            raise CheckError(f"{report_path}: the ir check ended '{ir.get('status')}'")
        figures = {**ir.get("figures", {}), **report.get("figures", {})}
        for key in ("ir_drop_pct", "ir_drop_mv"):
            if not isinstance(figures.get(key), (int, float)):
                raise CheckError(f"{report_path}: no figure {key}")
        self.drop_pct = float(figures["ir_drop_pct"])
        self.drop_mv = float(figures["ir_drop_mv"])
        check.say(f"{self.name}: ir {ir.get('status')}, worst drop {self.drop_mv:.2f} mV, {self.drop_pct:.3f}% "
                  f"({report_path})")

        # Read each net's voltages
        folder = os.path.join(os.path.dirname(report_path), "ir")
        paths = sorted(glob.glob(os.path.join(folder, "*.voltage.csv")))
        if not paths:
            raise CheckError(f"{self.name}: no voltage files in {folder}")
        self.nets = {}
        for path in paths:
            net = os.path.basename(path)[:-len(".voltage.csv")]
            self.nets[net] = read_voltages(path)
            rows = self.nets[net]
            check.say(f"{self.name}: {net} {len(rows)} segments and pins, worst drop "
                      f"{1000 * max(drop for _, drop in rows):.2f} mV")

        # Hold the files to the report's own figure, so that a misread column cannot pass
        worst = 1000 * max(drop for rows in self.nets.values() for _, drop in rows)
        if abs(worst - self.drop_mv) > max(0.05, 0.02 * self.drop_mv):
            raise CheckError(f"{self.name}: the voltage files give {worst:.2f} mV of worst drop, the report "
                             f"{self.drop_mv:.2f} mV, so the files are not read as written")
        if self.drop_pct <= 0:
            raise CheckError(f"{self.name}: ir_drop_pct is {self.drop_pct}, so the supply cannot be derived")
        self.supply = self.drop_mv / 1000 / (self.drop_pct / 100)

    def worst_pct(self, net):
        return 100 * max(drop for _, drop in self.nets[net]) / self.supply

    def pins_pct(self, net, instance):
        """Worst drop at the supply pins of one instance, in percent of the supply."""
        pattern = re.compile(rf"(^|[^\w]){re.escape(instance)}([/:.]|$)")
        drops = [drop for names, drop in self.nets[net] if any(pattern.search(name) for name in names)]
        if not drops:
            raise CheckError(f"{self.name}: no pin of {instance} on {net}")
        return 100 * max(drops) / self.supply, len(drops)


def read_voltages(path):
    """(text fields, drop in volts) of each row; the drop counts from the net's own feed voltage."""
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if len(rows) < 2:
        raise CheckError(f"{path}: no rows")
    header = [name.strip().lower() for name in rows[0]]
    columns = [index for index, name in enumerate(header) if re.fullmatch(r"v|volts?|voltage(_v)?|v_v", name)]
    if len(columns) != 1:
        raise CheckError(f"{path}: no single voltage column in {rows[0]}")
    column = columns[0]
    values = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: unparsed row {row}")
        names = [field for index, field in enumerate(row) if index != column and not re.fullmatch(r"[-+.\deE]+", field)]
        values.append((names, float(row[column])))
    net = os.path.basename(path)[:-len(".voltage.csv")]
    feed = min(value for _, value in values) if GROUND.search(net) else max(value for _, value in values)
    return [(names, abs(value - feed)) for names, value in values]


def main(check):
    parser = argparse.ArgumentParser(description="Sum of each partition's worst drop and the top's drop at its pins")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--instances", nargs="+", default=[f"u_port{index}" for index in range(4)])
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply, for each rail")
    args = parser.parse_args()

    partition = Level(args.partition, check)
    top = Level(args.top, check)
    if abs(partition.supply - top.supply) > 0.005:
        raise CheckError(f"the levels' drops are taken at different supplies, {partition.supply:.3f} V and "
                         f"{top.supply:.3f} V")
    check.say(f"supply {top.supply:.3f} V, derived from each report's drop in mV and in percent")
    rails = sorted(set(partition.nets) & set(top.nets))
    missing = sorted(set(partition.nets) ^ set(top.nets))
    if missing:
        raise CheckError(f"rails not analyzed at both levels: {' '.join(missing)}")
    if not rails:
        raise CheckError("no rail to sum")

    # Add the top's drop at each partition's pins to the partition's own worst drop
    for rail in rails:
        inside = partition.worst_pct(rail)
        worst = None
        for instance in args.instances:
            outside, pins = top.pins_pct(rail, instance)
            check.say(f"{rail} {instance}: {outside:.3f}% at the top over {pins} pins, {inside:.3f}% inside, "
                      f"{inside + outside:.3f}% in all")
            worst = max(worst or 0.0, inside + outside)
        check.figure(f"{rail}.drop_sum", worst, "%", limit=args.limit, digits=3)


if __name__ == "__main__":
    Check("ir_sum").run(main)
