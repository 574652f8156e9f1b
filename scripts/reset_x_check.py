#!/usr/bin/env python3
"""Start the block from all-X, hold both resets for their minimum length, and fail on any unknown control output."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_trace  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORE_PERIOD_NS = 6.896

# Both resets together last 4 axi_clk cycles, which are 8 core_clk cycles.
RESET_CYCLES = 8
AFTER_CYCLES = 32

# Control outputs of the interface specification (Ports)
CONTROL_OUTPUTS = [
    "s_axil_aclk", "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq",
]

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
  logic core_clk = 1'b0;
  logic resets_n = 1'b0;
{wires}
  int unknown [{count}];
  int first_unknown [{count}];
  int samples = 0;
  logic checking = 1'b0;

  always #{half_period} core_clk = ~core_clk;

  // Functional mode, both resets asserted from time 0, every input known
  rubavu_sdd dut (
    .core_clk(core_clk),
    .core_rst_n(resets_n),
    .s_axil_aresetn(resets_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tready(1'b1),
    .s_axil_awaddr(12'd0),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_bresp(),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rready(1'b1),
{connections}
  );

  // Sampled a nanosecond after each core_clk edge, so that s_axil_aclk is
  // seen in both of its levels.
  always @(core_clk) begin
    #1;
    if (checking) begin
      samples++;
{checks}
    end
  end

  // Starting phase of the divider
  // The divider's toggle has no reset, and either phase is valid, but a
  // four-state simulator cannot resolve its inverter feedback from X. We
  // give it each phase in turn at the first edge, and everything else
  // starts unknown.
  initial begin
    force {phase_target} = 1'b{phase};
    @(posedge core_clk);
    #0.1;
    release {phase_target};
  end

  initial begin
    for (int index = 0; index < {count}; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    repeat ({reset_cycles}) @(posedge core_clk);
    checking = 1'b1;
    @(negedge core_clk);
    resets_n = 1'b1;
    repeat ({after_cycles}) @(posedge core_clk);
    #2;
{report}
    $display("SAMPLES %0d", samples);
    $display("X CHECK DONE");
    $finish;
  end
endmodule
"""


def testbench(phase_target, phase):
    count = len(CONTROL_OUTPUTS)
    wires = "\n".join(f"  wire {name};" for name in CONTROL_OUTPUTS)
    connections = ",\n".join(f"    .{name}({name})" for name in CONTROL_OUTPUTS)
    checks = []
    report = []
    for index, name in enumerate(CONTROL_OUTPUTS):
        checks.append(f"      if ($isunknown({name})) begin\n"
                      f"        unknown[{index}]++;\n"
                      f"        if (first_unknown[{index}] < 0) first_unknown[{index}] = $time;\n"
                      f"      end")
        report.append(f'    $display("OUTPUT {name} unknown %0d first %0d", unknown[{index}], first_unknown[{index}]);')
    return TESTBENCH.format(wires=wires, count=count, connections=connections, checks="\n".join(checks),
                            report="\n".join(report), half_period=CORE_PERIOD_NS / 2,
                            reset_cycles=RESET_CYCLES, after_cycles=AFTER_CYCLES,
                            phase_target=phase_target, phase=phase)


def rtl_files(file_list, root):
    files = []
    for line in Path(file_list).read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            files.append(str((root / line).resolve()))
    return files


def divider_phase_target(args):
    """The divider toggle's D pin in a netlist, or its register in the RTL."""
    if args.rtl:
        return "dut.u_clock_divider.phase"
    match = re.search(r"^\s*sg13g2_\w+\s+\\(u_clock_divider\.phase\S*)\s", Path(args.netlist).read_text(), re.M)
    return f"dut.\\{match.group(1)} .D" if match else None


def simulate(args, design, out, phase_target, phase):
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_tb.sv").write_text(testbench(phase_target, phase))
    files = ["+define+FUNCTIONAL"] + [str(path) for path in netlist_trace.MODEL_FILES]
    files += design + [str((out / "reset_x_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Simulation
    log = out / "reset_x.log"
    command = [args.simulator, "-f", str(out / "files.f"), "--top", "reset_x_tb"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  divider phase {phase}: simulator did not run: {error}")
            return 1
    text = log.read_text()

    # Verdict per output
    results = {name: (int(count), int(first)) for name, count, first in
               re.findall(r"^OUTPUT (\w+) unknown (\d+) first (-?\d+)", text, re.M)}
    samples = re.search(r"^SAMPLES (\d+)", text, re.M)
    failed = 0
    for name in CONTROL_OUTPUTS:
        if name not in results:
            print(f"FAIL  divider phase {phase}, {name}: no result in {log}")
            failed += 1
            continue
        count, first = results[name]
        detail = f"unknown in {count} samples, first at {first} ns" if count else "known throughout"
        print(f"{'PASS' if not count else 'FAIL'}  divider phase {phase}, {name}: {detail}")
        failed += bool(count)
    if status != 0 or "X CHECK DONE" not in text or not samples or int(samples.group(1)) == 0:
        print(f"FAIL  divider phase {phase}: simulator exit {status}, see {log}")
        failed += 1
    else:
        print(f"divider phase {phase}: {samples.group(1)} samples from the end of the {RESET_CYCLES}-cycle reset "
              f"to {AFTER_CYCLES} cycles after its release")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist")
    source.add_argument("--rtl", help="RTL file list, paths from the root of its tree")
    parser.add_argument("--root", help="root of the RTL tree (default: the folder above the list's, so that "
                                       "the patched copy's list names the copy's files)")
    parser.add_argument("--out", required=True, help="folder for the testbenches, file lists and logs")
    parser.add_argument("--simulator", default=str(ROOT / "tools/sim_netlist.sh"))
    args = parser.parse_args()

    start = time.time()
    design = [str(Path(args.netlist).resolve())] if args.netlist else None
    if args.rtl:
        if not Path(args.rtl).exists():
            print(f"FAIL  missing {args.rtl}")
            return 1
        root = Path(args.root) if args.root else Path(args.rtl).resolve().parent.parent
        design = rtl_files(args.rtl, root)
        print(f"RTL: {len(design)} files of {args.rtl} under {root.resolve()}")
    missing = [str(path) for path in list(netlist_trace.MODEL_FILES) + design if not Path(path).exists()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        return 1
    phase_target = divider_phase_target(args)
    if not phase_target:
        print("FAIL  no divider toggle u_clock_divider.phase in the netlist")
        return 1

    failed = 0
    for phase in (0, 1):
        failed += simulate(args, design, Path(args.out) / f"phase{phase}", phase_target, phase)
    print(f"four-state reset check took {time.time() - start:.0f} s")
    print(f"{'FAIL' if failed else 'PASS'}  {failed} unknown outputs or failed runs over both divider phases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
