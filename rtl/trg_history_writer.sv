// History buffers of the four lanes, written at one shared pointer.
module trg_history_writer (
  input  logic              clk,
  input  logic              rst,
  input  logic              write_enable,
  input  logic [3:0][127:0] sample,        // top input registers
  input  logic [3:0][63:0]  crossing,
  input  logic              read_enable,
  input  logic [11:0]       read_select,   // one buffer, one-hot
  input  logic [7:0]        read_addr,
  output logic [7:0]        write_pointer,
  output logic [11:0][63:0] read_data
);

  // POINTER

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // BUFFERS

  logic [7:0] addr;

  assign addr = write_enable ? write_pointer : read_addr;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0][63:0] words;

    assign words[0] = sample[lane][63:0];
    assign words[1] = sample[lane][127:64];
    assign words[2] = crossing[lane];

    for (genvar part = 0; part < 3; part++) begin : g_part
      localparam int BUFFER = 3 * lane + part;

      trg_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (write_enable || (read_enable && read_select[BUFFER])),
        .we    (write_enable),
        .addr  (addr),
        .wdata (words[part]),
        .rdata (read_data[BUFFER])
      );
    end
  end

endmodule
