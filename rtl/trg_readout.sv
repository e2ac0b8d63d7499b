// History readout, twelve buffers in turn, oldest entry first.
module trg_readout (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [7:0]        write_pointer,
  output logic              read_enable,
  output logic [11:0]       read_select,
  output logic [7:0]        read_addr,
  input  logic [11:0][63:0] read_data,
  output logic [63:0]       hist_data,
  output logic              hist_valid,
  input  logic              hist_ready,
  output logic              done
);

  // Five words in flight cover the loop from issue to the port and back, so the stream
  // runs at one word per cycle while hist_ready stays high.
  localparam logic [2:0] CREDITS = 3'd5;

  logic        active;
  logic        issued_all;
  logic [3:0]  buffer;
  logic [7:0]  entry;
  logic [7:0]  next_addr;
  logic [2:0]  credit;
  logic        issue;
  logic        accepted;

  assign issue = active && !issued_all && credit < CREDITS;
  assign accepted = hist_valid && hist_ready;

  // ISSUE

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issued_all <= 1'b0;
      buffer <= 4'd0;
      entry <= 8'd0;
      next_addr <= 8'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        active <= 1'b1;
        issued_all <= 1'b0;
        buffer <= 4'd0;
        entry <= 8'd0;
        next_addr <= write_pointer;
      end else if (issue) begin
        next_addr <= next_addr + 8'd1;
        entry <= entry + 8'd1;
        if (entry == 8'd255) begin
          buffer <= buffer + 4'd1;
          issued_all <= buffer == 4'd11;
        end
      end else if (active && issued_all && credit == 3'd1 && accepted) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 3'd0;
    end else begin
      credit <= credit + {2'd0, issue} - {2'd0, accepted};
    end
  end

  // SRAM READ

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_select <= 12'd0;
      read_addr <= 8'd0;
    end else begin
      read_enable <= issue;
      read_select <= 12'd1 << buffer;
      read_addr <= next_addr;
    end
  end

  logic        sram_valid;
  logic [11:0] sram_select;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic [63:0] selected;

  always_comb begin
    selected = 64'd0;
    for (int index = 0; index < 12; index++) begin
      selected = selected | (read_data[index] & {64{sram_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      sram_select <= 12'd0;
      fetch_valid <= 1'b0;
    end else begin
      sram_valid <= read_enable;
      sram_select <= read_select;
      fetch_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      fetch_data <= selected;
    end
  end

  // OUTPUT QUEUE AND PORT

  logic [3:0][63:0] queue;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             output_free;
  logic             queue_empty;
  logic             pop;
  logic             push;

  assign output_free = !hist_valid || hist_ready;
  assign queue_empty = queue_count == 3'd0;
  assign pop = output_free && !queue_empty;
  assign push = fetch_valid && !(output_free && queue_empty);

  // The tail slot is always free when a fetched word arrives, because the credits hold the
  // words in flight to five, so it is written without looking at hist_ready.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue[queue_tail] <= fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      hist_valid <= 1'b0;
      hist_data <= 64'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};

      if (output_free) begin
        hist_valid <= !queue_empty || fetch_valid;
      end
      if (output_free && (!queue_empty || fetch_valid)) begin
        hist_data <= queue_empty ? fetch_data : queue[queue_head];
      end
    end
  end

endmodule
