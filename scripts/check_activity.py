#!/usr/bin/env python3
"""Switching activity of the block bench's windows"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# Longest slice of a window that is dumped, centred in it
SLICE_NS = 4000.0

WRAPPER = """// Activity dump around the block testbench

`timescale 1ns / 1ps

module activity_dump;

  gafftopsail_tb bench ();

  real dump_from = -1.0;
  real dump_to = -1.0;
  string dump_file = "activity.saif";
  realtime first_transfer = -1.0;
  realtime last_transfer = -1.0;

  // Record the first candidate taken and the last track taken
  always @(posedge bench.clk_fit) begin
    if (bench.cand_valid === 1'b1 && bench.cand_ready === 1'b1 && first_transfer < 0.0) first_transfer = $realtime;
    if (bench.trk_valid === 1'b1 && bench.trk_ready === 1'b1) last_transfer = $realtime;
  end

  final begin
    $display("FIGURE transfers_from_ns %0.0f", first_transfer);
    $display("FIGURE transfers_to_ns %0.0f", last_transfer);
  end

  // Dump the block, its partitions and their cells in the window only
  initial begin
    void'($value$plusargs("dump_from_ns=%f", dump_from));
    void'($value$plusargs("dump_to_ns=%f", dump_to));
    void'($value$plusargs("dump_file=%s", dump_file));
    if (dump_from >= 0.0 && dump_to > dump_from) begin
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to - dump_from);
      $dumpflush;
      $display("ACTIVITY dumped %0.0f to %0.0f ns into %s", dump_from, dump_to, dump_file);
      $finish;
    end
  end

endmodule
"""

# The partition is built once for its four instances, not inlined four times. Neither level
# is inlined into the bench either, so that the cells of both are traced, since power needs
# the activity of their pins. The memories are not traced. The bench's own signals stay
# traced: with its file's tracing off, the top level's cells were left out too (2.3% of the
# top's pins had an activity), and the dump is limited to the design anyway.
CONTROL = """`verilator_config
no_inline -module "fit_partition"
no_inline -module "gafftopsail"
tracing_off -file "*/sg13g2_sram/verilog/*"
"""

RUNS = {"workload": ("steady_from_ns", "steady_to_ns"),
        "idle": ("idle_from_ns", "idle_to_ns"),
        "peak": ("transfers_from_ns", "transfers_to_ns")}


def fail(text):
    print(f"check_activity: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as channel:
            return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(command[:2])} ran past {timeout} s, see {log}")


def build(name, sources, folder, options, timeout, threads):
    sram_models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "activity_dump", "-j", str(threads), "--Mdir", objects, "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-y", sram_models, os.path.join(sram_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += options + sources
    log = os.path.join(folder, "build.log")
    start = time.time()
    print(f"check_activity: building the {name} bench")
    if run(command, log, timeout) != 0:
        with open(log) as channel:
            print("".join([line for line in channel if "%Error" in line][:5]), end="")
        fail(f"the {name} bench does not build, see {log}")
    print(f"check_activity: built the {name} bench in {time.time() - start:.0f} s")
    return os.path.join(objects, "bench")


# Take the time before the window out of the dump
# The simulator counts every net's low time and the duration from time 0, not from the
# start of the dump, which would dilute the activity of a late window.
def trim_saif(path, start_ns, end_ns):
    duration = round((end_ns - start_ns) * 1000)
    pattern = re.compile(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")

    def low_time(match):
        low = duration - sum(int(value) for value in match.groups())
        if low < 0:
            fail(f"{path} holds more time than the window of {duration} ps")
        return f"(T0 {low}) (T1 {match.group(1)}) (TZ {match.group(2)}) (TX {match.group(3)})"

    with open(path) as channel:
        text = channel.read()
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        fail(f"no duration in {path}")
    text, count = pattern.subn(low_time, text)
    with open(path, "w") as channel:
        channel.write(text)
    return count


def figures(log):
    with open(log) as channel:
        text = channel.read()
    return text, {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (-?[0-9.]+)", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--rtl", required=True, help="file list of the RTL, for the windows")
    parser.add_argument("--rtl-models", nargs="*", default=[])
    parser.add_argument("--bench", default="tb/gafftopsail_tb.sv")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.top_netlist, args.part_netlist, args.rtl, args.bench] + args.cells + args.rtl_models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("the simulator is not installed")
    os.makedirs(args.out, exist_ok=True)
    wrapper = os.path.join(args.out, "activity_dump.sv")
    with open(wrapper, "w") as channel:
        channel.write(WRAPPER)

    # Find each window on the RTL, which runs in seconds
    rtl_folder = os.path.join(args.out, "rtl")
    os.makedirs(rtl_folder, exist_ok=True)
    rtl_bench = build("RTL", ["-f", args.rtl] + args.rtl_models + [args.bench, wrapper], rtl_folder, [],
                      args.timeout, args.threads)
    windows = {}
    for name in args.runs:
        log = os.path.join(rtl_folder, f"{name}.log")
        code = run([rtl_bench, "+verilator+seed+1", f"+test={name}", "+period_ns=8.3166"], log, args.timeout)
        text, found = figures(log)
        start_name, end_name = RUNS[name]
        if code != 0 or "BENCH PASS" not in text or start_name not in found or end_name not in found:
            fail(f"the RTL run {name} did not pass or gave no window, see {log}")
        start, end = found[start_name], found[end_name]
        if name == "peak":
            start, end = start + 0.2 * (end - start), end - 0.2 * (end - start)
        if end - start > SLICE_NS:
            middle = (start + end) / 2
            start, end = middle - SLICE_NS / 2, middle + SLICE_NS / 2
        windows[name] = (found[start_name], found[end_name], start, end)
        print(f"check_activity: {name} window {found[start_name]:.0f} to {found[end_name]:.0f} ns, "
              f"dumped {start:.0f} to {end:.0f} ns")

    # Run the layout netlists and dump each window
    netlist_folder = os.path.join(args.out, "netlist")
    os.makedirs(netlist_folder, exist_ok=True)
    control = os.path.join(args.out, "netlist.vlt")
    with open(control, "w") as channel:
        channel.write(CONTROL)
    netlist_bench = build("netlist", [control] + args.cells + [args.top_netlist, args.part_netlist, args.bench, wrapper],
                          netlist_folder, ["--trace-saif", "--trace-underscore"], args.timeout, args.threads)
    for name in args.runs:
        _, _, start, end = windows[name]
        dump = os.path.join(args.out, f"{name}.saif")
        log = os.path.join(netlist_folder, f"{name}.log")
        began = time.time()
        code = run([netlist_bench, "+verilator+seed+1", f"+test={name}", "+period_ns=8.3166",
                    f"+dump_from_ns={start:.3f}", f"+dump_to_ns={end:.3f}", f"+dump_file={dump}"], log, args.timeout)
        text, found = figures(log)
        if "BENCH FAIL" in text or "ACTIVITY dumped" not in text or not os.path.isfile(dump):
            fail(f"the netlist run {name} failed or dumped nothing (exit {code}), see {log}")
        key = RUNS[name][0]
        if key in found and abs(found[key] - windows[name][0]) > 1.0:
            fail(f"the netlist run {name} gives {key} {found[key]:.0f}, the RTL {windows[name][0]:.0f}")
        nets = trim_saif(dump, start, end)
        with open(os.path.join(args.out, f"{name}.window"), "w") as channel:
            channel.write(f"{start:.3f} {end:.3f}\n")
        print(f"check_activity: {name} dumped into {dump}, {nets} nets, in {time.time() - began:.0f} s")
    print("check_activity: done")


if __name__ == "__main__":
    main()
