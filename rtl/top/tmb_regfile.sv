// Register file and bridge, core side

module tmb_regfile
  import tmb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bridge_req,
  input  logic [5:0]            bridge_addr,
  input  logic                  bridge_write,
  input  logic [31:0]           bridge_wdata,
  output logic                  bridge_ack,
  output logic [31:0]           bridge_rdata,
  output logic                  bridge_error,
  input  seq_state_t            state,
  input  logic                  status_done,
  input  logic                  status_timeout,
  input  logic                  status_malformed,
  input  logic                  lock,
  input  logic [2:0]            slot,
  input  logic [15:0]           dropped,
  input  logic [6:0]            accepted,
  input  logic [6:0][14:0]      distance,
  input  logic [2:0]            map_count,
  input  logic [6:0]            map_ends,
  output logic                  start_cmd,
  output logic                  abort_cmd,
  output logic                  irq_pending,
  output logic [3:0]            symbols,
  output logic [14:0]           merge_threshold,
  output logic [15:0]           frame_timeout,
  output logic [23:0]           zc_holdoff,
  output logic [23:0]           zc_timeout,
  output logic [6:0][23:0]      slot_boundary,
  output logic                  cfg_wr,
  output logic [5:0]            cfg_addr,
  output logic [31:0]           cfg_data
);

  logic                  req_seen;
  logic                  access;
  logic                  busy;
  logic                  config_register;
  logic                  rejected;
  logic                  written;
  logic [31:0]           read_value;
  logic                  irq_enable;
  logic [3:0]            eps_shift;
  logic [7:0]            margin;
  logic [3:0]            bit_cap;
  logic [2:0][31:0]      thresholds;
  logic [NOTCHES-1:0]    notch_enable;
  logic [NOTCHES-1:0][10:0] notch_first;
  logic [NOTCHES-1:0][10:0] notch_last;

  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_seen)
  );

  // Serve each request once, then wait for it to drop
  assign access = req_seen & !bridge_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_ack <= 1'b0;
    end else if (access) begin
      bridge_ack <= 1'b1;
    end else if (!req_seen) begin
      bridge_ack <= 1'b0;
    end
  end

  // Refuse configuration writes while a frame runs
  assign busy = (state == ST_SOUND) | (state == ST_LOAD) | (state == ST_MERGE) | (state == ST_EMIT);
  assign config_register = ((bridge_addr >= REG_EPS_SHIFT) & (bridge_addr <= REG_ZC_TIMEOUT))
                         | ((bridge_addr >= REG_SLOT_B0) & (bridge_addr < REG_DROPPED));
  assign rejected = bridge_write & config_register & busy;
  assign written = access & bridge_write & !rejected;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (bridge_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[8] = irq_enable;
      REG_STATUS: begin
        read_value[2:0] = state;
        read_value[4] = status_done;
        read_value[5] = status_timeout;
        read_value[6] = status_malformed;
        read_value[8] = lock;
        read_value[18:16] = slot;
      end
      REG_EPS_SHIFT: read_value[3:0] = eps_shift;
      REG_SYMBOLS: read_value[3:0] = symbols;
      REG_MARGIN: read_value[7:0] = margin;
      REG_BIT_CAP: read_value[3:0] = bit_cap;
      REG_THR0: read_value = thresholds[0];
      REG_THR1: read_value = thresholds[1];
      REG_THR2: read_value = thresholds[2];
      REG_MERGE_THR: read_value[14:0] = merge_threshold;
      REG_FRAME_TIMEOUT: read_value[15:0] = frame_timeout;
      REG_ZC_HOLDOFF: read_value[23:0] = zc_holdoff;
      REG_ZC_TIMEOUT: read_value[23:0] = zc_timeout;
      REG_DROPPED: read_value[15:0] = dropped;
      REG_ACCEPTED: read_value[6:0] = accepted;
      REG_MAPS: begin
        read_value[2:0] = map_count;
        read_value[14:8] = map_ends;
      end
      default: begin
        for (int s = 0; s < SLOTS - 1; s++) begin
          if (bridge_addr == REG_SLOT_B0 + 6'(s)) begin
            read_value[23:0] = slot_boundary[s];
          end
          if (bridge_addr == REG_DIST0 + 6'(s)) begin
            read_value[14:0] = distance[s];
          end
        end
        for (int n = 0; n < NOTCHES; n++) begin
          if (bridge_addr == REG_NOTCH0 + 6'(n)) begin
            read_value[31] = notch_enable[n];
            read_value[26:16] = notch_last[n];
            read_value[10:0] = notch_first[n];
          end
        end
      end
    endcase
  end

  // Response, held until the next request
  // It has no reset because the AHB side may be taking it when the core reset falls.
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_rdata <= bridge_write ? 32'd0 : read_value;
      bridge_error <= rejected;
    end
  end

  // Commands and interrupt enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cmd <= 1'b0;
      abort_cmd <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      start_cmd <= written & (bridge_addr == REG_CTRL) & bridge_wdata[0];
      abort_cmd <= written & (bridge_addr == REG_CTRL) & bridge_wdata[1];
      if (written & (bridge_addr == REG_CTRL)) begin
        irq_enable <= bridge_wdata[8];
      end
    end
  end

  // The interrupt crosses to hclk through a synchronizer, so it leaves a register: a gate
  // of several registers could glitch into the synchronizer's first stage.
  // Mask it while a command is pending, because the command clears the status bits one
  // cycle after irq_enable takes the same write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= irq_enable & !start_cmd & !abort_cmd
                   & (status_done | status_timeout | status_malformed);
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eps_shift <= '0;
      symbols <= 4'd1;
      margin <= '0;
      bit_cap <= 4'd12;
      thresholds <= '0;
      merge_threshold <= '0;
      frame_timeout <= '0;
      zc_holdoff <= '0;
      zc_timeout <= 24'hFF_FFFF;
      slot_boundary <= '0;
      notch_enable <= '0;
      notch_first <= '0;
      notch_last <= '0;
    end else if (written) begin
      case (bridge_addr)
        REG_EPS_SHIFT: eps_shift <= bridge_wdata[3:0];
        REG_SYMBOLS: symbols <= bridge_wdata[3:0];
        REG_MARGIN: margin <= bridge_wdata[7:0];
        REG_BIT_CAP: bit_cap <= bridge_wdata[3:0];
        REG_THR0: thresholds[0] <= bridge_wdata;
        REG_THR1: thresholds[1] <= bridge_wdata;
        REG_THR2: thresholds[2] <= bridge_wdata;
        REG_MERGE_THR: merge_threshold <= bridge_wdata[14:0];
        REG_FRAME_TIMEOUT: frame_timeout <= bridge_wdata[15:0];
        REG_ZC_HOLDOFF: zc_holdoff <= bridge_wdata[23:0];
        REG_ZC_TIMEOUT: zc_timeout <= bridge_wdata[23:0];
        default: begin
          for (int s = 0; s < SLOTS - 1; s++) begin
            if (bridge_addr == REG_SLOT_B0 + 6'(s)) begin
              slot_boundary[s] <= bridge_wdata[23:0];
            end
          end
          for (int n = 0; n < NOTCHES; n++) begin
            if (bridge_addr == REG_NOTCH0 + 6'(n)) begin
              notch_enable[n] <= bridge_wdata[31];
              notch_last[n] <= bridge_wdata[26:16];
              notch_first[n] <= bridge_wdata[10:0];
            end
          end
        end
      endcase
    end
  end

  // Broadcast accepted writes to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_wr <= written;
      if (written) begin
        cfg_addr <= bridge_addr;
        cfg_data <= bridge_wdata;
      end
    end
  end

endmodule
