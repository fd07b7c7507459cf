#!/usr/bin/env python3
"""llc_tag idle standard-cell power against full load"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import CannotRun

CHECK = "idle_power"
LIMIT = 15.0
MINIMUM_ANNOTATED = 95.0
THREADS = 4
WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

# Verilator main that writes one VCD for each window, with times counted from
# the window's start, so that the power tool divides by the window's length.
MAIN = r"""
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

struct Window {
  std::string file;
  uint64_t from;
  uint64_t to;
};

static bool window(VerilatedContext* context, const char* name, Window& found) {
  std::string match = context->commandArgsPlusMatch((std::string(name) + "=").c_str());
  size_t equal = match.find('=');
  size_t colon = match.find(':');
  if (match.empty() || equal == std::string::npos || colon == std::string::npos) return false;
  found.file = std::string(name) + ".vcd";
  found.from = std::strtoull(match.substr(equal + 1, colon - equal - 1).c_str(), nullptr, 10);
  found.to = std::strtoull(match.substr(colon + 1).c_str(), nullptr, 10);
  return true;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());
  VerilatedVcdC trace;
  bench->trace(&trace, 99);
  Window windows[2];
  int count = 0;
  if (window(context.get(), "busy", windows[count])) count++;
  if (window(context.get(), "idle", windows[count])) count++;
  int open = -1;
  int next = 0;
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (open < 0 && next < count && now >= windows[next].from) {
      trace.open(windows[next].file.c_str());
      open = next++;
      std::printf("trace %s from %llu ps\n", windows[open].file.c_str(), (unsigned long long)now);
    }
    if (open >= 0 && now > windows[open].to) {
      trace.close();
      std::printf("trace %s to %llu ps\n", windows[open].file.c_str(), (unsigned long long)windows[open].to);
      open = -1;
    }
    if (open >= 0) trace.dump(now - windows[open].from);
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (trace.isOpen()) trace.close();
  bench->final();
  return 0;
}
"""


def run(command, log, timeout, cwd=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    Path(log).write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    return result


def workload(design):
    """Bench files and the workload run's plusargs, as design.json gives them."""
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    chosen = next((args for args in runs if "workload" in args), None)
    if not bench.get("files") or not chosen:
        raise CannotRun("design.json names no bench files or no workload run")
    period = design["clocks"][0]["period_ns"]
    return bench["top"], bench["files"], chosen.split() + [f"+period_ns={period}"]


def figures(lines, log):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        raise CannotRun(f"the workload did not pass on the netlist; see {log}")
    for names in WINDOWS.values():
        for name in names:
            if name not in found:
                raise CannotRun(f"the workload printed no FIGURE {name}; see {log}")
    return found


def power_groups(report):
    """{group: total watts} from a report_power table."""
    groups = {}
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) != 6:
                raise CannotRun(f"{report}: unparsed power line: {line}")
            groups[words[0]] = float(words[4])
    lost = [group for group in GROUPS if group not in groups]
    if lost:
        raise CannotRun(f"{report} has no {', '.join(lost)} line")
    return groups


