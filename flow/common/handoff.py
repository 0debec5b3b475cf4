# Hand-off views of a finished run

import bisect
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
views = os.environ["HANDOFF_DIR"]
run = os.environ.get("HANDOFF_RUN", "").strip()
threads = max(1, int(os.environ.get("THREADS", "1")))
python = os.environ.get("PYTHON", "python3")
blocks = dict(item.split(":", 1) for item in os.environ.get("HANDOFF_BLOCKS", "").split())
corners = ["SS", "TT", "FF"]
modes = ["func", "shift"]
signoff = f"build/signoff/{design}"
openroad = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"]
openroad_python = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit"]
start = time.monotonic()


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    print(f"handoff: FAILED: {text}", flush=True)
    sys.exit(1)


def header_lines(title, generator):
    return [title, f"{generator}, run {run}"]


def prepend(path, mark, lines):
    body = open(path).read()
    with open(path, "w") as stream:
        stream.write("".join(f"{mark}{line}\n" for line in lines) + body)


# Check every input before anything is written
if not run:
    fail("name the run that made the views, for example HANDOFF_RUN='P14, commit 5aceab7'")
inputs = [(f"{build}/final.{kind}", f"make final DESIGN={design}") for kind in ("odb", "def", "v", "sdc")]
inputs += [(f"{build}/final_{corner}.spef", f"make final DESIGN={design}") for corner in corners]
inputs += [(f"{build}/final.gds", f"make gds DESIGN={design}"), (f"{build}/{design}.lef", f"make abstract DESIGN={design}"),
           (f"{build}/stitch_chains.rpt", f"make stitch DESIGN={design}"),
           (f"{signoff}/report.json", f"signoff run signoff/{design}.toml")]
for cell, folder in blocks.items():
    inputs += [(f"{folder}/{cell}_scan_chains.txt", f"make handoff DESIGN={cell}"),
               (f"build/signoff/{cell}/report.json", f"signoff run signoff/{cell}.toml")]
missing = [(path, maker) for path, maker in inputs if not os.path.isfile(path)]
for path, maker in missing:
    say(f"missing {path}, which '{maker}' writes")
if missing:
    fail(f"{len(missing)} inputs missing; this target packs a finished run and builds none of them")

# Check that the sign-off run judged power and ir
report = json.load(open(f"{signoff}/report.json"))
for name in ("power", "ir"):
    check = report.get("checks", {}).get(name)
    if check is None:
        fail(f"{signoff}/report.json has no {name} check: run signoff with it")
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"the {name} check of {signoff}/report.json ended '{check.get('status')}'")
say(f"inputs of {design} from {build} and {signoff}, run {run}")

# Start from an empty folder, so that no view of an earlier run stays behind
shutil.rmtree(views, ignore_errors=True)
for folder in (views, f"{views}/reports", f"{views}/logs", f"{views}/work"):
    os.makedirs(folder)

# Copy the views that the flow's stages already write
copies = [("final.gds", f"{design}.gds"), ("final.def", f"{design}.def"), ("final.v", f"{design}.v"),
          ("final.sdc", f"{design}_func.sdc")]
copies += [(f"final_{corner}.spef", f"{design}_{corner}.spef") for corner in corners]
for source, target in copies:
    shutil.copyfile(f"{build}/{source}", f"{views}/{target}")
    say(f"copied {build}/{source} to {views}/{target}")

# Copy the abstract with a header, since it is committed
lef = open(f"{build}/{design}.lef").read()
for needed, what in (("USE POWER", "power pin"), ("USE GROUND", "ground pin"), ("OBS", "obstruction")):
    if needed not in lef:
        fail(f"{build}/{design}.lef has no {what}")
with open(f"{views}/{design}.lef", "w") as stream:
    for line in header_lines(f"{design} abstract: pins, obstructions and supply pins",
                             f"Written by flow/common/abstract.tcl (write_abstract_lef) from {build}/final.odb, "
                             f"copied by flow/common/handoff.py"):
        stream.write(f"# {line}\n")
    stream.write(lef)
say(f"copied {build}/{design}.lef to {views}/{design}.lef")

