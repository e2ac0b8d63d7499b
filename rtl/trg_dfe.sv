// One-tap decision feedback equalizer over the nine UI slots of a word.
module trg_dfe
  import trg_pkg::UI_SLOTS;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [UI_SLOTS-1:0]          value_valid,
  input  logic [UI_SLOTS-1:0][7:0]     value,
  input  logic                         run_start,
  input  logic [7:0]                   mid,
  input  logic [6:0]                   tap,
  output logic [UI_SLOTS-1:0]          decision_valid,
  output logic [UI_SLOTS-1:0]          decision,
  output logic                         prior_last,    // decision of the UI before slot 0
  output logic                         prior_second   // decision of the UI before that one
);

  // A slot is held as its decision for a previous decision of 0 (bit 0) and
  // of 1 (bit 1). The pairs 00, 11, 10 and 01 are clear, set, pass and invert.
  localparam logic [1:0] PASS = 2'b10;

  // SPECULATIVE SLICERS
  logic [UI_SLOTS-1:0][1:0] slice;
  logic [UI_SLOTS-1:0]      slice_valid;
  logic                     slice_run_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice <= {UI_SLOTS{PASS}};
      slice_valid <= '0;
      slice_run_start <= 1'b0;
    end else begin
      for (int j = 0; j < UI_SLOTS; j++) begin
        if (value_valid[j]) begin
          slice[j][0] <= {1'b0, value[j]} + {2'b00, tap} >= {1'b0, mid};
          slice[j][1] <= {1'b0, value[j]} >= {1'b0, mid} + {2'b00, tap};
        end else begin
          slice[j] <= PASS;
        end
      end
      slice_valid <= value_valid;
      slice_run_start <= run_start;
    end
  end

  // PARALLEL PREFIX
  function automatic logic [1:0] compose(input logic [1:0] later, input logic [1:0] earlier);
    compose[0] = earlier[0] ? later[1] : later[0];
    compose[1] = earlier[1] ? later[1] : later[0];
  endfunction

  logic [4:0][UI_SLOTS-1:0][1:0] level;
  logic [UI_SLOTS-1:0][1:0]      prefix;

  assign level[0] = slice;

  for (genvar l = 0; l < 4; l++) begin : g_level
    for (genvar j = 0; j < UI_SLOTS; j++) begin : g_slot
      if (j >= (1 << l)) begin : g_join
        assign level[l+1][j] = compose(level[l][j], level[l][j-(1<<l)]);
      end else begin : g_keep
        assign level[l+1][j] = level[l][j];
      end
    end
  end

  assign prefix = level[4];

  // SECOND TO LAST DECISION
  // The mask tester also needs the decision before the last one, so its map
  // from the entry decision is kept too. With one valid slot it is the entry.
  logic [UI_SLOTS-1:0] final_slot;
  logic [1:0]          second_map;

  assign final_slot = slice_valid & ~{1'b0, slice_valid[UI_SLOTS-1:1]};

  always_comb begin
    second_map = final_slot[0] ? PASS : 2'b00;
    for (int j = 1; j < UI_SLOTS; j++) begin
      if (final_slot[j]) begin
        second_map = second_map | prefix[j-1];
      end
    end
  end

  // DECISION LOOP
  logic last_q;
  logic second_q;
  logic entry_last;
  logic entry_second;

  assign entry_last = last_q & ~slice_run_start;
  assign entry_second = second_q & ~slice_run_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
      second_q <= 1'b0;
      decision <= '0;
      decision_valid <= '0;
      prior_last <= 1'b0;
      prior_second <= 1'b0;
    end else begin
      last_q <= prefix[UI_SLOTS-1][entry_last];
      second_q <= slice_valid[0] ? second_map[entry_last] : entry_second;
      for (int j = 0; j < UI_SLOTS; j++) begin
        decision[j] <= prefix[j][entry_last];
      end
      decision_valid <= slice_valid;
      prior_last <= entry_last;
      prior_second <= entry_second;
    end
  end

endmodule
