import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.abspath(os.environ.get("OWN_OUT", os.path.join(ROOT, "build", "own")))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
FLOW = os.path.join(ROOT, "build", "flow")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")


class CheckError(Exception):
    pass


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


# The printed table and verdict are kept in build/own/NAME/result.txt.
def finish(name, run):
    os.makedirs(os.path.join(OUT, name), exist_ok=True)
    result = open(os.path.join(OUT, name, "result.txt"), "w")
    sys.stdout = Tee(sys.__stdout__, result)
    try:
        run()
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {type(error).__name__} {error}")
        sys.exit(1)
    print(f"PASS {name}")


def need(path, what):
    if not os.path.exists(path):
        raise CheckError(f"{what} not built yet ({os.path.relpath(path, ROOT)} is missing)")
    return path


# Sign-off's parasitics are used only when they were extracted from this database or a later one.
def signoff_spef(signoff, corner, database):
    spef = os.path.join(signoff, "parasitics", f"{corner}.spef")
    if os.path.exists(spef) and os.path.getmtime(spef) >= os.path.getmtime(database):
        return spef
    return ""


def run(command, timeout, log):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {os.path.relpath(log, ROOT)})")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode}: {' | '.join(tail)}")
    return result.stdout


# NETLIST SIMULATION
def write_netlist(database, netlist):
    os.environ.update(CHECK_DB=need(database, "layout database"), CHECK_NETLIST=netlist)
    run(["openroad", "-no_init", "-exit", "-threads", "2", "checks/netlist.tcl"], 600,
        os.path.splitext(netlist)[0] + ".log")
    need(netlist, "netlist")


# The kit's flop and latch models switch Q in the same time step as their clock, so a flop behind a deeper
# clock buffer would take the new value of its neighbour. A 100 ps delay on Q and Q_N avoids that race.
def delayed_cells(target):
    source = need(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), "kit cell models")
    text = open(source).read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", text)
    if count < 20:
        raise CheckError(f"found only {count} flop outputs in {source}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def sram_models():
    folder = os.path.join(KIT, "sg13g2_sram", "verilog")
    names = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
             "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    return [need(os.path.join(folder, name), "kit SRAM model") for name in names]


def kit_models(cells):
    return [cells, need(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), "kit primitives"),
            need(os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"), "kit pad models")]


def sensor_model():
    return need(os.path.join(ROOT, "model", "tpp_sensor_model.sv"), "sensor model")


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    macros = set(design["macros"])
    return [path for path in design["files"] if os.path.splitext(os.path.basename(path))[0] not in macros]


def icarus(sources, top, image, log):
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image] + list(sources), 600, log)


# DC current limits of the technology LEF, mA per um of width on a routing layer and mA per um2 of cut area on a
# cut layer
def dc_limits(path):
    limits = {}
    layer = None
    for line in open(need(path, "technology LEF")):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DCCURRENTDENSITY"]:
            if layer is None or len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"cannot read {line.strip()!r} in {path}")
            limits[layer] = float(words[2])
    return limits


def cut_layers(path):
    found = set()
    layer = None
    for line in open(need(path, "technology LEF")):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["TYPE", "CUT"] and layer is not None:
            found.add(layer)
    return found
