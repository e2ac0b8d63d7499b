// Runs with gaps, resets and applies through the matcher of release 1.3 and that of rtl/, compared in every cycle.
module runs_tb;
  logic clk = 0;
  logic rst = 1;
  logic [63:0] cross_word;
  logic [15:0] cross_dir;
  logic cross_valid, cross_run_start, restart;
  logic [7:0] pattern, mask, ui_len;
  logic [5:0] burst_uis;
  logic [15:0] bw13, bw14;
  logic busy;
  logic [16:1] vdel;        // valid of the words behind the matcher input
  int seed, cycles, apply_mode;
  int last_rst = -1, last_apply = -1, last_start = -1;
  int raw_bad = 0, masked_bad = 0, cyc = 0, opened = 0, applies = 0;
  logic in_run;
  int run_left, gap_left;
  int density;

  always #5 clk = ~clk;

  reference_matcher u13 (.clk, .rst, .scan_en(1'b0), .datapath_busy(busy), .cross_word, .cross_dir,
    .cross_valid, .cross_run_start, .restart, .pattern, .mask, .ui_len, .burst_uis, .burst_window(bw13));
  trg_preamble_matcher u14 (.clk, .rst, .scan_en(1'b0), .datapath_busy(busy), .cross_word, .cross_dir,
    .cross_valid, .cross_run_start, .restart, .pattern, .mask, .ui_len, .burst_uis, .burst_window(bw14));

  // vd[0] is the lane's word_valid, vd[3] the matcher input's valid
  logic [13:0] vd;
  assign busy = rst | (|vd);

  logic apply_now;
  logic [7:0] n_pat, n_mask, n_ui;
  logic [5:0] n_uis;

  task automatic new_settings();
    n_pat = $urandom;
    case ($urandom_range(0, 3))
      0: n_mask = 8'h00;
      1: n_mask = 8'hFF;
      default: n_mask = $urandom;
    endcase
    n_ui = $urandom_range(1, 40);
    case ($urandom_range(0, 3))
      0: n_uis = 6'd0;
      1: n_uis = 6'd63;
      default: n_uis = $urandom_range(1, 24);
    endcase
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("mode=%d", apply_mode)) apply_mode = 0;   // 0 apply in gaps only, 1 apply anywhere, same settings
    void'($urandom(seed));
    cross_word = 0; cross_dir = 0; cross_valid = 0; cross_run_start = 0; restart = 0;
    vd = 0; vdel = 0; in_run = 0; run_left = 0; gap_left = 5;
    new_settings();
    pattern = n_pat; mask = n_mask; ui_len = n_ui; burst_uis = n_uis;
    repeat (3) @(negedge clk);
    rst = 0;
    repeat (cycles) begin
      @(negedge clk);
      cyc++;
      // run structure at the matcher input
      if (in_run) begin
        run_left--;
        if (run_left == 0) begin
          in_run = 0;
          gap_left = $urandom_range(1, 40);
        end
      end else begin
        gap_left--;
        if (gap_left == 0) begin
          in_run = 1;
          run_left = $urandom_range(1, 300);
          density = $urandom_range(5, 70);
        end
      end
      vd = {vd[12:0], in_run};
      cross_run_start = vd[3] && !vd[4];
      cross_valid = vd[3];
      for (int s = 0; s < 16; s++) begin
        logic f;
        f = vd[3] && ($urandom_range(0, 99) < density);
        cross_word[4*s+3] = f;
        cross_word[4*s +: 3] = f ? (($urandom_range(0, 3) == 0) ? 3'd0 : 3'($urandom_range(0, 7))) : 3'd0;
        cross_dir[s] = f ? 1'($urandom_range(0, 1)) : 1'b0;
      end
      vdel = {vdel[15:1], vd[3]};
      // applies
      apply_now = 0;
      if ($urandom_range(0, 199) == 0) begin
        if (apply_mode == 1) apply_now = 1;
        else if (!in_run && gap_left > 4 && !(|vd)) apply_now = 1;
      end
      restart = apply_now;
      if (apply_now) applies++;
      if (apply_now && apply_mode == 0) begin
        new_settings();
        pattern = n_pat; mask = n_mask; ui_len = n_ui; burst_uis = n_uis;
      end
      // rare core reset in mid traffic
      if ($urandom_range(0, 4999) == 0) begin
        rst = 1;
        vd = 0;
        in_run = 0;
        gap_left = $urandom_range(1, 40);
      end else begin
        rst = 0;
      end
    end
    $display("seed %0d mode %0d cycles %0d applies %0d: open samples %0d, raw differences %0d, masked differences %0d",
      seed, apply_mode, cycles, applies, opened, raw_bad, masked_bad);
    $finish;
  end

  // valid of the word whose window is on burst_window (10 cycles behind the matcher input)
  logic [11:1] out_valid;
  always @(posedge clk) out_valid <= rst ? '0 : {out_valid[10:1], cross_valid};

  always @(negedge clk) begin
    if (rst) last_rst = cyc;
    if (restart) last_apply = cyc;
    if (cross_run_start) last_start = cyc;
  end

  always @(negedge clk) if (!rst) begin
    opened += $countones(bw13);
    if (bw13 !== bw14) raw_bad++;
    if (out_valid[10] && bw13 !== bw14) begin
      masked_bad++;
      if (masked_bad <= 12) $display("cycle %0d: 1.3 %h 1.4 %h  last reset %0d last apply %0d last run start %0d", cyc, bw13, bw14, last_rst, last_apply, last_start);
    end
  end
endmodule
