// Accumulation banks

module tmb_slot_banks
  import tmb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        acc_read,
  input  logic [2:0]                                  acc_read_slot,
  input  logic [7:0]                                  acc_read_pair,
  input  logic                                        acc_write,
  input  logic [2:0]                                  acc_write_slot,
  input  logic [7:0]                                  acc_write_pair,
  input  logic                                        acc_write_init,
  input  logic [CARRIERS_PER_CYCLE-1:0][SUM_BITS-1:0] acc_power,
  input  logic                                        load_read,
  input  logic [8:0]                                  load_addr,
  output logic [SLOTS/2-1:0][2*SUM_BITS-1:0]          bank_data
);

  localparam int BANKS = SLOTS / 2;

  logic [BANKS-1:0]              read_enable;
  logic [BANKS-1:0]              write_enable;
  logic [8:0]                    read_addr;
  logic [8:0]                    write_addr;
  logic [BANKS-1:0][31:0]        dout;
  logic [1:0][SUM_BITS-1:0]      old_sum;
  logic [1:0][SUM_BITS:0]        new_sum;
  logic [31:0]                   write_data;

  // Select the read port
  assign read_addr = load_read ? load_addr : {acc_read_slot[0], acc_read_pair};

  for (genvar b = 0; b < BANKS; b++) begin : g_enable
    assign read_enable[b] = load_read | (acc_read & acc_read_slot[2:1] == 2'(b));
    assign write_enable[b] = acc_write & acc_write_slot[2:1] == 2'(b);
  end

  // Add and saturate the two sums of the word
  assign old_sum = bank_data[acc_write_slot[2:1]];

  for (genvar h = 0; h < 2; h++) begin : g_sum
    assign new_sum[h] = {1'b0, old_sum[h]} + {1'b0, acc_power[h]};

    always_comb begin
      if (acc_write_init) begin
        write_data[h*SUM_BITS +: SUM_BITS] = acc_power[h];
      end else if (new_sum[h][SUM_BITS]) begin
        write_data[h*SUM_BITS +: SUM_BITS] = '1;
      end else begin
        write_data[h*SUM_BITS +: SUM_BITS] = new_sum[h][SUM_BITS-1:0];
      end
    end
  end

  assign write_addr = {acc_write_slot[0], acc_write_pair};

  // Banks and their read data registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tmb_ram_2p u_ram (
      .clk     (clk),
      .wr_en   (write_enable[b]),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .wr_mask ('1),
      .rd_en   (read_enable[b]),
      .rd_addr (read_addr),
      .rd_data (dout[b])
    );

    // Capture every read at the next edge, with no enable, because
    // the read clock-to-output leaves no room for logic ahead of the flop.
    always_ff @(posedge clk) begin
      bank_data[b] <= dout[b];
    end
  end

endmodule
