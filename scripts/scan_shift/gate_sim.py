# Gate-level simulation helpers

import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CLOCK_GATE_MODELS = os.path.join(HERE, "clock_gate_cells.sv")
SRAM_MODEL = os.path.join(ROOT, "scripts", "bist_netlist", "fakeram7_256x32.sv")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
CELL_MACRO = re.compile(r"^`CLOCK_GATE_CELL\((\w+)\)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_netlist(path):
    """Modules defined in a netlist, and per module the count of each master and
    the masters whose instances have no connection at all."""
    if not os.path.isfile(path):
        raise CannotRun(f"netlist {path} does not exist")
    modules = {}
    connected = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), {})
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS or current is None:
                continue
            master = found.group(1)
            current[master] = current.get(master, 0) + 1
            if not found.group(3).lstrip().startswith(")"):
                connected.add(master)
    if not modules:
        raise CannotRun(f"netlist {path} defines no module")
    return modules, connected


def flat_counts(modules, top):
    """Leaf masters under top, each counted once per placed instance."""
    counts = {}

    def walk(module, factor):
        for master, count in modules[module].items():
            if master in modules:
                walk(master, factor * count)
            else:
                counts[master] = counts.get(master, 0) + factor * count

    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    walk(top, 1)
    return counts


def liberty_files(masters):
    """Typical Liberty of each kit flavour that the netlist uses."""
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters if "_ASAP7_75t_" in m})
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise CannotRun(f"unknown cell flavour {flavour}")
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
        found = [f for f in found if "_FAKE" not in f]
        if len(found) != 5:
            raise CannotRun(f"expected 5 {FLAVOURS[flavour]} Liberty files in {folder}, found {len(found)}")
        files += found
    return files


def module_names(path):
    names = set()
    with open(path) as source:
        for line in source:
            found = MODULE.match(line) or CELL_MACRO.match(line)
            if found:
                names.add(found.group(1))
    return names


def replace_if_changed(new, path):
    """Keep the old file and its time when the new one has the same text, so that
    a build can be reused."""
    if os.path.isfile(path):
        with open(new) as first, open(path) as second:
            if first.read() == second.read():
                os.remove(new)
                return
    os.replace(new, path)


def write_cell_models(work, netlists, top):
    """Cell models from Liberty functions, the written clock gate and SRAM, and
    empty modules for physical cells. Returns the model files and the flat
    master counts of top."""
    modules = {}
    connected = set()
    for path in netlists:
        defined, used = read_netlist(path)
        modules.update(defined)
        connected |= used
    counts = flat_counts(modules, top)

    # Convert the Liberty functions
    cells = os.path.join(work, "liberty_cells.v")
    converted = cells + ".new"
    script = "read_liberty -ignore_miss_func " + " ".join(liberty_files(counts)) + f"; write_verilog -noattr {converted}"
    say(f"Cells: converting Liberty of {len(counts)} masters with Yosys")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(converted):
        raise CannotRun("yosys read_liberty failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    replace_if_changed(converted, cells)

    # Keep physical cells without pins as empty modules
    known = module_names(cells) | module_names(CLOCK_GATE_MODELS) | module_names(SRAM_MODEL)
    missing = sorted(m for m in counts if m not in known)
    stubs = [m for m in missing if m not in connected]
    unknown = [m for m in missing if m in connected]
    if unknown:
        raise CannotRun("no model for cells " + ", ".join(unknown))
    physical = os.path.join(work, "physical_cells.v")
    with open(physical + ".new", "w") as out:
        for master in stubs:
            out.write(f"module {master};\nendmodule\n")
    replace_if_changed(physical + ".new", physical)
    if stubs:
        say("Cells: no pins, left empty: " + ", ".join(stubs))
    return [cells, physical, CLOCK_GATE_MODELS, SRAM_MODEL], counts


def build(work, top, files, parameters, defines):
    """Compile the bench with Verilator on one thread."""
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    objects = os.path.join(work, "obj")

    # Compile the C++ unoptimised, because the build takes minutes and the run
    # seconds. Unknown values start random.
    command = ["verilator", "--binary", "--timing", "--top-module", top, "--Mdir", objects,
               "--build-jobs", "1", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O0"]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    command += [f"-D{name}" for name in defines]
    command += files
    binary = os.path.join(objects, "V" + top)

    # Reuse the last build when its command and every source are unchanged
    record = os.path.join(work, "build.cmd")
    text = " ".join(command) + "\n"
    if os.path.isfile(binary) and os.path.isfile(record) and open(record).read() == text:
        built = os.path.getmtime(binary)
        if all(os.path.getmtime(f) < built for f in files):
            say(f"Build: sources unchanged since {binary}, reused")
            return binary
    with open(record, "w") as out:
        out.write(text)
    say(f"Build: Verilator, {len(files)} files, log {work}/build.log")
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(work, "build.log")) as log:
            tail = log.read()[-3000:]
        raise CannotRun(f"Verilator build failed:\n{tail}")
    say(f"Build: done in {time.time() - start:.0f} s")
    return binary


def simulate(work, binary, plusargs, timeout, name="run"):
    """Run the bench, echo its lines, and return them."""
    command = [binary] + plusargs + ["+verilator+rand+reset+2", "+verilator+seed+1"]
    with open(os.path.join(work, f"{name}.cmd"), "w") as out:
        out.write(" ".join(command) + "\n")
    say(f"Run: {' '.join(os.path.basename(c) for c in command)}")
    lines = []
    start = time.time()
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)

        # Kill a run that hangs without printing
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if not line.startswith("CHAIN "):
                say("  " + line)
        process.wait()
        watchdog.cancel()
    if time.time() - start >= timeout:
        raise CannotRun(f"simulation ran past {timeout} s")
    say(f"Run: done in {time.time() - start:.0f} s, exit {process.returncode}")
    if process.returncode != 0:
        raise CannotRun(f"simulation exited with {process.returncode}")
    return lines


def fail_exit(message):
    say(message)
    sys.exit(2)
