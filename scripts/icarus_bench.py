"""Shared runner of the project's own Icarus benches of the top: the RTL of the design description,
the kit's SRAM and cell models, one bench, its pass line and its failure words."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = PDK / "sg13g2_stdcell/verilog"
SRAMS = PDK / "sg13g2_sram/verilog"
INCLUDE = ROOT / "tests/common"


def run_bench(name, bench, top, pass_line, fail_words, design, work, timeout_s):
    """Compile and run one bench. Returns the run's lines; stops the script on any failure."""

    def fail(message):
        print(f"{name}: FAIL: {message}", file=sys.stderr)
        sys.exit(1)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not design.is_file():
        fail(f"no design description {design}")
    try:
        description = json.loads(design.read_text())
        rtl = [design.parent / file for file in description["files"]]
        macros = description["macros"] or []
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the file list of {design}: {error}")
    models = [SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [SRAMS / f"{macro}.v" for macro in macros]
    models += [CELLS / "sg13g2_stdcell.v", CELLS / "sg13g2_udp.v"]
    sources = [bench] + rtl + models
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail("missing source " + ", ".join(missing))
    work.mkdir(parents=True, exist_ok=True)

    # The kit's cell file draws a few 'sorry' lines about its specify blocks, which Icarus skips
    # anyway, so we keep the compiler's output in a log and show it only when it stops.
    image = work / f"{top}.vvp"
    compile_log = work / "compile.log"
    include = [f"-I{INCLUDE}"] + [f"-I{design.parent / folder}" for folder in description.get("inc") or []]
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", top,
               "-o", str(image)] + include + [str(source) for source in sources]
    try:
        compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish in {timeout_s} s")
    compile_log.write_text(compiled.stdout)
    if compiled.returncode != 0:
        print(compiled.stdout[-4000:], file=sys.stderr)
        fail(f"iverilog stopped with exit code {compiled.returncode}, see {compile_log}")

    run_log = work / "run.log"
    try:
        run = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not finish in {timeout_s} s")
    run_log.write_text(run.stdout)
    print(run.stdout, end="")
    if run.returncode != 0:
        fail(f"vvp stopped with exit code {run.returncode}, see {run_log}")
    lines = run.stdout.splitlines()
    if pass_line not in lines or any(line.startswith(fail_words) for line in lines):
        fail(f"the bench did not pass, see {run_log}")
    return lines
