// Loading memory port

module tmb_loading_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_request,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] data_q;
  logic [31:0] dout;

  // Register the port. LOAD writes and EMIT reads never overlap, so the
  // write request simply takes priority.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      enable_q <= write_request | read_request;
      write_q <= write_request;
      addr_q <= write_request ? write_addr : read_addr;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= write_data;
  end

  tmb_ram_1p u_ram (
    .clk     (clk),
    .enable  (enable_q),
    .write   (write_q),
    .addr    (addr_q),
    .wr_data (data_q),
    .rd_data (dout)
  );

  // Capture every read at the next edge, with no enable
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule
