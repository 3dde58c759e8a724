// Loading transpose buffer

module tmb_transpose
  import tmb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            abort,
  input  logic                            in_valid,
  input  logic                            in_phase,
  input  logic [7:0]                      in_pair,
  input  logic [LANES-1:0][LOAD_BITS-1:0] in_loading,
  output logic                            write_request,
  output logic [8:0]                      write_addr,
  output logic [31:0]                     write_data,
  output logic                            written
);

  logic [2*SLOTS*32-1:0]       buffer;
  logic                        block_full;
  logic                        draining;
  logic                        drain_buffer;
  logic [2:0]                  drain_slot;
  logic [5:0]                  drain_block;

  // Fill the even slots of a pair, then the odd slots
  for (genvar page = 0; page < 2; page++) begin : g_page
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      for (genvar carrier = 0; carrier < 8; carrier++) begin : g_carrier
        always_ff @(posedge clk) begin
          if (in_valid && in_pair[2] == 1'(page) && in_phase == 1'(slot % 2)
              && in_pair[1:0] == 2'(carrier / 2)) begin
            buffer[(page*SLOTS + slot)*32 + 4*carrier +: 4] <= in_loading[2*(slot/2) + carrier%2];
          end
        end
      end
    end
  end

  // Drain a full block, one slot per cycle, while the other buffer fills
  assign block_full = in_valid & in_phase & (in_pair[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
      drain_slot <= '0;
      drain_block <= '0;
    end else if (abort) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
      drain_slot <= '0;
      drain_block <= '0;
    end else if (block_full) begin
      draining <= 1'b1;
      drain_buffer <= in_pair[2];
      drain_slot <= '0;
      drain_block <= in_pair[7:2];
    end else if (draining) begin
      draining <= drain_slot != 3'd7;
      drain_slot <= drain_slot + 3'd1;
    end
  end

  assign write_request = draining;
  assign write_addr = {drain_slot, drain_block};
  assign write_data = buffer[{drain_buffer, drain_slot}*32 +: 32];

  // Flag the last word of the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= draining && !abort && drain_slot == 3'd7 && drain_block == 6'd63;
    end
  end

endmodule