def annotated_share(path):
    """Share of pins annotated from the VCD, from report_activity_annotation."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise CannotRun(f"{path} gives no count of unannotated pins")
    total = sum(counts.values())
    return 100.0 * counts.get("vcd", 0) / total if total else 0.0


def standard_cells(groups):
    return groups["Total"] - groups["Macro"] - groups["Pad"]


def judge(reports):
    power = {}
    for window, report in reports.items():
        groups = power_groups(report)
        power[window] = standard_cells(groups)
        print(f"{CHECK}: {window} window: standard cells {power[window] * 1e3:.4f} mW "
              f"(sequential {groups['Sequential'] * 1e3:.4f}, combinational {groups['Combinational'] * 1e3:.4f}, "
              f"clock {groups['Clock'] * 1e3:.4f}), macros {groups['Macro'] * 1e3:.4f} mW, from {report}")
    if power["busy"] <= 0:
        raise CannotRun("the busy window shows no standard-cell power")
    share = 100.0 * power["idle"] / power["busy"]
    print(f"{CHECK}: idle {share:.2f}% of full load, limit {LIMIT:.0f}%")
    return share <= LIMIT


def main():
    root = netlist_sim.PROJECT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=root / "build/checks/llc_tag_final.v")
    parser.add_argument("--models", default=root / "build/checks/cells.v")
    parser.add_argument("--design", default=root / "design.json")
    parser.add_argument("--folder", default=root / "build/checks/idle_power")
    parser.add_argument("--reports", nargs=2, metavar=("BUSY", "IDLE"),
                        help="judge two existing report_power outputs only")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    def body():
        if options.reports:
            print(f"{CHECK}: judging {options.reports[0]} and {options.reports[1]}")
            return netlist_sim.finish(CHECK, judge(dict(zip(WINDOWS, options.reports))))

        netlist = Path(options.netlist).resolve()
        source = Path(str(netlist) + ".source")
        if not source.exists():
            raise CannotRun(f"{source} does not name the database of {netlist}")
        database = source.read_text().strip()
        design = json.loads(Path(options.design).read_text())
        top, bench_files, plusargs = workload(design)
        folder = Path(options.folder).resolve()
        folder.mkdir(parents=True, exist_ok=True)

        # bench and netlist in Verilator
        (folder / "main.cpp").write_text(MAIN)
        sources = [options.models] + [root / "macros" / f"{macro}.sv" for macro in netlist_sim.MACROS] + [netlist]
        # The bench reads the queue depth from the design's package.
        sources += [root / path for path in design["files"] if path.endswith("_pkg.sv")]
        sources += [root / path for path in bench_files]
        for path in sources:
            if not Path(path).exists():
                raise CannotRun(f"{path} does not exist")
        command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "--trace", "--trace-underscore", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-split", "20000", "--output-split-cfuncs", "1000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                   "--top-module", top, "--prefix", "Vbench", "--Mdir", str(folder / "obj"), "-o", "bench",
                   "-I" + str(root / "tb"), *map(str, sources), str(folder / "main.cpp")]
        print(f"{CHECK}: building the workload on {netlist.name} in Verilator", flush=True)
        if run(command, folder / "build.log", options.timeout).returncode != 0:
            raise CannotRun(f"Verilator could not build the bench; see {folder / 'build.log'}")
        program = folder / "obj" / "bench"

        # workload alone, for its windows
        print(f"{CHECK}: running {' '.join(plusargs)}", flush=True)
        first = run([program, "+verilator+seed+1", *plusargs], folder / "workload.log", options.timeout, folder)
        if first.returncode != 0:
            raise CannotRun(f"the workload stopped with code {first.returncode}; see {folder / 'workload.log'}")
        found = figures(first.stdout.splitlines(), folder / "workload.log")
        windows = {window: (found[start], found[end]) for window, (start, end) in WINDOWS.items()}
        for window, (start, end) in windows.items():
            print(f"{CHECK}: {window} window {start} to {end} ns")
            if end <= start:
                raise CannotRun(f"the {window} window is empty")

        # again, with a VCD of each window
        traced = [f"+{window}={round(start * 1000)}:{round(end * 1000)}" for window, (start, end) in windows.items()]
        print(f"{CHECK}: running again with the windows traced", flush=True)
        second = run([program, "+verilator+seed+1", *plusargs, *traced], folder / "traced.log", options.timeout, folder)
        if second.returncode != 0:
            raise CannotRun(f"the traced workload stopped with code {second.returncode}; see {folder / 'traced.log'}")
        again = figures(second.stdout.splitlines(), folder / "traced.log")
        if any(again[name] != found[name] for names in WINDOWS.values() for name in names):
            raise CannotRun("the traced run gave other windows than the first run")

        # power of each window
        reports = {}
        for window in WINDOWS:
            vcd = folder / f"{window}.vcd"
            if not vcd.exists():
                raise CannotRun(f"{vcd} was not written")
            reports[window] = folder / f"{window}.power.rpt"
            print(f"{CHECK}: power of the {window} window on {database}", flush=True)
            environment = {"POWER_DB": database, "POWER_VCD": str(vcd), "POWER_SCOPE": f"TOP/{top}/dut",
                           "POWER_REPORT": str(reports[window])}
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                                     str(root / "scripts/idle_power.tcl")], capture_output=True, text=True,
                                    timeout=options.timeout, env={**os.environ, **environment})
            (folder / f"{window}.power.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0 or not reports[window].exists():
                raise CannotRun(f"the power run failed; see {folder / (window + '.power.log')}")
            for line in result.stdout.splitlines():
                if line.startswith(f"{CHECK}: parasitics"):
                    print(line)
            share = annotated_share(str(reports[window]) + ".annotation")
            print(f"{CHECK}: {share:.1f}% of pins annotated from {vcd.name}")
            if share < MINIMUM_ANNOTATED:
                raise CannotRun(f"only {share:.1f}% of pins have activity from the VCD, below {MINIMUM_ANNOTATED:.0f}%")
        return netlist_sim.finish(CHECK, judge(reports))

    return netlist_sim.guarded(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
