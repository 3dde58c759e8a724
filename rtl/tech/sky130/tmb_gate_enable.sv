// Root clock-gate enable, sky130 reference

module tmb_gate_enable (
  input  logic clk,
  input  logic rst_n,
  input  logic active,
  input  logic config_write,
  output logic enable
);

  // Set in reset, so the gate is open while rst_n is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= active | config_write;
    end
  end

endmodule
