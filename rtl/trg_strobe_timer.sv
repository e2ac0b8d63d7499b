// Places the first nine strobe edges of a word into UI slots.
module trg_strobe_timer
  import trg_pkg::UI_SLOTS;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [63:0]                  strobe_word,
  input  logic                         word_valid,
  input  logic [5:0]                   half_ui,
  output logic [UI_SLOTS-1:0]          slot_valid,
  output logic [UI_SLOTS-1:0][6:0]     slot_pos,     // eighths within the word
  output logic [UI_SLOTS-1:0][4:0]     slot_centre,  // sample index in words k and k+1
  output logic                         edge_overflow
);

  // EDGE FLAGS
  logic [15:0]      flag;
  logic [15:0][2:0] fraction;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      flag[s] = strobe_word[4*s+3];
      fraction[s] = strobe_word[4*s +: 3];
    end
  end

  // EDGES AHEAD OF EACH SAMPLE
  logic [15:0][3:0] ahead;
  logic [4:0]       total;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      ahead[s] = '0;
      for (int i = 0; i < s; i++) begin
        ahead[s] = ahead[s] + {3'b000, flag[i]};
      end
    end
    total = {1'b0, ahead[15]} + {4'b0000, flag[15]};
  end

  // CENTRE SAMPLE PER POSITION
  logic [7:0][3:0]  step;
  logic [15:0][4:0] centre;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      step[f] = 4'((7'(f) + {1'b0, half_ui} + 7'd4) >> 3);
    end
    for (int s = 0; s < 16; s++) begin
      centre[s] = 5'(s) + {1'b0, step[fraction[s]]};
    end
  end

  // SLOT SELECTION
  logic [UI_SLOTS-1:0]      next_valid;
  logic [UI_SLOTS-1:0][6:0] next_pos;
  logic [UI_SLOTS-1:0][4:0] next_centre;

  always_comb begin
    for (int j = 0; j < UI_SLOTS; j++) begin
      next_valid[j] = 1'b0;
      next_pos[j] = '0;
      next_centre[j] = '0;
      for (int s = 0; s < 16; s++) begin
        if (flag[s] && ahead[s] == 4'(j)) begin
          next_valid[j] = 1'b1;
          next_pos[j] = next_pos[j] | {4'(s), fraction[s]};
          next_centre[j] = next_centre[j] | centre[s];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_pos <= '0;
      slot_centre <= '0;
      edge_overflow <= 1'b0;
    end else begin
      slot_valid <= word_valid ? next_valid : '0;
      slot_pos <= next_pos;
      slot_centre <= next_centre;
      edge_overflow <= word_valid && total > 5'(UI_SLOTS);
    end
  end

endmodule
