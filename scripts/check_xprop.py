#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import os
import re
import subprocess
import sys

CONTROLS = ["cand_ready", "trk_valid", "apb_pready", "apb_pslverr", "scan_out"]

BENCH = """// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  logic clk_fit = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_scan_top = 1'b0;
  logic clk_scan_p0 = 1'b0;
  logic clk_scan_p1 = 1'b0;
  logic clk_scan_p2 = 1'b0;
  logic clk_scan_p3 = 1'b0;
  logic rst_fit_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;
  logic cand_valid = 1'b0;
  wire cand_ready;
  logic [127:0] cand_data = '0;
  wire trk_valid;
  logic trk_ready = 1'b1;
  wire [127:0] trk_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  gafftopsail dut (.*);

  // Clocks
  always #4.1583 clk_fit = ~clk_fit;
  initial begin
    #3.0;
    forever #20.0 clk_apb = ~clk_apb;
  end

  // Count unknown samples once the reset has acted
  bit checking = 0;
  int unknown_count [5];
  realtime first_unknown [5];
  logic [23:0] unknown_bits = '0;

  task automatic sample(input int index, input logic [23:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      unknown_count[index]++;
      if (index == 4)
        for (int bit_index = 0; bit_index < 24; bit_index++)
          if ($isunknown(value[bit_index])) unknown_bits[bit_index] = 1'b1;
    end
  endtask

  always @(negedge clk_fit or negedge clk_apb) begin
    if (checking) begin
      sample(0, {23'd0, cand_ready});
      sample(1, {23'd0, trk_valid});
      sample(2, {23'd0, apb_pready});
      sample(3, {23'd0, apb_pslverr});
      sample(4, scan_out);
    end
  end

  // One APB read, so that the slave answers once
  task automatic apb_read(input logic [11:0] address);
    @(posedge clk_apb);
    #2.0;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge clk_apb);
    #2.0;
    apb_penable = 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  string names [5] = '{"cand_ready", "trk_valid", "apb_pready", "apb_pslverr", "scan_out"};
  int total;

  initial begin
    total = 0;
    #5.0;
    rst_fit_n = 1'b0;
    rst_apb_n = 1'b0;
    $display("[%0.0f ns] resets asserted from an unknown state", $realtime);
    repeat (3) @(posedge clk_apb);
    checking = 1;
    repeat (20) @(posedge clk_fit);
    @(posedge clk_apb);
    #2.0;
    rst_apb_n = 1'b1;
    @(negedge clk_fit);
    rst_fit_n = 1'b1;
    $display("[%0.0f ns] resets released", $realtime);
    repeat (40) @(posedge clk_fit);
    apb_read(12'h000);
    apb_read(12'h010);
    $display("[%0.0f ns] two APB reads done", $realtime);
    repeat (100) @(posedge clk_fit);
    for (int index = 0; index < 5; index++) begin
      total += unknown_count[index];
      if (unknown_count[index] != 0)
        $display("XPROP unknown %s in %0d samples from %0.1f ns%s", names[index], unknown_count[index], first_unknown[index],
                 index == 4 ? $sformatf(", bits %b", unknown_bits) : "");
    end
    $display("FIGURE xprop_unknown_samples %0d", total);
    $display("XPROP DONE at %0.0f ns", $realtime);
    $finish;
  end

endmodule
"""


def fail(text):
    print(f"check_xprop: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--kind", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--files", required=True, nargs="+", help="file lists (.f) or sources")
    parser.add_argument("--runner", required=True, help="command that runs the four-state simulator")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # Write the bench and its file list
    bench = os.path.join(args.out, "xprop_tb.sv")
    with open(bench, "w") as channel:
        channel.write(BENCH)
    listing = os.path.join(args.out, f"{args.name}.f")
    with open(listing, "w") as channel:
        for path in args.files:
            channel.write(("-f " if path.endswith(".f") else "") + path + "\n")
        channel.write(bench + "\n")

    # Run from an unknown state
    log = os.path.join(args.out, f"{args.name}.log")
    print(f"check_xprop: {args.name}, {args.kind} from {' '.join(args.files)}")
    result = subprocess.run(args.runner.split() + [args.kind, listing, "xprop_tb", log])
    if result.returncode != 0:
        fail(f"{args.name}: the simulation did not run, see {log}")
    with open(log) as channel:
        text = channel.read()
    if "XPROP DONE" not in text:
        fail(f"{args.name}: the run did not finish, see {log}")
    for line in text.splitlines():
        if line.startswith("XPROP unknown"):
            print("check_xprop:   " + line[6:])
    match = re.search(r"^FIGURE xprop_unknown_samples (\d+)", text, re.M)
    if not match:
        fail(f"{args.name}: no figure in {log}")
    unknown = int(match.group(1))
    print(f"FIGURE xprop_{args.name}_unknown_samples {unknown}")
    if unknown:
        fail(f"{args.name}: {unknown} unknown samples of {', '.join(CONTROLS)} after reset, limit 0")
    print(f"check_xprop: PASS {args.name}: {', '.join(CONTROLS)} known from the reset on, limit 0 unknown samples")


if __name__ == "__main__":
    main()
