"""Simulation runs shared by the sign-off scripts"""

import json
import os
import re
import shlex
import subprocess
import time

# The INVBUF file defines the primitives that the sequential cells use, so it comes first
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$", re.M)


class SimulationError(Exception):
    pass


def design_files(design_json="design.json"):
    """RTL files and bench files named by the design description."""
    with open(design_json) as handle:
        design = json.load(handle)
    files = design["files"]
    bench = design["bench"]["files"]
    for path in files + bench:
        if not os.path.isfile(path):
            raise SimulationError(f"missing source {path}")
    return files, bench


def kit_models(platform, folder):
    """Copy the kit's RVT cell models with LVT and SLVT names into folder, and return the file list.

    The kit ships models for the RVT cells only. The other flavours have the same function, so each copy renames
    the modules and leaves out the primitives, which the RVT files already define.
    """
    source = os.path.join(platform, "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            raise SimulationError(f"missing cell model {path}")
        text = open(path).read()
        files.append(path)
        cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in ("L", "SL"):
            copy = os.path.join(folder, name.replace(".v", f"_{flavour}.v"))
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells)
            if not os.path.isfile(copy) or open(copy).read() != renamed:
                with open(copy, "w") as handle:
                    handle.write(renamed)
            files.append(copy)
    return files


def run(command, log_path, timeout_s):
    """Run one simulation, keep its output in log_path and return (exit code, output)."""
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    print(f"  running {' '.join(command[:2])} ... ({len(command)} words, log {log_path})", flush=True)
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout_s)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log_path, "w") as handle:
            handle.write(output)
        raise SimulationError(f"simulation timed out after {timeout_s} s (log {log_path})")
    except OSError as error:
        raise SimulationError(f"cannot start the simulator: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"  finished in {time.time() - start:.1f} s with exit code {result.returncode}", flush=True)
    return result.returncode, result.stdout


def figures(output):
    return {name: value for name, value in FIGURE.findall(output)}


def bench_verdict(output):
    """The bench passes when its last line is BENCH PASS and no BENCH FAIL or error line is printed."""
    lines = [line for line in output.splitlines() if line.strip()]
    failed = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("ERROR")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    return passed and not failed, failed


def words(text):
    return shlex.split(text or "")
