// Trigger qualifier and arm state.
module trg_trigger_qualifier (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][15:0] mask_hit,        // top input registers, cycle Q(k)
  input  logic [3:0][15:0] burst_window,
  input  logic             run,
  input  logic [3:0]       lane_enable,
  input  logic [1:0]       dqs_lane,
  input  logic [15:0]      holdoff,
  input  logic [15:0]      event_count,
  input  logic             apply,
  input  logic             readout_done,
  input  logic [47:0]      next_count,
  output logic [1:0]       state,
  output logic             write_enable,
  output logic             trig_pulse,
  output logic [47:0]      trig_timestamp,
  output logic [1:0]       trig_lane
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] READOUT = 2'd3;

  logic [7:0]  fill_count;
  logic [15:0] armed_cycles;
  logic [4:0]  guard_count;
  logic [15:0] event_number;    // number the next counted event will have
  logic [3:0]  lane_hit;
  logic        eligible;

  // APPLY GUARD

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_count <= 5'd0;
    end else if (apply) begin
      guard_count <= 5'd31;
    end else if (guard_count != 5'd0) begin
      guard_count <= guard_count - 5'd1;
    end
  end

  // HOLDOFF

  always_ff @(posedge clk) begin
    if (rst || state != ARMED) begin
      armed_cycles <= 16'd0;
    end else if (armed_cycles != 16'hFFFF) begin
      armed_cycles <= armed_cycles + 16'd1;
    end
  end

  // WORD QUALIFICATION

  logic [15:0] burst;

  assign burst = burst_window[dqs_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_hit <= 4'd0;
      eligible <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_hit[lane] <= lane_enable[lane] && (mask_hit[lane] & burst) != 16'd0;
      end
      eligible <= state == ARMED && armed_cycles >= holdoff && !apply && guard_count == 5'd0;
    end
  end

  // EVENT COUNT

  logic counted;
  logic trigger;

  assign counted = eligible && lane_hit != 4'd0 && state == ARMED;
  assign trigger = counted && event_number >= event_count;

  always_ff @(posedge clk) begin
    if (rst || state != ARMED) begin
      event_number <= 16'd1;
    end else if (counted && !trigger) begin
      event_number <= event_number + 16'd1;
    end
  end

  // TRIGGER OUTPUTS

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_pulse <= 1'b0;
      trig_timestamp <= 48'd0;
      trig_lane <= 2'd0;
    end else begin
      trig_pulse <= trigger;
      if (trigger) begin
        trig_timestamp <= next_count;
        casez (lane_hit)
          4'b???1: trig_lane <= 2'd0;
          4'b??10: trig_lane <= 2'd1;
          4'b?100: trig_lane <= 2'd2;
          default: trig_lane <= 2'd3;
        endcase
      end
    end
  end

  // ARM STATE

  logic [1:0] next_state;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (run) begin
          next_state = FILL;
        end
      end

      FILL: begin
        if (!run) begin
          next_state = IDLE;
        end else if (fill_count == 8'd255) begin
          next_state = ARMED;
        end
      end

      ARMED: begin
        if (trigger) begin
          next_state = READOUT;
        end else if (!run) begin
          next_state = IDLE;
        end
      end

      default: begin
        if (readout_done) begin
          next_state = run ? FILL : IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      write_enable <= 1'b0;
    end else begin
      state <= next_state;
      write_enable <= next_state == FILL || next_state == ARMED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != FILL) begin
      fill_count <= 8'd0;
    end else begin
      fill_count <= fill_count + 8'd1;
    end
  end

endmodule
