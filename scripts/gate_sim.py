"""Gate-level simulation builds."""

import hashlib
import os
import shlex
import subprocess
import time

# Take the functional view of the kit's cell models, without unit delays
KIT_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]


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


def file_digest(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build(command, top, sources, out_dir, timeout, options=()):
    # Build the netlist with its harness, unless an identical build exists.
    # The command names the top as {top} and the build folder as {folder}.
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    if not command:
        raise CheckError("no simulator build command given")
    os.makedirs(out_dir, exist_ok=True)
    object_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(object_dir, top)
    words = [word.format(top=top, folder=object_dir) for word in shlex.split(command)]
    command = words + [*options, *sources]
    stamp = os.path.join(out_dir, "build.sha")
    digest = file_digest(sources, " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
        print(f"build: {top} is up to date in {object_dir}")
        return binary, 0.0
    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"build: {top} with {len(sources)} sources")
    status, seconds = run_command(command, os.path.join(out_dir, "build.log"), timeout)
    if status != 0 or not os.path.isfile(binary):
        raise CheckError(f"build of {top} failed, see {out_dir}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest)
    print(f"build: {seconds:.0f} s")
    return binary, seconds


def simulate(binary, run_options, plusargs, log_path, timeout):
    # Run the harness from a random start state
    command = [binary, *shlex.split(run_options), *plusargs]
    status, seconds = run_command(command, log_path, timeout)
    return status, open(log_path).read(), seconds
