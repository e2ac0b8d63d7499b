// Lane register file with shadow and active settings, status and bit counters.
module trg_lane_regs
  import trg_pkg::MASK_RECTS;
  import trg_pkg::UI_SLOTS;
  import trg_pkg::rect_t;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         reg_access,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_addr,
  input  logic [15:0]                  reg_wdata,
  output logic [15:0]                  reg_rdata,

  input  logic                         config_apply,

  input  logic                         status_run,
  input  logic                         align_ready,
  input  logic                         edge_overflow,
  input  logic                         underflow,
  input  logic                         align_error,
  input  logic [UI_SLOTS-1:0]          decision_valid,
  input  logic [UI_SLOTS-1:0]          decision,

  output logic [7:0]                   thr_mid,
  output logic [7:0]                   thr_lo,
  output logic [7:0]                   thr_hi,
  output logic [5:0]                   half_ui,
  output logic [7:0]                   ui_len,
  output logic [6:0]                   tap,
  output logic [7:0]                   pattern,
  output logic [7:0]                   mask,
  output logic [5:0]                   burst_uis,
  output logic [MASK_RECTS-1:0]        rect_en,
  output rect_t [MASK_RECTS-1:0]       rect
);

  localparam logic [7:0] ADDR_THR_MID   = 8'h00;
  localparam logic [7:0] ADDR_THR_HYST  = 8'h01;
  localparam logic [7:0] ADDR_UI_TIME   = 8'h02;
  localparam logic [7:0] ADDR_DFE_TAP   = 8'h03;
  localparam logic [7:0] ADDR_PREAMBLE  = 8'h04;
  localparam logic [7:0] ADDR_BURST     = 8'h05;
  localparam logic [7:0] ADDR_RECT_EN   = 8'h06;
  localparam logic [7:0] ADDR_RECT      = 8'h10;
  localparam logic [7:0] ADDR_STATUS    = 8'h20;
  localparam logic [7:0] ADDR_BITCNT_LO = 8'h21;
  localparam logic [7:0] ADDR_BITCNT_HI = 8'h22;
  localparam logic [7:0] ADDR_BITSIG_LO = 8'h23;
  localparam logic [7:0] ADDR_BITSIG_HI = 8'h24;

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // ACCESS DECODE
  logic write;
  logic read;
  logic rect_addr;
  logic shadow_addr;

  assign write = reg_access & reg_write;
  assign read = reg_access & ~reg_write;
  assign rect_addr = reg_addr >= ADDR_RECT && reg_addr < ADDR_RECT + 8'(2 * MASK_RECTS);
  assign shadow_addr = reg_addr <= ADDR_RECT_EN || rect_addr;

  // CLOCK GATES
  // Both gates stay open during reset so the banks see their synchronous clear.
  logic shadow_clk;
  logic active_clk;

  trg_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (rst | (write & shadow_addr)),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  trg_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (rst | config_apply),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  assert property (@(posedge shadow_clk) rst || scan_en || (write && shadow_addr))
    else $error("shadow registers clocked without a write");
  assert property (@(posedge active_clk) rst || scan_en || config_apply)
    else $error("active registers clocked without an apply");

  // SHADOW BANK
  logic [7:0]             mid_s;
  logic [7:0]             lo_s;
  logic [7:0]             hi_s;
  logic [5:0]             half_ui_s;
  logic [7:0]             ui_len_s;
  logic [6:0]             tap_s;
  logic [7:0]             pattern_s;
  logic [7:0]             mask_s;
  logic [5:0]             uis_s;
  logic [MASK_RECTS-1:0]  rect_en_s;
  rect_t [MASK_RECTS-1:0] rect_s;

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      mid_s <= 8'h80;
      lo_s <= 8'h70;
      hi_s <= 8'h90;
      half_ui_s <= 6'h08;
      ui_len_s <= 8'h10;
      tap_s <= '0;
      pattern_s <= 8'h02;
      mask_s <= 8'h0F;
      uis_s <= 6'h10;
      rect_en_s <= '0;
      rect_s <= '0;
    end else if (write) begin
      if (reg_addr == ADDR_THR_MID) begin
        mid_s <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_THR_HYST) begin
        lo_s <= reg_wdata[7:0];
        hi_s <= reg_wdata[15:8];
      end
      if (reg_addr == ADDR_UI_TIME) begin
        half_ui_s <= reg_wdata[5:0];
        ui_len_s <= reg_wdata[15:8];
      end
      if (reg_addr == ADDR_DFE_TAP) begin
        tap_s <= reg_wdata[6:0];
      end
      if (reg_addr == ADDR_PREAMBLE) begin
        pattern_s <= reg_wdata[7:0];
        mask_s <= reg_wdata[15:8];
      end
      if (reg_addr == ADDR_BURST) begin
        uis_s <= reg_wdata[5:0];
      end
      if (reg_addr == ADDR_RECT_EN) begin
        rect_en_s <= reg_wdata[MASK_RECTS-1:0];
      end
      for (int r = 0; r < MASK_RECTS; r++) begin
        if (reg_addr == ADDR_RECT + 8'(2 * r)) begin
          rect_s[r].t_lo <= reg_wdata[7:0];
          rect_s[r].t_hi <= reg_wdata[15:8];
        end
        if (reg_addr == ADDR_RECT + 8'(2 * r + 1)) begin
          rect_s[r].a_lo <= reg_wdata[7:0];
          rect_s[r].a_hi <= reg_wdata[15:8];
        end
      end
    end
  end

  // ACTIVE BANK
  always_ff @(posedge active_clk) begin
    if (rst) begin
      thr_mid <= 8'h80;
      thr_lo <= 8'h70;
      thr_hi <= 8'h90;
      half_ui <= 6'h08;
      ui_len <= 8'h10;
      tap <= '0;
      pattern <= 8'h02;
      mask <= 8'h0F;
      burst_uis <= 6'h10;
      rect_en <= '0;
      rect <= '0;
    end else begin
      thr_mid <= mid_s;
      thr_lo <= lo_s;
      thr_hi <= hi_s;
      half_ui <= half_ui_s;
      ui_len <= ui_len_s;
      tap <= tap_s;
      pattern <= pattern_s;
      mask <= mask_s;
      burst_uis <= uis_s;
      rect_en <= rect_en_s;
      rect <= rect_s;
    end
  end

  // STATUS
  logic status_write;
  logic overflow_flag;
  logic underflow_flag;
  logic align_error_flag;
  logic count_clear;

  assign status_write = write && reg_addr == ADDR_STATUS;
  assign count_clear = status_write & reg_wdata[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_flag <= 1'b0;
      underflow_flag <= 1'b0;
      align_error_flag <= 1'b0;
    end else begin
      overflow_flag <= edge_overflow | (overflow_flag & ~(status_write & reg_wdata[8]));
      underflow_flag <= underflow | (underflow_flag & ~(status_write & reg_wdata[9]));
      align_error_flag <= align_error | (align_error_flag & ~(status_write & reg_wdata[10]));
    end
  end

  // BIT COUNT AND SIGNATURE
  // The decided bits fill slots from 0 up and are moved to the end of a
  // nine-bit frame. A CRC run from 0 stays 0 over the leading zeros, so the
  // frame adds one fixed XOR network and only the shift of the old signature
  // depends on the number of bits.
  function automatic logic [31:0] crc_zeros(input logic [31:0] crc, input int steps);
    logic [31:0] result;
    result = crc;
    for (int t = 0; t < steps; t++) begin
      result = {result[30:0], 1'b0} ^ (result[31] ? POLY : 32'h0);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_frame(input logic [UI_SLOTS-1:0] frame);
    logic [31:0] result;
    result = '0;
    for (int t = 0; t < UI_SLOTS; t++) begin
      result = {result[30:0], 1'b0} ^ ((result[31] ^ frame[t]) ? POLY : 32'h0);
    end
    return result;
  endfunction

  logic [3:0]          decided;
  logic [UI_SLOTS:0]   bits_count;     // one-hot number of decided bits
  logic [UI_SLOTS-1:0] bits_frame;
  logic [3:0]          bits_total;

  always_comb begin
    decided = '0;
    for (int j = 0; j < UI_SLOTS; j++) begin
      decided = decided + {3'b000, decision_valid[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_count <= 10'b1;
      bits_frame <= '0;
      bits_total <= '0;
    end else begin
      bits_count <= (UI_SLOTS + 1)'(1) << decided;
      bits_frame <= (decision & decision_valid) << (4'(UI_SLOTS) - decided);
      bits_total <= decided;
    end
  end

  logic [31:0] frame_crc;
  logic [31:0] shifted_crc;
  logic [31:0] bitcnt;
  logic [31:0] bitsig;

  always_comb begin
    frame_crc = crc_frame(bits_frame);
    shifted_crc = '0;
    for (int n = 0; n <= UI_SLOTS; n++) begin
      if (bits_count[n]) begin
        shifted_crc = shifted_crc | crc_zeros(bitsig, n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      bitcnt <= '0;
      bitsig <= '0;
    end else begin
      bitcnt <= bitcnt + 32'(bits_total);
      bitsig <= shifted_crc ^ frame_crc;
    end
  end

  // READ PORT
  logic [15:0] bitcnt_held;
  logic [15:0] bitsig_held;
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_THR_MID:   read_value = {8'h00, mid_s};
      ADDR_THR_HYST:  read_value = {hi_s, lo_s};
      ADDR_UI_TIME:   read_value = {ui_len_s, 2'b00, half_ui_s};
      ADDR_DFE_TAP:   read_value = {9'h000, tap_s};
      ADDR_PREAMBLE:  read_value = {mask_s, pattern_s};
      ADDR_BURST:     read_value = {10'h000, uis_s};
      ADDR_RECT_EN:   read_value = 16'(rect_en_s);
      ADDR_STATUS:    read_value = {5'b00000, align_error_flag, underflow_flag, overflow_flag, 6'b000000, align_ready, status_run};
      ADDR_BITCNT_LO: read_value = bitcnt[15:0];
      ADDR_BITCNT_HI: read_value = bitcnt_held;
      ADDR_BITSIG_LO: read_value = bitsig[15:0];
      ADDR_BITSIG_HI: read_value = bitsig_held;
      default: begin
        for (int r = 0; r < MASK_RECTS; r++) begin
          if (reg_addr == ADDR_RECT + 8'(2 * r)) begin
            read_value = {rect_s[r].t_hi, rect_s[r].t_lo};
          end
          if (reg_addr == ADDR_RECT + 8'(2 * r + 1)) begin
            read_value = {rect_s[r].a_hi, rect_s[r].a_lo};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
      bitcnt_held <= '0;
      bitsig_held <= '0;
    end else if (read) begin
      reg_rdata <= read_value;
      if (reg_addr == ADDR_BITCNT_LO) begin
        bitcnt_held <= bitcnt[31:16];
      end
      if (reg_addr == ADDR_BITSIG_LO) begin
        bitsig_held <= bitsig[31:16];
      end
    end
  end

endmodule
