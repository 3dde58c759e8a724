// Partition configuration copies

module tmb_part_config
  import tmb_pkg::*;
(
  input  logic                             clk,
  input  logic                             gclk,
  input  logic                             rst_n,
  input  logic                             cfg_wr,
  input  logic [5:0]                       cfg_addr,
  input  logic [31:0]                      cfg_data,
  output logic [3:0]                       eps_shift,
  output logic [7:0]                       margin,
  output logic [LOAD_BITS-1:0]             bit_cap,
  output logic [THRESHOLDS-1:0][7:0]       thresholds,
  output logic [NOTCHES-1:0]               notch_enable,
  output logic [NOTCHES-1:0][10:0]         notch_first,
  output logic [NOTCHES-1:0][10:0]         notch_last
);

  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] data_q;

  // Register the configuration bus
  // Address and data load only on a write, so their clock is gated in idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      write_q <= cfg_wr;
      if (cfg_wr) begin
        addr_q <= cfg_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_wr) begin
      data_q <= cfg_data;
    end
  end

  // Error power shift
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      eps_shift <= '0;
    end else if (write_q && addr_q == REG_EPS_SHIFT) begin
      eps_shift <= data_q[3:0];
    end
  end

  // Margin
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      margin <= '0;
    end else if (write_q && addr_q == REG_MARGIN) begin
      margin <= data_q[7:0];
    end
  end

  // Bit cap
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bit_cap <= LOAD_BITS'(MAX_BITS);
    end else if (write_q && addr_q == REG_BIT_CAP) begin
      bit_cap <= data_q[LOAD_BITS-1:0];
    end
  end

  // Thresholds, four to a register
  for (genvar r = 0; r < THRESHOLDS / 4; r++) begin : g_threshold
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        thresholds[4*r+3:4*r] <= '0;
      end else if (write_q && addr_q == REG_THR0 + 6'(r)) begin
        thresholds[4*r+3:4*r] <= data_q;
      end
    end
  end

  // Notch ranges
  for (genvar n = 0; n < NOTCHES; n++) begin : g_notch
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        notch_enable[n] <= 1'b0;
        notch_first[n] <= '0;
        notch_last[n] <= '0;
      end else if (write_q && addr_q == REG_NOTCH0 + 6'(n)) begin
        notch_enable[n] <= data_q[31];
        notch_first[n] <= data_q[10:0];
        notch_last[n] <= data_q[26:16];
      end
    end
  end

endmodule
