// Port recorders for the per-cycle comparison of two RTL releases.

// TRACE FILE
// Each recorder writes one file named after its parent scope into the folder
// given by +gating_trace=DIR. The header lists the ports in column order, and
// every core_clk rising edge adds a line with the cycle number and one hex
// field per port, as sampled just before the edge takes effect.
package gating_trace_pkg;

  function automatic string parent_scope(string path);
    int last;
    last = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        last = i;
      end
    end
    return last > 0 ? path.substr(0, last - 1) : path;
  endfunction

  function automatic string scope_name(string path);
    string scope;
    scope = parent_scope(path);
    if (scope.len() > 7 && scope.substr(0, 6) == "trg_tb.") begin
      scope = scope.substr(7, scope.len() - 1);
    end
    return scope;
  endfunction

  function automatic int open_trace(string scope);
    string folder;
    int file;
    if (!$value$plusargs("gating_trace=%s", folder)) begin
      return 0;
    end
    file = $fopen({folder, "/", scope, ".trace"}, "w");
    if (file == 0) begin
      $display("ERROR: cannot open the port trace of %s in %s", scope, folder);
      $finish;
    end
    $fwrite(file, "scope %s\n", scope);
    return file;
  endfunction

endpackage

module gating_top_probe (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic [7:0]   ring_in,
  input logic [7:0]   ring_out,
  input logic         trig_pulse,
  input logic [47:0]  trig_timestamp,
  input logic [1:0]   trig_lane,
  input logic [63:0]  hist_data,
  input logic         hist_valid,
  input logic         hist_ready,
  input logic         scan_clk,
  input logic         scan_en,
  input logic         test_mode,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out,
  input logic         rx_clk0,
  input logic         rx_rst_n0,
  input logic [127:0] rx_data0,
  input logic         rx_valid0,
  input logic         rx_clk1,
  input logic         rx_rst_n1,
  input logic [127:0] rx_data1,
  input logic         rx_valid1,
  input logic         rx_clk2,
  input logic         rx_rst_n2,
  input logic [127:0] rx_data2,
  input logic         rx_valid2,
  input logic         rx_clk3,
  input logic         rx_rst_n3,
  input logic [127:0] rx_data3,
  input logic         rx_valid3
);

  int file = 0;
  longint cycle = 0;

  initial begin
    file = gating_trace_pkg::open_trace(gating_trace_pkg::scope_name($sformatf("%m")));
    if (file != 0) begin
      $fwrite(file, "%s", {
        "port in core_rst_n 1\n", "port in ring_clk 1\n", "port in ring_rst_n 1\n", "port in ring_in 8\n",
        "port in hist_ready 1\n", "port in scan_clk 1\n", "port in scan_en 1\n", "port in test_mode 1\n",
        "port in scan_in 20\n",
        "port in rx_clk0 1\n", "port in rx_rst_n0 1\n", "port in rx_data0 128\n", "port in rx_valid0 1\n",
        "port in rx_clk1 1\n", "port in rx_rst_n1 1\n", "port in rx_data1 128\n", "port in rx_valid1 1\n",
        "port in rx_clk2 1\n", "port in rx_rst_n2 1\n", "port in rx_data2 128\n", "port in rx_valid2 1\n",
        "port in rx_clk3 1\n", "port in rx_rst_n3 1\n", "port in rx_data3 128\n", "port in rx_valid3 1\n",
        "port out ring_out 8\n", "port out trig_pulse 1\n", "port out trig_timestamp 48\n", "port out trig_lane 2\n",
        "port out hist_data 64\n", "port out hist_valid 1\n", "port out scan_out 20\n"});
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (file != 0) begin
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              cycle, core_rst_n, ring_clk, ring_rst_n, ring_in, hist_ready, scan_clk, scan_en, test_mode, scan_in,
              rx_clk0, rx_rst_n0, rx_data0, rx_valid0, rx_clk1, rx_rst_n1, rx_data1, rx_valid1,
              rx_clk2, rx_rst_n2, rx_data2, rx_valid2, rx_clk3, rx_rst_n3, rx_data3, rx_valid3,
              ring_out, trig_pulse, trig_timestamp, trig_lane, hist_data, hist_valid, scan_out);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

module gating_lane_probe (
  input logic         rx_clk,
  input logic         rx_rst_n,
  input logic [127:0] rx_data,
  input logic         rx_valid,
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         scan_clk,
  input logic         scan_en,
  input logic         test_mode,
  input logic [3:0]   scan_in,
  input logic [3:0]   scan_out,
  input logic [63:0]  strobe_in,
  input logic         config_apply,
  input logic         align_start,
  input logic [127:0] sample_out,
  input logic [63:0]  cross_out,
  input logic         align_ready,
  input logic [15:0]  burst_window,
  input logic [15:0]  mask_hit,
  input logic         status_run,
  input logic [7:0]   ring_in,
  input logic [7:0]   ring_out
);

  int file = 0;
  longint cycle = 0;

  initial begin
    file = gating_trace_pkg::open_trace(gating_trace_pkg::scope_name($sformatf("%m")));
    if (file != 0) begin
      $fwrite(file, "%s", {
        "port in rx_clk 1\n", "port in rx_rst_n 1\n", "port in rx_data 128\n", "port in rx_valid 1\n",
        "port in core_rst_n 1\n", "port in ring_clk 1\n", "port in ring_rst_n 1\n", "port in scan_clk 1\n",
        "port in scan_en 1\n", "port in test_mode 1\n", "port in scan_in 4\n", "port in strobe_in 64\n",
        "port in config_apply 1\n", "port in align_start 1\n", "port in ring_in 8\n",
        "port out scan_out 4\n", "port out sample_out 128\n", "port out cross_out 64\n", "port out align_ready 1\n",
        "port out burst_window 16\n", "port out mask_hit 16\n", "port out status_run 1\n", "port out ring_out 8\n"});
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (file != 0) begin
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              cycle, rx_clk, rx_rst_n, rx_data, rx_valid, core_rst_n, ring_clk, ring_rst_n, scan_clk, scan_en,
              test_mode, scan_in, strobe_in, config_apply, align_start, ring_in,
              scan_out, sample_out, cross_out, align_ready, burst_window, mask_hit, status_run, ring_out);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind trg_top gating_top_probe u_gating_probe (.*);
bind trg_lane gating_lane_probe u_gating_probe (.*);
