// Port trace of the block, for comparing two designs run by the same bench
//
// Bound into gafftopsail, it writes every port of the block to the file named by
// +port_trace=PATH: all outputs and inputs at each falling edge of clk_fit and of clk_apb
// (where the bench samples the outputs), and the two resets at every change of either.
// The file ends with a line "END <time> <samples>" once the run finishes. Without the
// plusarg it writes nothing. It only reads the ports, so the design behaves as without it.

`timescale 1ns / 1ps

module port_trace (
  input logic         clk_fit,
  input logic         clk_apb,
  input logic         clk_scan_top,
  input logic         clk_scan_p0,
  input logic         clk_scan_p1,
  input logic         clk_scan_p2,
  input logic         clk_scan_p3,
  input logic         rst_fit_n,
  input logic         rst_apb_n,
  input logic         cand_valid,
  input logic         cand_ready,
  input logic [127:0] cand_data,
  input logic         trk_valid,
  input logic         trk_ready,
  input logic [127:0] trk_data,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [23:0]  scan_in,
  input logic [23:0]  scan_out,
  input logic         scan_en,
  input logic         test_mode
);

  int    trace_file = 0;
  string trace_path;
  longint samples = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $fatal(1, "port_trace: cannot open %s", trace_path);
      $fdisplay(trace_file, "# port trace: time event, outputs, inputs");
      $fdisplay(trace_file, "# columns out:cand_ready:1 out:trk_valid:1 out:trk_data:128 out:apb_prdata:32 out:apb_pready:1 out:apb_pslverr:1 out:scan_out:24 in:rst_fit_n:1 in:rst_apb_n:1 in:test_mode:1 in:scan_en:1 in:cand_valid:1 in:cand_data:128 in:trk_ready:1 in:apb_psel:1 in:apb_penable:1 in:apb_pwrite:1 in:apb_paddr:12 in:apb_pwdata:32 in:scan_in:24");
    end
  end

  task automatic sample(input string event_name);
    if (trace_file != 0) begin
      $fdisplay(trace_file, "%0.3f %s %b %b %h %h %b %b %h %b %b %b %b %b %h %b %b %b %b %h %h %h",
                $realtime, event_name,
                cand_ready, trk_valid, trk_data, apb_prdata, apb_pready, apb_pslverr, scan_out,
                rst_fit_n, rst_apb_n, test_mode, scan_en, cand_valid, cand_data, trk_ready,
                apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, scan_in);
      samples++;
    end
  endtask

  always @(negedge clk_fit) sample("fit");
  always @(negedge clk_apb) sample("apb");

  // The resets alone at each change: outputs may change in the same step, so they wait for
  // the next clock sample
  always @(rst_fit_n or rst_apb_n) begin
    if (trace_file != 0) $fdisplay(trace_file, "%0.3f reset %b %b", $realtime, rst_fit_n, rst_apb_n);
  end

  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "END %0.3f %0d", $realtime, samples);
      $fclose(trace_file);
    end
  end

endmodule

bind gafftopsail port_trace u_port_trace (.*);
