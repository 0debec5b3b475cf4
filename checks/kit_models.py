# Run-time copies of the kit's simulation models for Icarus

import glob
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
CELL_FILES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
                  "DECAPx4", "DECAPx6", "DECAPx10"]
# Flip-flop outputs get 10 ps, so that a zero-delay clock tree of any depth settles before data moves.
FLOP_OUTPUT_DELAY = "#(0.01)"


def adapt(text):
    """The kit's text, made readable to Icarus 13 and free of clock races."""
    # Drop the specify blocks, since Icarus 13 rejects some of them and nothing here is timed
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def module(match):
        body = match.group(0)
        # Connect the timing checks' delayed copies of the inputs straight to the inputs
        inputs = {pin.strip() for names in re.findall(r"\binput\s+([^;]*);", body) for pin in names.split(",")}
        delayed = sorted(name for name in set(re.findall(r"\bdelayed_(\w+)\b", body)) if name in inputs)
        if delayed:
            assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
            body = re.sub(r"(\n\s*wire delayed_[^;]*;\n)", lambda found: found.group(1) + assigns, body, count=1)
        if re.search(r"\baltos_dff", body):
            body = re.sub(r"\bbuf \((QN?),", lambda found: f"buf {FLOP_OUTPUT_DELAY} ({found.group(1)},", body)
        return body

    return re.sub(r"\bmodule\b.*?\bendmodule\b", module, text, flags=re.S)


def cell_models():
    texts = []
    for group in CELL_FILES:
        paths = glob.glob(os.path.join(MODEL_DIR, "stdcell", f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(paths) != 1:
            raise FileNotFoundError(f"no single model file of the kit's {group} cells in {MODEL_DIR}/stdcell")
        texts.append(adapt(open(paths[0]).read()))
    regular = "\n".join(texts)

    # Copy the regular threshold's models to the other flavors, which the kit leaves unmodeled
    models = [regular]
    for flavor in THRESHOLDS[1:]:
        models.append(re.sub(r"\b(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", regular))
    for flavor in THRESHOLDS:
        for name in PHYSICAL_CELLS:
            models.append(f"module {name}_ASAP7_75t_{flavor}; endmodule\n")
    return "\n".join(models)


def sram_model(name):
    path = os.path.join(MODEL_DIR, f"{name}.v")
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no model {path}")
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(path).read(), flags=re.S)


def write(folder, srams=()):
    """Write the models under folder and return the file's path."""
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "kit_models.v")
    with open(path, "w") as out:
        out.write(cell_models())
        for name in srams:
            out.write("\n" + sram_model(name))
    return path


def directions():
    """Direction of every pin of every kit cell, by cell name."""
    pins = {}
    for block in re.findall(r"\bmodule\b.*?\bendmodule\b", cell_models(), flags=re.S):
        name = re.match(r"module\s+(\w+)", block).group(1)
        cell = pins.setdefault(name, {})
        for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", block):
            for pin in names.split(","):
                cell[pin.strip()] = direction
    return pins


if __name__ == "__main__":
    print(write(sys.argv[1], sys.argv[2:]))
