"""Gate-level simulation builds."""

import hashlib
import os
import shlex
import subprocess
import time


class CheckError(Exception):
    pass


def run_command(command, log_path, timeout, cwd=None):
    # Run one tool with its output in a log, and fail on a time-out
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"command not found: {command[0]}")
    return result.returncode, time.time() - start


def cell_models(yosys, liberty, out_dir, timeout=120):
    # Write Verilog models of the kit's cells from their Liberty functions
    if not os.path.isfile(liberty):
        raise CheckError(f"no Liberty file {liberty}")
    os.makedirs(out_dir, exist_ok=True)
    models = os.path.join(out_dir, "cells_liberty.v")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    command = shlex.split(yosys) + ["-q", "-p", script]
    status, _ = run_command(command, os.path.join(out_dir, "cells_liberty.log"), timeout)
    if status != 0 or not os.path.isfile(models):
        raise CheckError(f"cell models not written from {liberty}, see {out_dir}/cells_liberty.log")
    return models


def file_digest(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build(verilator, top, sources, out_dir, timeout, options=()):
    # Verilate the netlist with its harness, unless an identical build exists.
    # The C++ is compiled without optimization, which builds the whole netlist
    # in a third of the time and still runs each harness in seconds.
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    os.makedirs(out_dir, exist_ok=True)
    object_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(object_dir, top)
    command = shlex.split(verilator) + [
        "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--top-module", top, "-Mdir", object_dir, "-o", top, *options, *sources]
    stamp = os.path.join(out_dir, "build.sha")
    digest = file_digest(sources, " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
        print(f"build: {top} is up to date in {object_dir}")
        return binary, 0.0
    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"build: verilating {top} with {len(sources)} sources")
    status, seconds = run_command(command, os.path.join(out_dir, "build.log"), timeout)
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"build of {top} failed, see {out_dir}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest)
    print(f"build: {seconds:.0f} s")
    return binary, seconds


def simulate(binary, plusargs, log_path, timeout):
    # Run the harness from a random start state
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs]
    status, seconds = run_command(command, log_path, timeout)
    return status, open(log_path).read(), seconds
