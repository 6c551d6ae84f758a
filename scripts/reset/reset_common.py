# ---------------------------------------------------------------------------
# reset_common.py : sources, tools and runs for the reset scripts
# ---------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "build" / "reset"
WORK = Path(os.environ.get("RESET_WORK", str(OUTPUT / "work")))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_FOLDER = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"

# Kit cells that the wrappers instantiate
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"tool not found: {tool}")


def design_sources():
    # Packages first, because the modules import them. RESET_RTL names
    # another copy of the RTL, such as the ECO's patched one.
    rtl = ROOT / os.environ.get("RESET_RTL", "rtl")
    packages = sorted((rtl / "engine").glob("*_pkg.sv"))
    modules = []
    for folder in ("engine", "lib", "models", "top"):
        modules += sorted(path for path in (rtl / folder).glob("*.sv") if path not in packages)
    if not packages or not modules:
        fail(f"no RTL found under {rtl}")
    cells = [CELL_FOLDER / name for name in CELL_FILES]
    for path in cells:
        if not path.is_file():
            fail(f"kit cell model not found: {path}")
    return [str(path) for path in packages + modules + cells]


def run_step(name, command, log_path, timeout_seconds):
    # A crash, a time-out or a non-zero exit ends the script.
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout_seconds)
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {timeout_seconds} s, see {log_path}")
    elapsed = time.monotonic() - start
    print(f"{name}: {elapsed:.1f} s, exit {result.returncode}")
    if result.returncode != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        errors = [line for line in lines if "error" in line.lower()]
        for line in (errors or lines)[:20]:
            print(f"  {line}")
        fail(f"{name} failed with exit {result.returncode}, see {log_path}")
    return Path(log_path).read_text(errors="replace").splitlines()
