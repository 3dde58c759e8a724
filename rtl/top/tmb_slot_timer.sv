// Slot timer

module tmb_slot_timer
  import tmb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    zc_in,
  input  logic [23:0]             holdoff,
  input  logic [23:0]             timeout,
  input  logic [SLOTS-2:0][23:0]  boundary,
  output logic                    lock,
  output logic [2:0]              slot
);

  logic        zc_level;
  logic        zc_last;
  logic [2:0]  filled;
  logic        accepted;
  logic [23:0] phase;
  logic [2:0]  reached;
  logic [2:0]  restarted;

  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_zc_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (zc_in),
    .q     (zc_level)
  );

  // Count the edges since reset until both levels compared are real samples of zc_in.
  // The synchronizer resets to 0, so a zc_in held high would otherwise read as an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= {filled[1:0], 1'b1};
    end
  end

  // Take either edge outside the hold-off
  assign accepted = filled[2] & (zc_level != zc_last) & (phase >= holdoff);

  // The counter starts saturated so that the first edge after reset is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zc_last <= 1'b0;
      phase <= 24'hFF_FFFF;
      lock <= 1'b0;
    end else begin
      zc_last <= zc_level;
      if (accepted) begin
        phase <= 24'd1;
        lock <= 1'b1;
      end else begin
        if (phase != 24'hFF_FFFF) begin
          phase <= phase + 24'd1;
        end
        if (phase >= timeout) begin
          lock <= 1'b0;
        end
      end
    end
  end

  // Count the boundaries passed, and those at zero for a restarted count
  always_comb begin
    reached = '0;
    restarted = '0;
    for (int s = 0; s < SLOTS - 1; s++) begin
      reached = reached + {2'b00, phase >= boundary[s]};
      restarted = restarted + {2'b00, boundary[s] == 24'd0};
    end
  end

  // Load the new half cycle's slot on the accepting edge, together with lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (accepted) begin
      slot <= restarted;
    end else begin
      slot <= reached;
    end
  end

endmodule