# Sessions and checks, THREADS at a time
# An own check exits 1 when a figure misses its limit: its report still stands, and says so.
def job(name, command, extra, check=False):
    log = f"{views}/logs/{name}.log"
    status = subprocess.run([python, "flow/common/run.py", log, *command], env={**os.environ, "THREADS": "1", **extra}).returncode
    if status not in ((0, 1) if check else (0,)):
        return f"{name} ended with status {status} (log {log})"
    if check:
        shutil.copyfile(log, f"{views}/reports/{name}.txt")
        verdict = [line for line in open(log) if line.startswith("CHECK ")]
        if not verdict:
            return f"{name} printed no verdict (log {log})"
        say(f"{name}: {verdict[-1].strip()}")
    return None


def libs(corner):
    return os.environ[f"{corner}_LIBS"].split() + os.environ.get(f"MACRO_LIBS_{corner}", "").split()


def timing(corner, mode, view):
    return openroad + ["flow/common/handoff.tcl"], {"VIEW": view, "CORNER": corner, "MODE": mode}


sdc = os.environ["SDC_FILE"]
checks = []
for corner in ("SS", "FF"):
    spef = f"{build}/final_{corner}.spef"
    checks.append((f"clocks_{corner}", openroad_python + ["checks/clock_tree.py", f"{build}/final.odb", "--liberty",
                   *libs(corner), "--sdc", sdc, "--spef", spef, *os.environ["CLOCK_CHECK_ARGS"].split()]))
    if os.environ.get("LANE_INPUTS", "").strip():
        checks.append((f"lanes_{corner}", openroad_python + ["checks/lane_skew.py", f"{build}/final.odb",
                       "--liberty", *libs(corner), "--sdc", sdc, "--spef", spef]))
    # Measure the top's lanes flat, each partition copy from its own hand-off. Its Liberty model is left
    # out, since the timer would link it in place of the netlist.
    for cell, folder in blocks.items():
        flat_libs = [lib for lib in libs(corner) if not os.path.basename(lib).startswith(f"{cell}_")]
        checks.append((f"flat_lanes_{corner}", [python, "checks/flat_lanes.py", "--corner", corner, "--netlist",
                       f"{build}/final.v", "--top-spef", spef, "--block", cell, "--block-netlist", f"{folder}/{cell}.v",
                       "--block-spef", f"{folder}/{cell}_{corner}.spef", "--liberty", *flat_libs, "--sdc", sdc,
                       "checks/flat_crossings.sdc", "--work", f"{views}/work/flat_lanes_{corner}"]))
checks.append(("cells", openroad_python + ["checks/cell_figures.py", f"{build}/final.odb", "--utilization",
               os.environ["UTILIZATION_TARGET"]]))
for cell in blocks:
    checks.append((f"ir_sum_{cell}", [python, "checks/ir_sum.py", "--partition", f"build/signoff/{cell}/report.json",
                   "--top", f"{signoff}/report.json"]))
if blocks:
    say(f"lanes measured flat from the pins of {design} through {', '.join(blocks)}")
elif not os.environ.get("LANE_INPUTS", "").strip():
    say("no lane inputs at this level, so no per-lane report")

errors = []
with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
    shift_sdc = pool.submit(job, "sdc_shift", *timing("SS", "shift", "sdc"))
    started = [pool.submit(job, "netlist", *timing("SS", "func", "netlist"))]
    started += [pool.submit(job, f"model_func_{corner}", *timing(corner, "func", "model")) for corner in corners]
    started += [pool.submit(job, name, openroad_python + [f"flow/common/handoff_{name}.py"], {})
                for name in ("scan", "pins")]
    started += [pool.submit(job, name, command, {}, True) for name, command in checks]
    # The shift models read the shift constraints
    error = shift_sdc.result()
    if error:
        errors.append(error)
    else:
        started += [pool.submit(job, f"model_shift_{corner}", *timing(corner, "shift", "model")) for corner in corners]
    errors += [error for error in (future.result() for future in started) if error]
if errors:
    fail("; ".join(errors))

# Each clock pin of each model carries its insertion, early and late
clocks = None
for mode in modes:
    for corner in corners:
        path = f"{views}/{design}_{mode}_{corner}.lib"
        text = open(path).read()
        pins = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', text)
        if not pins:
            fail(f"{path} has no clock pin")
        for pin in pins:
            block = text[text.index(f'pin("{pin}")'):]
            block = block[:block.index("\n    }\n")]
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if f"timing_type : {kind};" not in block:
                    fail(f"{path}: clock pin {pin} has no {kind} group")
        if clocks is not None and pins != clocks:
            fail(f"{path} has clock pins {pins}, other models {clocks}")
        clocks = pins
