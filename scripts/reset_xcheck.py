#!/usr/bin/env python3
"""Four-state reset check of the RTL top: no control output is X or Z after the minimum resets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clocks and minimum reset length
MCLK_PERIOD_NS = 1.176
PCLK_PERIOD_NS = 10.0
RESET_LOW_NS = 40.0
CHECK_MCLK_CYCLES = 400

# Control outputs
CONTROL_OUTPUTS = {
    "fab_req_ready": 8, "fab_rsp_valid": 8, "fab_rsp_status": 16,
    "ctl_req_valid": 8, "ctl_req_write": 8, "ctl_rsp_ready": 8,
    "pready": 1, "pslverr": 1, "scan_out": 36,
}

# Idle inputs. Even channels are awake and odd ones in self-refresh, so both the running and the
# sleeping path leave reset.
IDLE_INPUTS = {
    "scan_clk": "1'b0", "scan_en": "1'b0", "scan_in": "36'h0",
    "paddr": "12'h0", "psel": "1'b0", "penable": "1'b0", "pwrite": "1'b0", "pwdata": "32'h0",
    "fab_req_valid": "8'h0", "fab_req_addr": "320'h0", "fab_req_write": "8'h0",
    "fab_req_wdata": "1024'h0", "fab_req_wstrb": "128'h0", "fab_rsp_ready": "8'hff",
    "ctl_req_ready": "8'hff", "ctl_rsp_valid": "8'h0", "ctl_rsp_rdata": "1024'h0",
    "ctl_wake": "8'h55",
}

KIT_CELL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
                  "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
KIT_LIBERTY = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
               "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "fakeram_256x128.lib", "fakeram_32x46.lib"]
RAMS = {"fakeram_256x128": (128, 8, 256), "fakeram_32x46": (46, 5, 32)}


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    print(" ".join(str(part) for part in command))
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def ram_stub(name, bits, address, depth):
    # Like the kit's model the contents start unknown and the read port goes to X while the macro
    # is not enabled, but a write stores the whole word instead of ORing it in.
    return f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits - 1}:0] rd_out;
  input [{address - 1}:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits - 1}:0] memory [0:{depth - 1}];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {{{bits}{{1'bx}}}};
    end
  end
endmodule
"""


