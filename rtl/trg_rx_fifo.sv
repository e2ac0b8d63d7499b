// Four-entry elastic FIFO from rx_clk into core_clk.
module trg_rx_fifo (
  input  logic         rx_clk,
  input  logic         wr_rst,
  input  logic [127:0] cap_data,
  input  logic         cap_valid,
  input  logic         cap_forced,
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic [127:0] rd_data,
  output logic         rd_present,
  output logic         rd_valid,
  output logic         rd_forced,
  output logic         rd_underflow
);

  // WRITE SIDE

  logic [129:0] entry [4];   // {forced, valid, data}
  logic [2:0]   wr_ptr;
  logic [2:0]   wr_ptr_next;
  logic [2:0]   wr_gray;

  assign wr_ptr_next = wr_ptr + 3'd1;

  // The entries keep the free clock. Behind clock gates they arrived some
  // 80 ps after the capture band at SS and took the mean rx_clk arrival past
  // the skew that sign-off allows the band's port registers.
  always_ff @(posedge rx_clk) begin
    if (!wr_rst) begin
      entry[wr_ptr[1:0]] <= {cap_forced, cap_valid, cap_data};
    end
  end

  // The Gray copy is a register of its own, so the synchronizer never sees
  // a decode glitch.
  always_ff @(posedge rx_clk) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // POINTER CROSSING

  logic [2:0] seen_gray;
  logic [2:0] seen_ptr;

  trg_sync #(.WIDTH(3)) u_wr_ptr_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (seen_gray)
  );

  assign seen_ptr[2] = seen_gray[2];
  assign seen_ptr[1] = seen_gray[2] ^ seen_gray[1];
  assign seen_ptr[0] = seen_gray[2] ^ seen_gray[1] ^ seen_gray[0];

  // READ SIDE

  logic [2:0]   rd_ptr;
  logic [2:0]   fill;
  logic         shown;
  logic         behind;
  logic         running;
  logic         underflow_now;
  logic         read_now;
  logic         deliver;
  logic [129:0] hold;

  // A word read while the pointer shows no entry is read through and kept
  // one cycle. If the next pointer still does not cover it, the fill turns
  // negative and the word is dropped as an underflow. A late pointer keeps
  // advancing, so rx phases near a core edge never underflow.
  assign fill          = seen_ptr - rd_ptr;
  assign shown         = (fill != 3'd0) && !fill[2];
  assign behind        = fill[2];
  assign underflow_now = running && behind;
  assign read_now      = (running || shown) && !underflow_now;
  assign deliver       = running && !underflow_now;

  always_ff @(posedge core_clk) begin
    hold <= entry[rd_ptr[1:0]];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rd_ptr  <= '0;
      running <= 1'b0;
    end else begin
      rd_ptr  <= rd_ptr + {2'b00, read_now};
      running <= read_now;
    end
  end

  // OUTPUT REGISTER
  // The data register loads only valid words, since the alignment reads it
  // only behind rd_valid.
  logic data_clk;

  trg_clock_gate u_data_gate (
    .clk     (core_clk),
    .enable  (hold[128]),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= hold[127:0];
  end

  assert property (@(posedge data_clk) scan_en || hold[128])
    else $error("FIFO data register clocked without a valid word");

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rd_present   <= 1'b0;
      rd_valid     <= 1'b0;
      rd_forced    <= 1'b0;
      rd_underflow <= 1'b0;
    end else begin
      rd_present   <= deliver;
      rd_valid     <= deliver && hold[128];
      rd_forced    <= deliver && hold[129];
      rd_underflow <= underflow_now;
    end
  end

endmodule
