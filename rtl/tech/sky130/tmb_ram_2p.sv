// Accumulation bank, sky130 reference

module tmb_ram_2p (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Reduce the bit mask to bytes; the accumulator writes whole 16-bit halves.
  logic [3:0] byte_mask;

  assign byte_mask = {wr_mask[24], wr_mask[16], wr_mask[8], wr_mask[0]};

  // Port 0 writes and port 1 reads.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (byte_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