say(f"every model gives min and max clock tree paths on {', '.join(clocks)}")


# Summarize the timing at the pins from the models
def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def arcs(path, loads):
    """(pin, kind, related clock, value in ps) of each arc; output delays at the port's load."""
    text = open(path).read()
    found = []
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        body = text[pin.end():]
        body = body[:body.index("\n    }\n")]
        for group in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            related = re.search(r'related_pin : "([^"]+)";', group)
            related = related.group(1) if related else name
            for table in re.finditer(r"(\w+)\((?:scalar|template_\d+)\)\s*\{(.*?)\}", group, re.S):
                table_name, content = table.groups()
                if table_name.endswith("transition"):
                    continue
                values = numbers(re.search(r'values\("([^)]*)"\)', content).group(1))
                index = re.search(r'index_1\("([^)]*)"\)', content)
                if index:
                    if name not in loads:
                        fail(f"no set_load for {name} in the hand-off SDC")
                    value = interpolate(numbers(index.group(1)), values, loads[name])
                else:
                    value = values[0]
                found.append((name, kind, related, value))
    return found


loads = {}
for line in open(f"{views}/{design}_func.sdc"):
    match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]", line)
    if match:
        loads[match.group(2)] = float(match.group(1))
groups = {}
with open(f"{views}/{design}_pins.csv") as stream:
    for row in csv.DictReader(line for line in stream if not line.startswith("#")):
        groups[row["pin"]] = row["interface"] + (f" {row['lane']}" if row["lane"] else "")
kinds = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
         "rising_edge": "clock to output", "falling_edge": "clock to output", "combinational": "combinational",
         "min_clock_tree_path": "insertion", "max_clock_tree_path": "insertion"}
summary = f"{views}/reports/pin_timing.txt"
with open(summary, "w") as stream:
    for line in header_lines(f"{design} timing at the pins from the hand-off models, ps, nominal with no derate; "
                             f"setup and hold are the block's own need, output delays are at the SDC's loads",
                             f"Written by flow/common/handoff.py from the models of {views}"):
        stream.write(f"# {line}\n")
    for mode in modes:
        for corner in corners:
            table = {}
            for name, kind, related, value in arcs(f"{views}/{design}_{mode}_{corner}.lib", loads):
                if kind not in kinds:
                    fail(f"{design}_{mode}_{corner}.lib: {name} has an arc of type {kind}")
                if name not in groups:
                    fail(f"{design}_{mode}_{corner}.lib: pin {name} is not in the pin order")
                key = (groups[name], kinds[kind], related)
                low, high = table.get(key, (value, value))
                table[key] = (min(low, value), max(high, value))
            stream.write(f"\nmode {mode}, corner {corner}\n")
            stream.write(f"{'pins':34}  {'arc':16}  {'clock':10}  {'min':>8}  {'max':>8}\n")
            for (group, kind, related), (low, high) in sorted(table.items()):
                stream.write(f"{group:34}  {kind:16}  {related:10}  {low:8.1f}  {high:8.1f}\n")
say(f"{summary}")


# Power and drop from the sign-off run
def signoff_report(name):
    check = report["checks"][name]
    path = f"{views}/reports/{name}.txt"
    with open(path, "w") as stream:
        for line in header_lines(f"{design} {name} from sign-off, verdict of that run {report.get('verdict')}",
                                 f"Written by flow/common/handoff.py from {signoff}/report.json"):
            stream.write(f"# {line}\n")
        stream.write(f"check {name}: {check.get('status')}\n")
        for key, value in sorted(check.get("figures", {}).items()):
            value = value.get("value") if isinstance(value, dict) else value
            stream.write(f"figure {key} {value:.4g}\n")
        for item in check.get("items", []):
            stream.write(f"item {item.get('name')}: {item.get('status')}, {item.get('text', '')}\n")
        for note in check.get("notes", []):
            stream.write(f"note: {note}\n")
    if not check.get("figures"):
        fail(f"the {name} check of {signoff}/report.json gives no figures")
    say(f"{path}: {name} {check.get('status')}")


signoff_report("power")
signoff_report("ir")

# List what was written
for name in sorted(os.listdir(views)):
    path = f"{views}/{name}"
    if os.path.isfile(path):
        say(f"{path} {os.path.getsize(path) / 1e6:.2f} MB")
say(f"done in {time.monotonic() - start:.0f} s")
