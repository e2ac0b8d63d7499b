// Threshold crossing finder with hysteresis and one word of look-ahead.
module trg_crossing_finder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         datapath_busy,   // lane pipeline holds a valid word
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         run_start,
  input  logic [7:0]   thr_mid,
  input  logic [7:0]   thr_lo,
  input  logic [7:0]   thr_hi,
  output logic [63:0]  cross_word,
  output logic [15:0]  cross_dir,
  output logic         cross_valid,
  output logic         cross_run_start
);

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

  // Number of j in 1..7 with 8*a >= j*b, built from the thermometer of the
  // seven comparisons.
  function automatic logic [2:0] fraction(input logic [7:0] a, input logic [7:0] b);
    logic [10:0] scaled;
    logic [10:0] step;
    logic [7:1]  ge;
    scaled = {a, 3'b000};
    for (int j = 1; j <= 7; j++) begin
      step  = 11'(j) * {3'b000, b};
      ge[j] = scaled >= step;
    end
    return {ge[4],
            (ge[2] && !ge[4]) || ge[6],
            (ge[1] && !ge[2]) || (ge[3] && !ge[4]) || (ge[5] && !ge[6]) || ge[7]};
  endfunction

  // DATA CLOCK
  // Stage data is read only behind the valid and start bits, which keep the
  // free clock.
  logic data_clk;

  trg_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (datapath_busy),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // STAGE 1: THRESHOLD COMPARES

  logic [7:0]  s1_x [16];
  logic [15:0] s1_hi;        // x >= hi
  logic [15:0] s1_lo;        // x <= lo
  logic [15:0] s1_mid;       // x >= mid
  logic        s1_valid;
  logic        s1_start;

  always_ff @(posedge data_clk) begin
    for (int s = 0; s < 16; s++) begin
      s1_x[s]   <= word_data[8*s +: 8];
      s1_hi[s]  <= word_data[8*s +: 8] >= thr_hi;
      s1_lo[s]  <= word_data[8*s +: 8] <= thr_lo;
      s1_mid[s] <= word_data[8*s +: 8] >= thr_mid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
    end else begin
      s1_valid <= word_valid;
      s1_start <= run_start;
    end
  end

  // STAGE 2: HYSTERESIS PREFIX

  // Each sample maps the previous state to the next one. The pair holds the
  // result for a previous state of 0 and of 1, and the prefix composes these
  // pairs across the word.
  logic [15:0] map0 [5];
  logic [15:0] map1 [5];
  logic        h_state;      // state after the last sample of the previous word
  logic        h_in;
  logic [15:0] h;
  logic [16:0] h_chain;

  always_comb begin
    map0[0] = s1_hi;
    map1[0] = ~s1_lo;
    // The first sample of a run has no interval and leaves the state alone
    if (s1_start) begin
      map0[0][0] = 1'b0;
      map1[0][0] = 1'b1;
    end
    for (int level = 0; level < 4; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s >= (1 << level)) begin
          map0[level+1][s] = map0[level][s - (1 << level)] ? map1[level][s] : map0[level][s];
          map1[level+1][s] = map1[level][s - (1 << level)] ? map1[level][s] : map0[level][s];
        end else begin
          map0[level+1][s] = map0[level][s];
          map1[level+1][s] = map1[level][s];
        end
      end
    end
  end

  assign h_in    = s1_start ? 1'b0 : h_state;
  assign h       = h_in ? map1[4] : map0[4];
  assign h_chain = {h, h_in};

  logic [15:0] rise_flip;
  logic [15:0] fall_flip;
  logic [14:0] rise_mid;
  logic [14:0] fall_mid;

  assign rise_flip = ~h_chain[15:0] & h_chain[16:1] & {16{s1_valid}};
  assign fall_flip = h_chain[15:0] & ~h_chain[16:1] & {16{s1_valid}};
  assign rise_mid  = ~s1_mid[14:0] & s1_mid[15:1] & {15{s1_valid}};
  assign fall_mid  = s1_mid[14:0] & ~s1_mid[15:1] & {15{s1_valid}};

  // Interpolation operands. Sample 15 needs the first sample of the next
  // word, which is still at the input in this cycle.
  logic [7:0] s2_a_mid [16];
  logic [7:0] s2_a_thr [16];
  logic [7:0] s2_b     [16];

  always_ff @(posedge data_clk) begin
    for (int s = 0; s < 16; s++) begin
      s2_a_mid[s] <= abs_diff(thr_mid, s1_x[s]);
      s2_a_thr[s] <= h[s] ? abs_diff(thr_lo, s1_x[s]) : abs_diff(thr_hi, s1_x[s]);
      if (s < 15) begin
        s2_b[s] <= abs_diff(s1_x[(s + 1) % 16], s1_x[s]);
      end else begin
        s2_b[s] <= abs_diff(word_data[7:0], s1_x[15]);
      end
    end
  end

  logic        s2_valid;
  logic        s2_start;
  logic        s2_h_end;
  logic        s2_mid_last;
  logic [15:0] s2_rise_flip;
  logic [15:0] s2_fall_flip;
  logic [14:0] s2_rise_mid;
  logic [14:0] s2_fall_mid;

  always_ff @(posedge data_clk) begin
    s2_h_end     <= h[15];
    s2_mid_last  <= s1_mid[15];
    s2_rise_flip <= rise_flip;
    s2_fall_flip <= fall_flip;
    s2_rise_mid  <= rise_mid;
    s2_fall_mid  <= fall_mid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_state  <= 1'b0;
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
    end else begin
      h_state  <= h[15];
      s2_valid <= s1_valid;
      s2_start <= s1_start;
    end
  end

  // STAGE 3: EDGE PLACEMENT

  // Look-ahead into the next word, which sits in stage 1 now
  logic        next_in_run;
  logic [15:0] rise_cross;
  logic [15:0] fall_cross;
  logic [14:0] next_rise_mid;
  logic [14:0] next_fall_mid;

  assign next_in_run   = s2_valid && s1_valid && !s1_start;
  assign next_rise_mid = ~s1_mid[14:0] & s1_mid[15:1];
  assign next_fall_mid = s1_mid[14:0] & ~s1_mid[15:1];
  assign rise_cross    = {next_in_run && !s2_mid_last && s1_mid[0], s2_rise_mid};
  assign fall_cross    = {next_in_run && s2_mid_last && !s1_mid[0], s2_fall_mid};

  // First flip of each direction in the next word against its first mid
  // crossing of that direction, for either starting state. A flip that
  // comes first claims the last crossing of this word.
  logic rise_next_h0;
  logic rise_next_h1;
  logic fall_next_h0;
  logic fall_next_h1;

  always_comb begin
    logic no_rise_mid;
    logic no_fall_mid;
    logic seen_lo;
    logic seen_hi;
    no_rise_mid  = 1'b1;
    no_fall_mid  = 1'b1;
    seen_lo      = 1'b0;
    seen_hi      = 1'b0;
    rise_next_h0 = 1'b0;
    rise_next_h1 = 1'b0;
    fall_next_h0 = 1'b0;
    fall_next_h1 = 1'b0;
    for (int p = 0; p < 16; p++) begin
      if (p > 0) begin
        no_rise_mid = no_rise_mid && !next_rise_mid[p-1];
        no_fall_mid = no_fall_mid && !next_fall_mid[p-1];
        seen_lo     = seen_lo || s1_lo[p-1];
        seen_hi     = seen_hi || s1_hi[p-1];
      end
      rise_next_h0 = rise_next_h0 || (s1_hi[p] && no_rise_mid);
      rise_next_h1 = rise_next_h1 || (s1_hi[p] && no_rise_mid && seen_lo);
      fall_next_h1 = fall_next_h1 || (s1_lo[p] && no_fall_mid);
      fall_next_h0 = fall_next_h0 || (s1_lo[p] && no_fall_mid && seen_hi);
    end
  end

  logic rise_carry_in;
  logic fall_carry_in;

  assign rise_carry_in = next_in_run && (s2_h_end ? rise_next_h1 : rise_next_h0);
  assign fall_carry_in = next_in_run && (s2_h_end ? fall_next_h1 : fall_next_h0);

  // Mid flags: a crossing keeps its flag when a flip of its direction comes
  // before the next crossing of that direction, like a carry from the top.
  logic [15:0] rise_claim;
  logic [15:0] fall_claim;

  always_comb begin
    logic rise_carry;
    logic fall_carry;
    rise_carry     = rise_carry_in;
    fall_carry     = fall_carry_in;
    rise_claim[15] = rise_carry;
    fall_claim[15] = fall_carry;
    for (int s = 14; s >= 0; s--) begin
      rise_carry    = s2_rise_flip[s+1] || (!rise_cross[s+1] && rise_carry);
      fall_carry    = s2_fall_flip[s+1] || (!fall_cross[s+1] && fall_carry);
      rise_claim[s] = rise_carry;
      fall_claim[s] = fall_carry;
    end
  end

  // Threshold flags: no crossing of the flip's direction in this word or the
  // one before, up to the flip
  logic        rise_seen_last;   // previous word of the run had a rising crossing
  logic        fall_seen_last;
  logic        rise_seen_prev;
  logic        fall_seen_prev;
  logic [15:0] rise_seen;
  logic [15:0] fall_seen;
  logic [15:0] rise_late;
  logic [15:0] fall_late;

  assign rise_seen_prev = !s2_start && rise_seen_last;
  assign fall_seen_prev = !s2_start && fall_seen_last;

  always_comb begin
    rise_seen = rise_cross;
    fall_seen = fall_cross;
    for (int level = 0; level < 4; level++) begin
      rise_seen = rise_seen | (rise_seen << (1 << level));
      fall_seen = fall_seen | (fall_seen << (1 << level));
    end
    for (int s = 0; s < 15; s++) begin
      rise_late[s] = s2_rise_flip[s+1] && !rise_seen_prev && !rise_seen[s];
      fall_late[s] = s2_fall_flip[s+1] && !fall_seen_prev && !fall_seen[s];
    end
    rise_late[15] = next_in_run && !s2_h_end && s1_hi[0] && !rise_seen[15];
    fall_late[15] = next_in_run && s2_h_end && s1_lo[0] && !fall_seen[15];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rise_seen_last <= 1'b0;
      fall_seen_last <= 1'b0;
    end else begin
      rise_seen_last <= rise_seen[15];
      fall_seen_last <= fall_seen[15];
    end
  end

  // OUTPUT REGISTER

  logic [15:0] flag;
  logic [15:0] late;
  logic [63:0] word_next;

  assign flag = (rise_cross & rise_claim) | (fall_cross & fall_claim) | rise_late | fall_late;
  assign late = rise_late | fall_late;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [2:0] frac;
      frac = late[s] ? fraction(s2_a_thr[s], s2_b[s]) : fraction(s2_a_mid[s], s2_b[s]);
      word_next[4*s +: 4] = flag[s] ? {1'b1, frac} : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_word      <= '0;
      cross_dir       <= '0;
      cross_valid     <= 1'b0;
      cross_run_start <= 1'b0;
    end else begin
      cross_word      <= word_next;
      cross_dir       <= (rise_cross & rise_claim) | rise_late;
      cross_valid     <= s2_valid;
      cross_run_start <= s2_start;
    end
  end

endmodule
