#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist and fail on any chain that does not return it."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_trace  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 20.0

TESTBENCH = """`timescale 1ns/1ps
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int first_bad [CHAINS];

  always #{half_period} core_clk = ~core_clk;

  // Shift: test pins high, resets inactive, every other input low
  rubavu_sdd dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .s_axil_aresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .s_axil_aclk(),
    .s_axil_awaddr(12'd0),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .irq()
  );

  // Walking 0011, a different phase on each chain
  function automatic logic pattern(int chain, int cycle);
    return logic'(((cycle + chain) >> 1) & 1);
  endfunction

  // Inputs change on the falling edge. After rising edge p the last flop of
  // a chain of L flops holds the bit driven in cycle p - L.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      first_bad[chain] = -1;
    end
    @(negedge core_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle + 1 - LENGTH[chain]) ^ INVERT[chain])) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle + 1;
              $display("MISMATCH chain %0d after edge %0d: got %b, expected %b", chain, cycle + 1, scan_out[chain],
                       pattern(chain, cycle + 1 - LENGTH[chain]) ^ INVERT[chain]);
            end
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatched %0d", chain, LENGTH[chain], compared[chain], mismatched[chain]);
    end
    $display("FLUSH DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, file list and log")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--simulator", default=str(ROOT / "tools/sim_netlist.sh"))
    parser.add_argument("--used-file", help="spare instances that a patch connected, one a line; its flops must be on the chains")
    args = parser.parse_args()

    start = time.time()
    needed = [Path(args.netlist)] + netlist_trace.MODEL_FILES + ([Path(args.used_file)] if args.used_file else [])
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        return 1

    # Chains from the netlist
    instances, loads, _ = netlist_trace.read_netlist(args.netlist)
    chains = netlist_trace.trace_chains(instances, loads)
    broken = [chain for chain in chains if chain["problems"] or not chain["flops"]]
    for chain in broken:
        print(f"FAIL  chain {chain['index']}: {'; '.join(chain['problems']) or 'no flops'}")
    if broken:
        print(f"FAIL  {len(broken)} of {len(chains)} chains could not be traced")
        return 1
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops in all")

    # Every scan flop on a chain, but the spares that no patch has stitched in
    on_chains = {name for chain in chains for name in chain["flops"]}
    scan_flops = {name for name, (cell, _) in instances.items() if netlist_trace.SCAN_FLOP.match(cell)}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    off = sorted(scan_flops - on_chains - spares)
    used = set()
    if args.used_file:
        used = {line.split("#")[0].strip() for line in Path(args.used_file).read_text().splitlines()} & spares
    unstitched = sorted(used - on_chains)
    print(f"spare flops: {len(spares & on_chains)} on the chains and flushed with them, {len(spares - on_chains)} left out unused")
    if off or unstitched:
        for name in off[:8] + unstitched[:8]:
            print(f"FAIL  {name} is on no chain")
        print(f"FAIL  {len(off)} scan flops and {len(unstitched)} of the patch's {len(used)} spare flops on no chain")
        return 1

    # Testbench
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = max(lengths) + args.margin
    (out / "scan_flush_tb.sv").write_text(TESTBENCH.format(
        chains=len(chains), cycles=cycles, half_period=SHIFT_PERIOD_NS / 2,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)))
    files = ["+define+FUNCTIONAL"] + [str(path) for path in netlist_trace.MODEL_FILES]
    files += [str(Path(args.netlist).resolve()), str((out / "scan_flush_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Simulation
    log = out / "scan_flush.log"
    command = [args.simulator, "-f", str(out / "files.f"), "--top", "scan_flush_tb"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  simulator did not run: {error}")
            return 1
    text = log.read_text()

    # Verdict per chain
    results = {int(index): (int(length), int(compared), int(mismatched))
               for index, length, compared, mismatched in
               re.findall(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatched (\d+)", text, re.M)}
    failed = 0
    passed = 0
    for chain in chains:
        index = chain["index"]
        if index not in results:
            print(f"FAIL  chain {index}: no result in {log}")
            failed += 1
            continue
        length, compared, mismatched = results[index]
        ok = mismatched == 0 and compared == cycles - length + 1
        print(f"{'PASS' if ok else 'FAIL'}  chain {index:2d}: {length} flops, {compared} bits compared, {mismatched} wrong")
        failed += not ok
        passed += ok
    for line in re.findall(r"^MISMATCH.*", text, re.M)[:16]:
        print(f"      {line}")
    if status != 0 or "FLUSH DONE" not in text:
        print(f"FAIL  simulator exit {status}, see {log}")
        failed += 1
    print(f"scan flush took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
