// Tone-map builder partition

module tmb_part
  import tmb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              part_id,
  input  logic                                    smp_valid,
  input  logic [CARRIERS_PER_CYCLE*LANE_BITS-1:0] smp_data,
  input  logic [7:0]                              smp_pair,
  input  logic [2:0]                              smp_slot,
  input  logic                                    smp_init,
  input  logic                                    ctl_active,
  input  logic                                    cfg_wr,
  input  logic [5:0]                              cfg_addr,
  input  logic [31:0]                             cfg_data,
  input  logic                                    ctl_load,
  input  logic                                    ctl_emit,
  input  logic                                    ctl_abort,
  input  logic [SLOTS-2:0]                        ctl_map_last,
  output logic                                    sts_load_done,
  output logic                                    sts_emit_done,
  output logic                                    dst_valid,
  output logic [2:0]                              dst_index,
  output logic [DIST_BITS-1:0]                    dst_data,
  output logic                                    tmo_valid,
  input  logic                                    tmo_ready,
  output logic [31:0]                             tmo_data,
  output logic [1:0]                              tmo_map,
  output logic [5:0]                              tmo_block,
  input  logic                                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                    test_mode,
  input  logic [3:0]                              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                              scan_out
);

  logic                                        root_enable;
  logic                                        gclk;
  logic                                        load_q;
  logic                                        emit_q;
  logic                                        abort_q;
  logic [3:0]                                  eps_shift;
  logic [7:0]                                  margin;
  logic [LOAD_BITS-1:0]                        bit_cap;
  logic [THRESHOLDS-1:0][7:0]                  thresholds;
  logic [NOTCHES-1:0]                          notch_enable;
  logic [NOTCHES-1:0][10:0]                    notch_first;
  logic [NOTCHES-1:0][10:0]                    notch_last;
  logic                                        acc_read;
  logic [2:0]                                  acc_read_slot;
  logic [7:0]                                  acc_read_pair;
  logic                                        acc_write;
  logic [2:0]                                  acc_write_slot;
  logic [7:0]                                  acc_write_pair;
  logic                                        acc_write_init;
  logic [CARRIERS_PER_CYCLE-1:0][SUM_BITS-1:0] acc_power;
  logic                                        load_read;
  logic [8:0]                                  load_addr;
  logic [SLOTS/2-1:0][2*SUM_BITS-1:0]          bank_data;
  logic                                        lane_valid;
  logic                                        lane_phase;
  logic [7:0]                                  lane_pair;
  logic [LANES-1:0][LOAD_BITS-1:0]             lane_loading;
  logic                                        store_request;
  logic [8:0]                                  store_addr;
  logic [31:0]                                 store_data;
  logic                                        written;
  logic                                        fetch_request;
  logic [8:0]                                  fetch_addr;
  logic [31:0]                                 fetch_data;

  // Register the commands ahead of the root gate
  // A command that arrives in the first cycle of ctl_active is then still seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      emit_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      load_q <= ctl_load;
      emit_q <= ctl_emit;
      abort_q <= ctl_abort;
    end
  end

  // Open the root gate for activity and for configuration writes
  tmb_gate_enable u_root_enable (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (ctl_active),
    .config_write (cfg_wr),
    .enable       (root_enable)
  );

  tmb_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Configuration copies
  tmb_part_config u_config (
    .clk          (clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .eps_shift    (eps_shift),
    .margin       (margin),
    .bit_cap      (bit_cap),
    .thresholds   (thresholds),
    .notch_enable (notch_enable),
    .notch_first  (notch_first),
    .notch_last   (notch_last)
  );

  // Accumulation
  tmb_sample_pipe u_sample_pipe (
    .clk         (gclk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_pair    (smp_pair),
    .smp_slot    (smp_slot),
    .smp_init    (smp_init),
    .eps_shift   (eps_shift),
    .read_valid  (acc_read),
    .read_slot   (acc_read_slot),
    .read_pair   (acc_read_pair),
    .write_valid (acc_write),
    .write_slot  (acc_write_slot),
    .write_pair  (acc_write_pair),
    .write_init  (acc_write_init),
    .write_power (acc_power)
  );

  tmb_slot_banks u_banks (
    .clk            (gclk),
    .acc_read       (acc_read),
    .acc_read_slot  (acc_read_slot),
    .acc_read_pair  (acc_read_pair),
    .acc_write      (acc_write),
    .acc_write_slot (acc_write_slot),
    .acc_write_pair (acc_write_pair),
    .acc_write_init (acc_write_init),
    .acc_power      (acc_power),
    .load_read      (load_read),
    .load_addr      (load_addr),
    .bank_data      (bank_data)
  );

  // Bit loading
  tmb_loader u_loader (
    .clk          (gclk),
    .rst_n        (rst_n),
    .start        (load_q),
    .abort        (abort_q),
    .part_id      (part_id),
    .margin       (margin),
    .thresholds   (thresholds),
    .bit_cap      (bit_cap),
    .notch_enable (notch_enable),
    .notch_first  (notch_first),
    .notch_last   (notch_last),
    .bank_data    (bank_data),
    .load_read    (load_read),
    .load_addr    (load_addr),
    .out_valid    (lane_valid),
    .out_phase    (lane_phase),
    .out_pair     (lane_pair),
    .out_loading  (lane_loading)
  );

  tmb_transpose u_transpose (
    .clk           (gclk),
    .rst_n         (rst_n),
    .abort         (abort_q),
    .in_valid      (lane_valid),
    .in_phase      (lane_phase),
    .in_pair       (lane_pair),
    .in_loading    (lane_loading),
    .write_request (store_request),
    .write_addr    (store_addr),
    .write_data    (store_data),
    .written       (written)
  );

  tmb_distance u_distance (
    .clk        (gclk),
    .rst_n      (rst_n),
    .start      (load_q),
    .abort      (abort_q),
    .in_valid   (lane_valid),
    .in_phase   (lane_phase),
    .in_loading (lane_loading),
    .written    (written),
    .dst_valid  (dst_valid),
    .dst_index  (dst_index),
    .dst_data   (dst_data),
    .load_done  (sts_load_done)
  );

  // Loading memory and emitter
  tmb_loading_memory u_loading_memory (
    .clk           (gclk),
    .rst_n         (rst_n),
    .write_request (store_request),
    .write_addr    (store_addr),
    .write_data    (store_data),
    .read_request  (fetch_request),
    .read_addr     (fetch_addr),
    .read_data     (fetch_data)
  );

  tmb_emitter u_emitter (
    .clk          (gclk),
    .rst_n        (rst_n),
    .start        (emit_q),
    .abort        (abort_q),
    .map_last     (ctl_map_last),
    .tmo_ready    (tmo_ready),
    .read_data    (fetch_data),
    .read_request (fetch_request),
    .read_addr    (fetch_addr),
    .tmo_valid    (tmo_valid),
    .tmo_data     (tmo_data),
    .tmo_map      (tmo_map),
    .tmo_block    (tmo_block),
    .emit_done    (sts_emit_done)
  );

  // Tie off the chains until the flow stitches them
  assign scan_out = '0;

endmodule
