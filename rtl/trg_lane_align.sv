// Lane alignment and deskew ahead of the lane pipeline.
module trg_lane_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] rd_data,
  input  logic         rd_present,
  input  logic         rd_valid,
  input  logic         rd_forced,
  input  logic         rd_underflow,
  input  logic         align_start,
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         run_start,
  output logic         align_ready,
  output logic         status_run,
  output logic         align_error_pulse
);

  typedef enum logic [1:0] {
    WAIT_LOW  = 2'd0,
    WAIT_HIGH = 2'd1,
    READY     = 2'd2,
    RUN       = 2'd3
  } align_state_t;

  align_state_t state;
  align_state_t state_next;

  // WORD CLASSES

  logic valid_word;
  logic pin_low;
  logic forced_low;

  assign valid_word = rd_present && rd_valid;
  assign pin_low    = rd_present && !rd_valid && !rd_forced;
  assign forced_low = rd_present && !rd_valid && rd_forced;

  // DESKEW DELAY LINE

  logic [127:0] delay_data [1:2];
  logic         delay_valid [1:2];

  // The delay line loads only valid words, since a word is selected only
  // with its valid.
  logic delay_clk;

  trg_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (valid_word | delay_valid[1]),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data[1] <= rd_data;
    delay_data[2] <= delay_data[1];
  end

  assert property (@(posedge delay_clk) scan_en || valid_word || delay_valid[1])
    else $error("alignment delay clocked without a valid word");

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
    end else begin
      delay_valid[1] <= valid_word;
      delay_valid[2] <= delay_valid[1];
    end
  end

  // START CHECK

  // since_first counts the cycles from the lane's own valid word 0 and
  // saturates at 7. At align_start it must be 3 to 5, which gives a tap of
  // 0 to 2 and puts valid word 3 at the output.
  logic [2:0] since_first;
  logic       start_request;
  logic       count_ok;
  logic       align_fail;
  logic [1:0] start_tap;
  logic [1:0] tap;
  logic [1:0] tap_used;
  logic       run_active;
  logic       starting;
  logic [127:0] selected_data;
  logic         selected_valid;

  assign start_request = align_start && (state == READY);
  assign count_ok      = (since_first >= 3'd3) && (since_first <= 3'd5);
  assign align_fail    = start_request && !count_ok;
  assign start_tap     = 2'(since_first - 3'd3);
  assign tap_used      = (start_request && count_ok) ? start_tap : tap;

  always_comb begin
    case (tap_used)
      2'd1:    begin selected_data = delay_data[1]; selected_valid = delay_valid[1]; end
      2'd2:    begin selected_data = delay_data[2]; selected_valid = delay_valid[2]; end
      default: begin selected_data = rd_data;       selected_valid = valid_word;     end
    endcase
  end

  assign starting = start_request && count_ok && selected_valid;

  // PIPELINE STAGE A

  // The run ends at the first invalid word that reaches the output, so the
  // words still in the delay line drain in order.
  assign run_start  = starting;
  assign word_valid = (starting || run_active) && selected_valid;
  assign word_data  = word_valid ? selected_data : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      tap        <= '0;
    end else begin
      run_active <= word_valid;
      tap        <= tap_used;
    end
  end

  // STATE

  always_comb begin
    state_next = state;
    if (rd_underflow || forced_low || align_fail) begin
      state_next = WAIT_LOW;
    end else if (pin_low) begin
      state_next = WAIT_HIGH;
    end else if (valid_word) begin
      case (state)
        WAIT_HIGH: state_next = READY;
        READY:     state_next = starting ? RUN : READY;
        default:   state_next = state;
      endcase
    end
  end

  // align_ready is taken from the next state and is registered at the lane
  // port. Valid word 0 read in cycle c then gives align_start at the lane
  // input register in c+3 for the last lane (port, top and input
  // registers), which the tap of count minus 3 assumes.
  assign align_ready = (state_next == READY);
  assign status_run  = (state == RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= WAIT_LOW;
      since_first       <= '0;
      align_error_pulse <= 1'b0;
    end else begin
      state             <= state_next;
      align_error_pulse <= align_fail;
      if (state == WAIT_HIGH) begin
        since_first <= 3'd1;
      end else if (state == READY && since_first != 3'd7) begin
        since_first <= since_first + 3'd1;
      end
    end
  end

endmodule
