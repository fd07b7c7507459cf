#!/usr/bin/env python3
"""llc_tag scan shift simulation"""

import argparse
import random
import re
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import CannotRun

CHECK = "scan_shift"
CHAINS = 16
HALF_PERIOD_NS = 5


def read_chains(path):
    """[(chain, scan_in, scan_out, length, inversions)] from the flow's chain file."""
    chains = []
    listed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)", " ".join(words))
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed chain line: {line}")
            chains.append(tuple(int(value) for value in match.groups()))
            listed.append(0)
        elif len(words) == 1 and chains:
            listed[-1] += 1
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    if len(chains) != CHAINS:
        raise CannotRun(f"{path} gives {len(chains)} chains, the design has {CHAINS}")
    for (chain, scan_in, scan_out, length, _), count in zip(chains, listed):
        if count != length:
            raise CannotRun(f"{path}: chain {chain} lists {count} flip-flops for a length of {length}")
        if length == 0:
            raise CannotRun(f"{path}: chain {chain} is empty")
    if sorted(chain[1] for chain in chains) != list(range(CHAINS)) or \
            sorted(chain[2] for chain in chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} does not use every scan_in and scan_out bit once")
    return chains


def bench(chains, cycles, patterns, ports):
    rows = "\n".join(f"    pattern[{scan_in}] = {cycles}'b{''.join(str(bit) for bit in reversed(patterns[scan_in]))};"
                     for _, scan_in, _, _, _ in chains)
    return f"""// scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;
{netlist_sim.instance(ports, {"scan_en": "1'b1", "rst_n": "1'b1"})}
  logic [{cycles - 1}:0] pattern [{CHAINS}];

  // shift clock
  always #{HALF_PERIOD_NS} clk = ~clk;

  initial begin
{rows}
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      $display("shift %0d %b", cycle + 1, scan_out);
    end
    $finish;
  end
endmodule
"""


def judge(chains, patterns, lines):
    """Compares scan_out after each edge with the bit shifted in length edges earlier."""
    outputs = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "shift":
            if len(words) != 3 or len(words[2]) != CHAINS:
                raise CannotRun(f"unparsed simulation line: {line}")
            outputs[int(words[1])] = words[2][::-1]
    if not outputs:
        raise CannotRun("the simulation printed no scan_out value")
    passed = True
    for chain, scan_in, scan_out, length, inversions in chains:
        compared = 0
        wrong = []
        for edge, values in sorted(outputs.items()):
            if edge < length:
                continue
            expected = str(patterns[scan_in][edge - length] ^ (inversions & 1))
            compared += 1
            if values[scan_out] != expected:
                wrong.append(edge)
        verdict = "ok" if compared and not wrong else "FAIL"
        passed &= verdict == "ok"
        detail = f", first wrong at edge {wrong[0]} ({len(wrong)} wrong)" if wrong else ""
        print(f"{CHECK}: chain {chain:2d} scan_in[{scan_in}] to scan_out[{scan_out}], {length} flip-flops, "
              f"{inversions} inversions, {compared} bits compared{detail}: {verdict}")
        if not compared:
            print(f"{CHECK}: chain {chain} compared no bit")
    return passed


def main():
    root = netlist_sim.PROJECT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=root / "build/checks/llc_tag_final.v")
    parser.add_argument("--models", default=root / "build/checks/cells.v")
    parser.add_argument("--chains", default=root / "build/flow/scan_chains.txt")
    parser.add_argument("--folder", default=root / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    def body():
        print(f"{CHECK}: chains from {options.chains}")
        chains = read_chains(options.chains)
        ports = netlist_sim.top_ports(options.netlist)
        for port, width in (("scan_in", CHAINS), ("scan_out", CHAINS), ("scan_en", 1), ("clk", 1)):
            if ports.get(port, (None, 0))[1] != width:
                raise CannotRun(f"{options.netlist} has no {width}-bit port {port}")

        # Each chain gets a flush sequence, then random bits, over twice the longest chain.
        longest = max(chain[3] for chain in chains)
        cycles = 2 * longest + 8
        generator = random.Random(7)
        patterns = {}
        for _, scan_in, _, _, _ in chains:
            flush = [0, 0, 1, 1] * 2
            patterns[scan_in] = flush + [generator.randint(0, 1) for _ in range(cycles - len(flush))]
        print(f"{CHECK}: shifting {cycles} bits into {CHAINS} chains of up to {longest} flip-flops, scan_en high")

        folder = Path(options.folder)
        folder.mkdir(parents=True, exist_ok=True)
        bench_path = folder / "scan_shift_tb.sv"
        bench_path.write_text(bench(chains, cycles, patterns, ports))
        lines = netlist_sim.run(CHECK, bench_path, options.netlist, options.models, folder, options.timeout)
        passed = judge(chains, patterns, lines)
        print(f"{CHECK}: {len(chains)} chains, limit: no wrong bit at any scan_out")
        return netlist_sim.finish(CHECK, passed)

    return netlist_sim.guarded(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
