// Register ring node that serves its own accesses and passes every other command on.
module trg_ring_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ring_rst_core,    // ring reset pin, synchronized to core_clk
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_APPLY = 3'd3;
  localparam logic [2:0] OP_RESPONSE = 3'd4;

  // Lane nodes address relative to themselves and mark what they served with node 15.
  localparam bit RELATIVE = (NODE != 4'd0);
  localparam logic [3:0] SERVED_NODE = RELATIVE ? 4'd15 : NODE;

  function automatic logic [7:0] passed_header(input logic [7:0] header);
    logic [3:0] node;
    node = header[3:0];
    if (RELATIVE && header[6:4] != OP_APPLY && node != 4'd0 && node != 4'd15) begin
      node = node - 4'd1;
    end
    return {header[7:4], node};
  endfunction

  // RING SIDE

  typedef enum logic [2:0] {
    PASS,
    TAKE,
    REQUEST,
    RELEASE,
    SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic [7:0]  in_port;
  logic [7:0]  in_byte;
  logic [1:0]  position;          // byte of the current command
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_data;         // write data, then the read response
  logic        request;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [15:0] read_data;

  trg_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  wire addressed = in_byte[7] && in_byte[3:0] == NODE && (in_byte[6:4] == OP_WRITE || in_byte[6:4] == OP_READ);

  // The input stages have no reset and are two deep, so a command whose first byte comes in
  // the first ring cycle after the reset pin rises reaches the state machine after the reset
  // synchronizer has released it. The minimum reset length flushes them with idle bytes.
  always_ff @(posedge ring_clk) begin
    in_port <= ring_in;
    in_byte <= in_port;
  end

  // Held address and data keep their value through a ring reset, so a core side that is
  // still taking the access sees either the whole command or a read.
  always_ff @(posedge ring_clk) begin
    if (ring_state == TAKE) begin
      case (position)
        2'd1: held_addr <= in_byte;
        2'd2: held_data[15:8] <= in_byte;
        default: held_data[7:0] <= in_byte;
      endcase
    end

    if (ring_state == REQUEST && request && acknowledge_ring && !held_write) begin
      held_data <= read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= PASS;
      position <= 2'd0;
      held_write <= 1'b0;
      request <= 1'b0;
      ring_out <= 8'h00;
    end else begin
      ring_out <= 8'h00;

      case (ring_state)
        PASS: begin
          if (position != 2'd0) begin
            ring_out <= in_byte;
            position <= position + 2'd1;
          end else if (addressed) begin
            held_write <= in_byte[6:4] == OP_WRITE;
            position <= 2'd1;
            ring_state <= TAKE;
          end else if (in_byte[7]) begin
            ring_out <= passed_header(in_byte);
            position <= 2'd1;
          end
        end

        TAKE: begin
          position <= position + 2'd1;
          if (position == 2'd3) begin
            ring_state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!request && !acknowledge_ring) begin
            request <= 1'b1;
          end else if (request && acknowledge_ring) begin
            request <= 1'b0;
            ring_state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!acknowledge_ring) begin
            ring_state <= SEND;
          end
        end

        default: begin
          case (position)
            2'd0: ring_out <= {1'b1, held_write ? OP_WRITE : OP_RESPONSE, SERVED_NODE};
            2'd1: ring_out <= held_addr;
            2'd2: ring_out <= held_data[15:8];
            default: ring_out <= held_data[7:0];
          endcase
          position <= position + 2'd1;
          if (position == 2'd3) begin
            ring_state <= PASS;
          end
        end
      endcase
    end
  end

  // CORE SIDE

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_core;

  trg_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      reg_access <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 8'h00;
      reg_wdata <= 16'h0000;
    end else begin
      reg_access <= 1'b0;

      case (core_state)
        // A core side that leaves its reset before the ring side has seen a ring edge would take
        // the request and write flag of the power-on state. It therefore takes no request while
        // the ring reset pin is low, and a handshake cut by a ring reset returns at once.
        CORE_IDLE: begin
          if (request_core && !ring_rst_core) begin
            reg_write <= held_write;
            reg_addr <= held_addr;
            reg_wdata <= held_data;
            reg_access <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          core_state <= CORE_READ;
        end

        CORE_READ: begin
          acknowledge <= 1'b1;
          core_state <= CORE_DONE;
        end

        default: begin
          if (!request_core || ring_rst_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data has no reset so that a core reset during the return cannot change it under
  // the ring side's capture.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_READ) begin
      read_data <= reg_rdata;
    end
  end

endmodule
