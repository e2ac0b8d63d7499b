// Free-running 48-bit core cycle count.
module trg_timestamp (
  input  logic        clk,
  input  logic        rst,
  output logic [47:0] next_count
);

  // The count runs one ahead, so a register loaded from next_count holds the count of
  // the cycle in which it is read.
  logic [15:0] low;
  logic [15:0] middle;
  logic [15:0] high;
  logic        carry_low;       // low is 0xFFFF
  logic        carry_middle;    // low and middle are 0xFFFF

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= 16'd1;
      middle <= 16'd0;
      high <= 16'd0;
      carry_low <= 1'b0;
      carry_middle <= 1'b0;
    end else begin
      low <= low + 16'd1;
      middle <= middle + {15'd0, carry_low};
      high <= high + {15'd0, carry_middle};
      carry_low <= low == 16'hFFFE;
      carry_middle <= low == 16'hFFFE && middle == 16'hFFFF;
    end
  end

  assign next_count = {high, middle, low};

endmodule
