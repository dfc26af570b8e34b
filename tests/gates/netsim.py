import hashlib
import shutil
import subprocess
from pathlib import Path

import cell_models

ROOT = cell_models.ROOT
THREADS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 300

# With unique initial values a run chooses its power-up state (+verilator+rand+reset), so two random seeds
# show whatever still depends on it.
VERILATOR_FLAGS = [
    "--binary", "-j", str(THREADS), "--verilate-jobs", str(THREADS),
    "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
]

# A netlist of 70,000 cells compiles in about one minute at -O0 against two and a half at -O1, and its runs
# stay short.
COMPILER_FLAGS = ["-CFLAGS", "-O0"]


class CheckError(Exception):
    pass


def models(netlists, work):
    for netlist in netlists:
        if not Path(netlist).is_file():
            raise CheckError(f"netlist {netlist} not found")
    try:
        return cell_models.build([Path(netlist) for netlist in netlists], work / "cells")
    except (cell_models.ModelError, OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(str(error))


def require(tool):
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} is not installed")


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    return result.returncode


def verilate(top, sources, work, flags=()):
    require("verilator")
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "obj" / "simulation"
    command = ["verilator", *VERILATOR_FLAGS, *COMPILER_FLAGS, *flags, "--Mdir", work / "obj",
               "--top-module", top, "-o", "simulation", *sources]

    # STAMP
    # The build takes minutes, so it is kept while the command and every source are unchanged.
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "build.sha"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary

    stamp.unlink(missing_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    log = work / "build.log"
    if run(command, log, BUILD_SECONDS) != 0 or not binary.exists():
        raise CheckError(f"Verilator build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return binary
