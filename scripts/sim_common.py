"""Kit models, file lists and simulator runs of the scan shift and four-state checks."""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class CheckError(Exception):
    pass


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def model_files(sources):
    """The cell models, then the core and macro model of every SRAM that the sources name."""
    macros = set()
    for source in sources:
        text = Path(source).read_text()
        macros.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\\?[\w.$\[\]]+\s*\(", text))
    files = [CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]
    files += [SRAM_MODELS / name for name in SRAM_CORES]
    files += [SRAM_MODELS / f"{name}.v" for name in sorted(macros)]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no model {path}")
    return files


def write_file_list(path, sources, defines=()):
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"no source {source}")
    lines = ["+define+FUNCTIONAL"] + [f"+define+{name}" for name in defines]
    lines += [str(item) for item in model_files(sources)]
    lines += [str(Path(source).resolve()) for source in sources]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(simulator, log, top, file_list, plusargs, timeout):
    """Runs the simulator wrapper and returns its exit code and run time in seconds."""
    start = time.monotonic()
    try:
        result = subprocess.run([simulator, str(log), top, str(file_list), *plusargs], timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation of {top} ran past {timeout} s, see {log}")
    return result.returncode, time.monotonic() - start
