// AHB-Lite slave and bridge, AHB side

module tmb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_released,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  input  logic        irq_pending,
  output logic        bridge_req,
  output logic [5:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [1:0] {
    AHB_IDLE    = 2'd0,
    AHB_WAIT    = 2'd1,
    AHB_REQUEST = 2'd2,
    AHB_ERROR   = 2'd3
  } ahb_state_t;

  ahb_state_t state;
  logic       core_alive;
  logic       ack_seen;
  logic       transfer;
  logic [9:0] word;
  logic       mapped;
  logic       refused;
  logic       bridge_free;
  logic       launch;
  logic [5:0] pending_addr;
  logic       pending_write;

  // Core-out-of-reset state
  // The synchronizer has no reset, so the AHB side sees a core reset only on hclk and an
  // hresetn alone leaves it showing the running core.
  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_released),
    .q     (core_alive)
  );

  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_pending),
    .q     (ahb_irq)
  );

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign word = ahb_haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    if (word[9:6] == 4'd0) begin
      mapped = (word[5:0] <= 6'h02)
             | ((word[5:0] >= 6'h04) & (word[5:0] <= 6'h0E))
             | ((word[5:0] >= 6'h10) & (word[5:0] <= 6'h16))
             | ((word[5:0] >= 6'h18) & (word[5:0] <= 6'h21))
             | ((word[5:0] >= 6'h24) & (word[5:0] <= 6'h2A))
             | (word[5:0] == 6'h2C);
    end
  end

  assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | !mapped | !core_alive;

  // The bridge registers may change only after the core has dropped its acknowledge
  assign bridge_free = !bridge_req & !ack_seen;
  assign launch = (state == AHB_WAIT) & core_alive & bridge_free;

  // Transfer state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= AHB_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      bridge_req <= 1'b0;
      pending_addr <= '0;
      pending_write <= 1'b0;
    end else begin
      case (state)
        AHB_IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            pending_addr <= word[5:0];
            pending_write <= ahb_hwrite;
            ahb_hreadyout <= 1'b0;
            if (refused) begin
              ahb_hresp <= 1'b1;
              state <= AHB_ERROR;
            end else begin
              state <= AHB_WAIT;
            end
          end
        end
        AHB_WAIT: begin
          if (!core_alive) begin
            ahb_hresp <= 1'b1;
            state <= AHB_ERROR;
          end else if (bridge_free) begin
            bridge_req <= 1'b1;
            state <= AHB_REQUEST;
          end
        end
        AHB_REQUEST: begin
          if (!core_alive) begin
            bridge_req <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= AHB_ERROR;
          end else if (ack_seen) begin
            bridge_req <= 1'b0;
            if (bridge_error) begin
              ahb_hresp <= 1'b1;
              state <= AHB_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= bridge_rdata;
              state <= AHB_IDLE;
            end
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= AHB_IDLE;
        end
      endcase
    end
  end

  // Bridge registers have no reset so that an hresetn never changes them under the core
  always_ff @(posedge hclk) begin
    if (launch) begin
      bridge_addr <= pending_addr;
      bridge_write <= pending_write;
      bridge_wdata <= ahb_hwdata;
    end
  end

endmodule
