#!/usr/bin/env python3
"""llc_tag four-state reset simulation"""

import argparse
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import CannotRun

CHECK = "xprop_reset"
READIES = ["req_ready", "fill_ready"]
VALIDS = ["rsp_valid", "victim_valid", "bank_cmd_valid"]
PORTS = ["clk", "rst_n", "scan_en", "scan_in", "req_valid", "req_flit", "rsp_ready", "fill_valid", "fill_data",
         "victim_ready"] + READIES + VALIDS + ["rsp_data", "victim_data", "bank_cmd"]
RESET_EDGES = 8
SWEEP_LIMIT = 4100
AFTER_RESPONSE = 32


def bench(ports):
    # READ (opcode 0) of address 0x1_2345_6780 with transaction ID 5
    flit = (5 << 64) | (0 << 60) | (0x5a5a << 44) | 0x123456780
    return f"""// four-state reset bench
`timescale 1ns/1ps

module xprop_reset_tb;
{netlist_sim.instance(ports, {"rst_n": "1'b0", "rsp_ready": "1'b1", "victim_ready": "1'b1"})}
  int edges = 0;
  int offered = -1;
  int answered = -1;
  int unknown_data = 0;

  // slice clock, 1 GHz
  always #0.5 clk = ~clk;
  always @(posedge clk) edges++;

  // Look at the outputs in mid-cycle. The readies are known from R0, the
  // valids from R1, where R0 is the first edge with rst_n low.
  always @(negedge clk) begin
{chr(10).join(f'    if (edges >= 1 && $isunknown({name})) $display("unknown {name} after edge %0d", edges);' for name in READIES)}
{chr(10).join(f'    if (edges >= 2 && $isunknown({name})) $display("unknown {name} after edge %0d", edges);' for name in VALIDS)}
    if (rsp_valid === 1'b1 && $isunknown(rsp_data)) unknown_data++;
    if (victim_valid === 1'b1 && $isunknown(victim_data)) unknown_data++;
    if (bank_cmd_valid === 1'b1 && $isunknown(bank_cmd)) unknown_data++;
  end

  initial begin
    // reset for {RESET_EDGES} edges, then release
    repeat ({RESET_EDGES}) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released after edge %0d", edges);

    // wait for the clearing sweep to end
    while (req_ready !== 1'b1 && edges < {RESET_EDGES + SWEEP_LIMIT + 4}) @(negedge clk);
    if (req_ready === 1'b1) begin
      offered = edges;
      req_flit = 80'h{flit:020x};
      req_valid = 1'b1;
      @(posedge clk);
      @(negedge clk);
      req_valid = 1'b0;
      req_flit = '0;
      while (rsp_valid !== 1'b1 && edges < offered + 40) @(negedge clk);
      if (rsp_valid === 1'b1) answered = edges;
    end
    repeat ({AFTER_RESPONSE}) @(negedge clk);
    $display("req_ready first offered after edge %0d", offered);
    $display("response after edge %0d", answered);
    $display("unknown data while valid %0d", unknown_data);
    $display("done after edge %0d", edges);
    $finish;
  end
endmodule
"""


def main():
    root = netlist_sim.PROJECT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=root / "build/checks/llc_tag_final.v")
    parser.add_argument("--models", default=root / "build/checks/cells.v")
    parser.add_argument("--folder", default=root / "build/checks/xprop_reset")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    def body():
        ports = netlist_sim.top_ports(options.netlist)
        lost = [name for name in PORTS if name not in ports]
        if lost:
            raise CannotRun(f"{options.netlist} lacks the ports {', '.join(lost)}")
        print(f"{CHECK}: all flip-flops, latches and macro words start unknown; rst_n low for {RESET_EDGES} edges")
        folder = Path(options.folder)
        folder.mkdir(parents=True, exist_ok=True)
        bench_path = folder / "xprop_reset_tb.sv"
        bench_path.write_text(bench(ports))
        lines = netlist_sim.run(CHECK, bench_path, options.netlist, options.models, folder, options.timeout)

        unknown = [line for line in lines if line.startswith("unknown ") and "after edge" in line]
        figures = {}
        for line in lines:
            for key in ("req_ready first offered after edge", "response after edge", "unknown data while valid",
                        "done after edge", "reset released after edge"):
                if line.startswith(key):
                    figures[key] = int(line.split()[-1])
        if "done after edge" not in figures:
            raise CannotRun("the simulation did not reach its end")
        first = {}
        for line in unknown:
            name = line.split()[1]
            first.setdefault(name, line)
        for name in READIES + VALIDS:
            count = sum(1 for line in unknown if line.split()[1] == name)
            state = f"unknown {count} times, first {first[name].split(' after ')[1]}" if count else "known throughout"
            print(f"{CHECK}: {name}: {state}")
        offered = figures.get("req_ready first offered after edge", -1)
        release = figures["reset released after edge"]
        print(f"{CHECK}: req_ready first offered {offered - release} edges after the release" if offered >= 0
              else f"{CHECK}: req_ready never offered within {SWEEP_LIMIT} edges of the release")
        answered = figures.get("response after edge", -1)
        print(f"{CHECK}: response to a READ after the sweep: {'edge ' + str(answered) if answered >= 0 else 'none'}")
        print(f"{CHECK}: samples with unknown data under a high valid (not judged): {figures.get('unknown data while valid', 0)}")
        print(f"{CHECK}: {len(unknown)} unknown control samples over {figures['done after edge']} edges, limit 0")
        return netlist_sim.finish(CHECK, not unknown and offered >= 0 and answered >= 0)

    return netlist_sim.guarded(CHECK, body)


if __name__ == "__main__":
    sys.exit(main())