def testbench():
    held = "\n".join(f"    .{name}({value})," for name, value in IDLE_INPUTS.items())
    outputs = "\n".join(f"  wire [{width - 1}:0] {name};" for name, width in CONTROL_OUTPUTS.items())
    watched = ",\n".join(f"    .{name}({name})" for name in CONTROL_OUTPUTS)
    checks = "\n".join(
        f"      for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)\n"
        f"        if ({name}[bit_index] !== 1'b0 && {name}[bit_index] !== 1'b1) begin\n"
        f"          if (unknown_{name} == 0) first_{name} = $time;\n"
        f"          unknown_{name} = unknown_{name} + 1;\n"
        f"          seen_{name}[bit_index] = 1'b1;\n"
        f"        end"
        for name, width in CONTROL_OUTPUTS.items())
    counters = "\n".join(
        f"  integer unknown_{name} = 0;\n  reg [63:0] first_{name};\n  reg [{width - 1}:0] seen_{name} = 0;"
        for name, width in CONTROL_OUTPUTS.items())
    reports = "\n".join(
        f"    if (unknown_{name} != 0) begin\n"
        f"      $display(\"XCHECK BAD {name} bits %b unknown in %0d samples, first at %0t ps\", seen_{name}, unknown_{name}, first_{name});\n"
        f"      bad_count = bad_count + unknown_{name};\n"
        f"    end"
        for name in CONTROL_OUTPUTS)
    half_mclk = MCLK_PERIOD_NS / 2
    half_pclk = PCLK_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module reset_xcheck_tb;
  reg mclk = 1'b0;
  reg pclk = 1'b0;
  reg mrst_n = 1'b0;
  reg presetn = 1'b0;
  integer bad_count = 0;
  integer samples = 0;
  integer bit_index;
  integer cycle;
{outputs}
{counters}
  wire [31:0] prdata;
  wire [1023:0] fab_rsp_rdata;
  wire [319:0] ctl_req_addr;
  wire [1023:0] ctl_req_wdata;
  wire [127:0] ctl_req_wstrb;

  iecc dut (
    .mclk(mclk),
    .pclk(pclk),
    .mrst_n(mrst_n),
    .presetn(presetn),
{held}
    .prdata(prdata),
    .fab_rsp_rdata(fab_rsp_rdata),
    .ctl_req_addr(ctl_req_addr),
    .ctl_req_wdata(ctl_req_wdata),
    .ctl_req_wstrb(ctl_req_wstrb),
{watched}
  );

  always #{half_mclk:.3f} mclk = ~mclk;
  always #{half_pclk:.3f} pclk = ~pclk;

  initial begin
    #{RESET_LOW_NS:.3f};
    mrst_n = 1'b1;
    presetn = 1'b1;
  end

  // Outputs are sampled in the middle of every mclk cycle after the resets end, which also covers
  // the pclk outputs at ten samples a pclk period.
  initial begin
    #{RESET_LOW_NS:.3f};
    @(posedge mclk);
    for (cycle = 0; cycle < {CHECK_MCLK_CYCLES}; cycle = cycle + 1) begin
      @(negedge mclk);
      samples = samples + 1;
{checks}
    end
{reports}
    if (bad_count == 0) $display("XCHECK PASS %0d samples", samples);
    else $display("XCHECK FAIL %0d unknown output bits in %0d samples", bad_count, samples);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--override", type=Path, action="append", default=[],
                        help="an RTL file that replaces the file of the same name in rtl/")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"
    sources = {path.name: path for path in sorted((ROOT / "rtl").glob("*.sv"))}
    if "iecc.sv" not in sources:
        fail(f"no rtl/iecc.sv under {ROOT}")
    for override in args.override:
        if override.name not in sources or not override.is_file():
            fail(f"override {override} does not replace a file in rtl/")
        sources[override.name] = override.resolve()
        print(f"override: rtl/{override.name} replaced by {override}")
    liberty = [platform / "lib/NLDM" / name for name in KIT_LIBERTY]
    cells = [platform / "verilog/stdcell" / name for name in KIT_CELL_FILES]
    for path in liberty + cells:
        if not path.is_file():
            fail(f"missing kit file {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    # RTL to a four-state netlist
    # Icarus 13 cannot elaborate our SystemVerilog (loop variables in packed array selects), so Yosys
    # reads it with slang and writes it back as plain Verilog after proc. We keep every register
    # without an initial value, so each one starts at X in Icarus like the flops of the RTL.
    netlist = args.work / "iecc_rtl.v"
    script = args.work / "rtl.ys"
    script.write_text(
        f"read_liberty -lib {' '.join(str(path) for path in liberty)}\n"
        f"read_slang --keep-hierarchy --top iecc {' '.join(str(path) for path in sources.values())}\n"
        "setattr -unset init\n"
        "hierarchy -check -top iecc\n"
        "proc\n"
        "bwmuxmap\n"
        "bmuxmap\n"
        "demuxmap\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-l", args.work / "yosys.log", "-s", script], args.work / "yosys.out", args.timeout)
    text = netlist.read_text()
    if re.search(r"^\s*initial\b", text, re.M):
        fail(f"{netlist} gives some register an initial value, so not every flop starts at X")

    rams = args.work / "rams.v"
    rams.write_text("\n".join(ram_stub(name, *shape) for name, shape in RAMS.items()))
    bench = args.work / "reset_xcheck_tb.v"
    bench.write_text(testbench())

    # Simulation
    image = args.work / "reset_xcheck.vvp"
    run(["iverilog", "-g2005", "-o", image, bench, netlist, rams] + cells,
        args.work / "compile.log", args.timeout)
    output = run(["vvp", "-n", image], args.work / "sim.log", args.timeout)

    for line in output.splitlines():
        if line.startswith("XCHECK BAD"):
            print(line)
    verdicts = [line for line in output.splitlines() if re.match(r"XCHECK (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        fail("the simulation gave no verdict")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("XCHECK PASS") else 1)


if __name__ == "__main__":
    main()
