// Top register file of node 0 with shadow and active trigger settings.
module trg_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        apply,
  input  logic [1:0]  state,
  input  logic [3:0]  status_run,
  input  logic [3:0]  align_ready,
  input  logic        trig_pulse,
  output logic        run,
  output logic [3:0]  lane_enable,
  output logic [1:0]  dqs_lane,
  output logic [15:0] holdoff,
  output logic [15:0] event_count
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_TRIG_CFG = 8'h01;
  localparam logic [7:0] ADDR_HOLDOFF = 8'h02;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h03;
  localparam logic [7:0] ADDR_STATE = 8'h10;
  localparam logic [7:0] ADDR_TRIG_COUNT = 8'h11;

  logic [5:0]  trig_cfg_shadow;
  logic [15:0] holdoff_shadow;
  logic [15:0] event_count_shadow;
  logic [15:0] trig_count;

  wire write = reg_access && reg_write;

  // SHADOW AND CONTROL

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      trig_cfg_shadow <= 6'd0;
      holdoff_shadow <= 16'h0000;
      event_count_shadow <= 16'h0001;
    end else if (write) begin
      case (reg_addr)
        ADDR_CONTROL: run <= reg_wdata[0];
        ADDR_TRIG_CFG: trig_cfg_shadow <= reg_wdata[5:0];
        ADDR_HOLDOFF: holdoff_shadow <= reg_wdata;
        ADDR_EVENT_COUNT: event_count_shadow <= reg_wdata;
        default: ;
      endcase
    end
  end

  // ACTIVE

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 4'd0;
      dqs_lane <= 2'd0;
      holdoff <= 16'h0000;
      event_count <= 16'h0001;
    end else if (apply) begin
      lane_enable <= trig_cfg_shadow[3:0];
      dqs_lane <= trig_cfg_shadow[5:4];
      holdoff <= holdoff_shadow;
      event_count <= event_count_shadow;
    end
  end

  // TRIGGER COUNT

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_count <= 16'h0000;
    end else if (trig_pulse) begin
      trig_count <= trig_count + 16'h0001;
    end
  end

  // READ

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 16'h0000;
    end else if (reg_access && !reg_write) begin
      case (reg_addr)
        ADDR_CONTROL: reg_rdata <= {15'd0, run};
        ADDR_TRIG_CFG: reg_rdata <= {10'd0, trig_cfg_shadow};
        ADDR_HOLDOFF: reg_rdata <= holdoff_shadow;
        ADDR_EVENT_COUNT: reg_rdata <= event_count_shadow;
        ADDR_STATE: reg_rdata <= {4'd0, align_ready, status_run, 2'd0, state};
        ADDR_TRIG_COUNT: reg_rdata <= trig_count;
        default: reg_rdata <= 16'h0000;
      endcase
    end
  end

endmodule
