"""Icarus runs of the gate netlist, shared by the scan and reset checks."""

import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_64x256"]


class CannotRun(Exception):
    pass


def top_ports(netlist, top="llc_tag"):
    """{name: (direction, width)} of the top module of a netlist."""
    text = Path(netlist).read_text()
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, flags=re.S | re.M)
    if not match:
        raise CannotRun(f"{netlist} has no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), flags=re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CannotRun(f"{netlist} declares no port of {top}")
    return ports


def instance(ports, driven):
    """The netlist instance with every port connected to a testbench signal of its own name."""
    lines = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  wire {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};")
        else:
            value = driven.get(name, "'0")
            lines.append(f"  logic {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name} = {value};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  llc_tag dut (\n{connections}\n  );")
    return "\n".join(lines)


def run(check, bench, netlist, models, folder, timeout):
    """Builds the bench with the netlist in Icarus, runs it and returns its output lines."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    sources = [bench, models] + [PROJECT / "macros" / f"{macro}.sv" for macro in MACROS] + [netlist]
    for source in sources:
        if not Path(source).exists():
            raise CannotRun(f"{source} does not exist")
    program = folder / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", Path(bench).stem] + [str(source) for source in sources]
    print(f"{check}: compiling {Path(netlist).name} in Icarus", flush=True)
    build = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (folder / "compile.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        raise CannotRun(f"Icarus could not build the netlist; see {folder / 'compile.log'}")
    print(f"{check}: simulating", flush=True)
    simulation = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=timeout, cwd=folder)
    (folder / "sim.log").write_text(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0:
        raise CannotRun(f"the simulation stopped with code {simulation.returncode}; see {folder / 'sim.log'}")
    return simulation.stdout.splitlines()


def finish(check, passed):
    print(f"{check}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def cannot_run(check, message):
    print(f"{check}: {message}")
    print(f"{check}: FAIL (cannot run)")
    return 1


def guarded(check, body):
    """Runs body(); a missing input, a time-out or a tool failure is a failure of the check."""
    try:
        return body()
    except CannotRun as error:
        return cannot_run(check, str(error))
    except subprocess.TimeoutExpired as error:
        return cannot_run(check, f"time-out after {error.timeout} s: {' '.join(map(str, error.cmd))[:200]}")
    except (OSError, ValueError) as error:
        return cannot_run(check, f"{type(error).__name__}: {error}")
