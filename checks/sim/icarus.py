"""Compile and run one Icarus Verilog simulation."""

import os
import subprocess
import time


class SimulationError(Exception):
    pass


def run(work, top, sources, timeout, finished):
    """Returns the seconds taken. A run counts only when its log holds the
    line that the testbench prints at the end."""
    started = time.time()
    commands = [
        (["iverilog", "-g2012", "-s", top, "-o", "sim.vvp"] + sources + ["tb.v"], "compile.log"),
        (["vvp", "-n", "sim.vvp"], "sim.log"),
    ]
    for command, log in commands:
        remaining = timeout - (time.time() - started)
        path = os.path.join(work, log)
        with open(path, "w") as handle:
            try:
                result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=max(remaining, 1))
            except subprocess.TimeoutExpired:
                raise SimulationError(f"{command[0]} timed out after {timeout} s")
            except FileNotFoundError:
                raise SimulationError(f"{command[0]} not found")
        if result.returncode != 0:
            raise SimulationError(f"{command[0]} failed, see {path}")
    with open(os.path.join(work, "sim.log")) as handle:
        if finished not in handle.read():
            raise SimulationError(f"simulation did not finish, see {os.path.join(work, 'sim.log')}")
    return time.time() - started
