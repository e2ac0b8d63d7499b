// Drives the matcher of release 1.3 and that of rtl/ with one stream and compares burst_window.
module settings_tb;

  logic clk = 0;
  logic rst = 1;
  logic [63:0] cross_word;
  logic [15:0] cross_dir;
  logic cross_valid, cross_run_start, restart;
  logic [7:0] pattern, mask, ui_len;
  logic [5:0] burst_uis;
  logic [15:0] bw13, bw14;
  logic busy;
  int change_settings;
  int mismatches = 0;
  int first_bad = -1;
  int apply_cycle = -1;
  int cycle = 0;

  always #5 clk = ~clk;

  reference_matcher u13 (.clk, .rst, .scan_en(1'b0), .datapath_busy(busy), .cross_word, .cross_dir,
    .cross_valid, .cross_run_start, .restart, .pattern, .mask, .ui_len, .burst_uis, .burst_window(bw13));
  trg_preamble_matcher u14 (.clk, .rst, .scan_en(1'b0), .datapath_busy(busy), .cross_word, .cross_dir,
    .cross_valid, .cross_run_start, .restart, .pattern, .mask, .ui_len, .burst_uis, .burst_window(bw14));

  logic [7:0]  next_pattern, next_mask, next_ui;
  logic [5:0]  next_uis;
  logic        pending;

  initial begin
    if (!$value$plusargs("change=%d", change_settings)) change_settings = 1;
    busy = 1;
    cross_word = 0; cross_dir = 0; cross_valid = 0; cross_run_start = 0; restart = 0;
    pattern = 8'b0000_0101; mask = 8'h0F; ui_len = 16; burst_uis = 16;
    pending = 0;
    repeat (5) @(negedge clk);
    rst = 0;
    repeat (4000) begin
      @(negedge clk);
      cycle++;
      // settings from the active registers: one cycle after restart
      if (pending) begin
        pattern = next_pattern; mask = next_mask; ui_len = next_ui; burst_uis = next_uis;
        pending = 0;
      end
      cross_valid = 1;
      cross_run_start = (cycle == 2);
      for (int s = 0; s < 16; s++) begin
        cross_word[4*s+3]  = ($urandom_range(0, 99) < 45);
        cross_word[4*s +: 3] = $urandom_range(0, 7);
        cross_dir[s] = $urandom_range(0, 1);
      end
      restart = 0;
      if (cycle % 97 == 50) begin
        restart = 1;
        pending = 1;
        if (change_settings) begin
          next_pattern = pattern; next_mask = mask; next_ui = ui_len; next_uis = burst_uis;
          if (change_settings == 1 || change_settings == 2) next_pattern = $urandom;
          if (change_settings == 1 || change_settings == 2) next_mask = $urandom & 8'h0F;
          if (change_settings == 1 || change_settings == 3) next_ui = $urandom_range(10, 24);
          if (change_settings == 1 || change_settings == 4) next_uis = $urandom_range(4, 40);
        end else begin
          next_pattern = pattern; next_mask = mask; next_ui = ui_len; next_uis = burst_uis;
        end
      end
    end
    $display("change=%0d mismatching cycles=%0d first at cycle %0d", change_settings, mismatches, first_bad);
    $finish;
  end

  always @(negedge clk) if (!rst && bw13 !== bw14) begin
    mismatches++;
    if (first_bad < 0) first_bad = cycle;
    if (mismatches <= 8) $display("cycle %0d: 1.3 %h 1.4 %h", cycle, bw13, bw14);
  end
endmodule
