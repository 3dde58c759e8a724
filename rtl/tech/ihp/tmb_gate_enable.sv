// Root clock-gate enable, IHP SG13G2

module tmb_gate_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic active,
  input  logic config_write,
  output logic enable
);

  // Drive the gate from Q_N of a reset-to-0 flop, so it is open while rst_n is low.
  // The kit has no plain set flop, and a reset-to-1 register would leave an inverter
  // between the flop and the gate.
  sg13g2_dfrbp_1 u_flop (
    .CLK     (clk),
    .D       (~(active | config_write)),
    .RESET_B (rst_n),
    .Q       (),
    .Q_N     (enable)
  );

endmodule
