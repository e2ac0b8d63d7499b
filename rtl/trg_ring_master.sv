// Ring master that serves node 0, loops the ring through the lanes and sends the apply pulse.
module trg_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic [7:0]  chain_out,     // to lane 0 ring_in
  input  logic [7:0]  chain_in,      // from lane 3 ring_out
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ring_rst_core,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  output logic        config_apply
);

  localparam logic [2:0] OP_APPLY = 3'd3;

  // NODE 0

  trg_ring_node #(
    .NODE (4'd0)
  ) u_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_in       (ring_in),
    .ring_out      (chain_out),
    .core_clk      (core_clk),
    .rst           (rst),
    .ring_rst_core (ring_rst_core),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // HOST NODE FIELD

  logic [1:0] sent_position;
  logic [3:0] sent_node;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sent_position <= 2'd0;
      sent_node <= 4'd0;
    end else if (sent_position != 2'd0) begin
      sent_position <= sent_position + 2'd1;
    end else if (chain_out[7]) begin
      sent_node <= chain_out[3:0];
      sent_position <= 2'd1;
    end
  end

  // RETURN PATH

  typedef enum logic [2:0] {
    PASS,
    TAKE,
    REQUEST,
    RELEASE,
    SEND
  } return_state_t;

  return_state_t return_state;
  logic [7:0]    return_byte;
  logic [1:0]    position;
  logic [7:4]    apply_header;
  logic [7:0]    apply_addr;
  logic [15:0]   apply_data;
  logic          apply_request;
  logic          apply_acknowledge;
  logic          apply_acknowledge_ring;

  trg_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (apply_acknowledge),
    .q   (apply_acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      return_byte <= 8'h00;
    end else begin
      return_byte <= chain_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (return_state == PASS && position == 2'd0) begin
      apply_header <= return_byte[7:4];
    end

    if (return_state == TAKE) begin
      case (position)
        2'd1: apply_addr <= return_byte;
        2'd2: apply_data[15:8] <= return_byte;
        default: apply_data[7:0] <= return_byte;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      return_state <= PASS;
      position <= 2'd0;
      apply_request <= 1'b0;
      ring_out <= 8'h00;
    end else begin
      ring_out <= 8'h00;

      case (return_state)
        PASS: begin
          if (position != 2'd0) begin
            ring_out <= return_byte;
            position <= position + 2'd1;
          end else if (return_byte[7] && return_byte[6:4] == OP_APPLY) begin
            position <= 2'd1;
            return_state <= TAKE;
          end else if (return_byte[7]) begin
            ring_out <= {return_byte[7:4], sent_node};
            position <= 2'd1;
          end
        end

        TAKE: begin
          position <= position + 2'd1;
          if (position == 2'd3) begin
            return_state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!apply_request && !apply_acknowledge_ring) begin
            apply_request <= 1'b1;
          end else if (apply_request && apply_acknowledge_ring) begin
            apply_request <= 1'b0;
            return_state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!apply_acknowledge_ring) begin
            return_state <= SEND;
          end
        end

        default: begin
          case (position)
            2'd0: ring_out <= {apply_header, sent_node};
            2'd1: ring_out <= apply_addr;
            2'd2: ring_out <= apply_data[15:8];
            default: ring_out <= apply_data[7:0];
          endcase
          position <= position + 2'd1;
          if (position == 2'd3) begin
            return_state <= PASS;
          end
        end
      endcase
    end
  end

  // APPLY PULSE

  logic apply_request_core;

  trg_sync u_request_sync (
    .clk (core_clk),
    .d   (apply_request),
    .q   (apply_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      apply_acknowledge <= 1'b0;
      config_apply <= 1'b0;
    end else begin
      config_apply <= apply_request_core && !apply_acknowledge;
      apply_acknowledge <= apply_request_core;
    end
  end

endmodule
