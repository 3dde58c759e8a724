// Tone-map builder top level

module tmb_top
  import tmb_pkg::*;
(
  input  logic                         clk,
  input  logic                         hclk,
  input  logic                         rst_n,
  input  logic                         hresetn,
  input  logic                         eq_valid,
  output logic                         eq_ready,
  input  logic [LANES*LANE_BITS-1:0]   eq_data,
  input  logic                         eq_sop,
  input  logic                         eq_eop,
  output logic                         tm_valid,
  input  logic                         tm_ready,
  output logic [127:0]                 tm_data,
  output logic [1:0]                   tm_map,
  output logic [5:0]                   tm_beat,
  output logic                         tm_last,
  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic                         ahb_irq,
  input  logic                         zc_in,
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]                  scan_out
);

  logic                                      core_released;
  logic                                      core_rst_n;
  logic                                      bridge_req;
  logic [5:0]                                bridge_addr;
  logic                                      bridge_write;
  logic [31:0]                               bridge_wdata;
  logic                                      bridge_ack;
  logic [31:0]                               bridge_rdata;
  logic                                      bridge_error;
  logic                                      irq_pending;
  seq_state_t                                state;
  logic                                      start_cmd;
  logic                                      abort_cmd;
  logic [3:0]                                symbols;
  logic [14:0]                               merge_threshold;
  logic [15:0]                               frame_timeout;
  logic [23:0]                               zc_holdoff;
  logic [23:0]                               zc_timeout;
  logic [SLOTS-2:0][23:0]                    slot_boundary;
  logic                                      cfg_wr;
  logic [5:0]                                cfg_addr;
  logic [31:0]                               cfg_data;
  logic                                      lock;
  logic [2:0]                                slot;
  logic                                      frame_start;
  logic                                      abort_now;
  logic                                      sound_open;
  logic                                      phase_on;
  logic                                      loading;
  logic                                      emitting;
  logic                                      abort_active;
  logic                                      merge_start;
  logic                                      merge_done;
  logic                                      ctl_load;
  logic                                      ctl_emit;
  logic                                      ctl_abort;
  logic                                      status_done;
  logic                                      status_timeout;
  logic                                      status_malformed;
  logic                                      all_full;
  logic                                      symbol_active;
  logic                                      traffic_idle;
  logic                                      malformed;
  logic [15:0]                               dropped;
  logic [6:0]                                accepted;
  logic [SLOTS-2:0][14:0]                    distance;
  logic [SLOTS-2:0]                          map_ends;
  logic [2:0]                                map_count;
  logic                                      set_done;
  logic [PARTITIONS-1:0]                     smp_valid;
  logic [PARTITIONS-1:0][2*LANE_BITS-1:0]    smp_data;
  logic [PARTITIONS-1:0][7:0]                smp_pair;
  logic [PARTITIONS-1:0][2:0]                smp_slot;
  logic [PARTITIONS-1:0]                     smp_init;
  logic [PARTITIONS-1:0]                     ctl_active;
  logic [PARTITIONS-1:0]                     load_done;
  logic [PARTITIONS-1:0]                     emit_done;
  logic [PARTITIONS-1:0]                     dst_valid;
  logic [PARTITIONS-1:0][2:0]                dst_index;
  logic [PARTITIONS-1:0][DIST_BITS-1:0]      dst_data;
  logic [PARTITIONS-1:0]                     tmo_valid;
  logic [PARTITIONS-1:0]                     tmo_ready;
  logic [PARTITIONS-1:0][31:0]               tmo_data;
  logic [PARTITIONS-1:0][1:0]                tmo_map;
  logic [PARTITIONS-1:0][5:0]                tmo_block;

  // Resets
  tmb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .released   (core_released),
    .core_rst_n (core_rst_n)
  );

  // AHB slave and bridge
  tmb_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_released (core_released),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .irq_pending   (irq_pending),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  tmb_regfile u_regfile (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bridge_req       (bridge_req),
    .bridge_addr      (bridge_addr),
    .bridge_write     (bridge_write),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_rdata     (bridge_rdata),
    .bridge_error     (bridge_error),
    .state            (state),
    .status_done      (status_done),
    .status_timeout   (status_timeout),
    .status_malformed (status_malformed),
    .lock             (lock),
    .slot             (slot),
    .dropped          (dropped),
    .accepted         (accepted),
    .distance         (distance),
    .map_count        (map_count),
    .map_ends         (map_ends),
    .start_cmd        (start_cmd),
    .abort_cmd        (abort_cmd),
    .irq_pending      (irq_pending),
    .symbols          (symbols),
    .merge_threshold  (merge_threshold),
    .frame_timeout    (frame_timeout),
    .zc_holdoff       (zc_holdoff),
    .zc_timeout       (zc_timeout),
    .slot_boundary    (slot_boundary),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data)
  );

  // Slot timer and sequencer
  tmb_slot_timer u_slot_timer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .zc_in    (zc_in),
    .holdoff  (zc_holdoff),
    .timeout  (zc_timeout),
    .boundary (slot_boundary),
    .lock     (lock),
    .slot     (slot)
  );

  tmb_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_cmd        (start_cmd),
    .abort_cmd        (abort_cmd),
    .frame_timeout    (frame_timeout),
    .all_full         (all_full),
    .symbol_active    (symbol_active),
    .traffic_idle     (traffic_idle),
    .malformed        (malformed),
    .load_done        (load_done),
    .emit_done        (emit_done),
    .merge_done       (merge_done),
    .set_done         (set_done),
    .state            (state),
    .frame_start      (frame_start),
    .abort_now        (abort_now),
    .sound_open       (sound_open),
    .phase_on         (phase_on),
    .loading          (loading),
    .emitting         (emitting),
    .abort_active     (abort_active),
    .merge_start      (merge_start),
    .ctl_load         (ctl_load),
    .ctl_emit         (ctl_emit),
    .ctl_abort        (ctl_abort),
    .status_done      (status_done),
    .status_timeout   (status_timeout),
    .status_malformed (status_malformed)
  );

  // Input stage, south strip
  tmb_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .eq_data       (eq_data),
    .eq_sop        (eq_sop),
    .eq_eop        (eq_eop),
    .sound_open    (sound_open),
    .frame_start   (frame_start),
    .abort_now     (abort_now),
    .phase_on      (phase_on),
    .abort_active  (abort_active),
    .lock          (lock),
    .slot          (slot),
    .symbols       (symbols),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_pair      (smp_pair),
    .smp_slot      (smp_slot),
    .smp_init      (smp_init),
    .ctl_active    (ctl_active),
    .all_full      (all_full),
    .symbol_active (symbol_active),
    .traffic_idle  (traffic_idle),
    .malformed     (malformed),
    .dropped       (dropped),
    .accepted      (accepted),
    .scan_en       (scan_en)
  );

  // Merge decision and collector, north strip
  tmb_merge u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .capture   (loading),
    .dst_valid (dst_valid),
    .dst_index (dst_index),
    .dst_data  (dst_data),
    .start     (merge_start),
    .threshold (merge_threshold),
    .done      (merge_done),
    .distance  (distance),
    .map_ends  (map_ends),
    .map_count (map_count),
    .scan_en   (scan_en)
  );

  tmb_collector u_collector (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .open      (emitting),
    .start     (frame_start),
    .flush     (abort_now),
    .map_count (map_count),
    .tmo_valid (tmo_valid),
    .tmo_ready (tmo_ready),
    .tmo_data  (tmo_data),
    .tmo_map   (tmo_map),
    .tmo_block (tmo_block),
    .tm_valid  (tm_valid),
    .tm_ready  (tm_ready),
    .tm_data   (tm_data),
    .tm_map    (tm_map),
    .tm_beat   (tm_beat),
    .tm_last   (tm_last),
    .set_done  (set_done),
    .scan_en   (scan_en)
  );

  // Partition 0
  tmb_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .part_id       (2'd0),
    .smp_valid     (smp_valid[0]),
    .smp_data      (smp_data[0]),
    .smp_pair      (smp_pair[0]),
    .smp_slot      (smp_slot[0]),
    .smp_init      (smp_init[0]),
    .ctl_active    (ctl_active[0]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_load      (ctl_load),
    .ctl_emit      (ctl_emit),
    .ctl_abort     (ctl_abort),
    .ctl_map_last  (map_ends),
    .sts_load_done (load_done[0]),
    .sts_emit_done (emit_done[0]),
    .dst_valid     (dst_valid[0]),
    .dst_index     (dst_index[0]),
    .dst_data      (dst_data[0]),
    .tmo_valid     (tmo_valid[0]),
    .tmo_ready     (tmo_ready[0]),
    .tmo_data      (tmo_data[0]),
    .tmo_map       (tmo_map[0]),
    .tmo_block     (tmo_block[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Partition 1
  tmb_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .part_id       (2'd1),
    .smp_valid     (smp_valid[1]),
    .smp_data      (smp_data[1]),
    .smp_pair      (smp_pair[1]),
    .smp_slot      (smp_slot[1]),
    .smp_init      (smp_init[1]),
    .ctl_active    (ctl_active[1]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_load      (ctl_load),
    .ctl_emit      (ctl_emit),
    .ctl_abort     (ctl_abort),
    .ctl_map_last  (map_ends),
    .sts_load_done (load_done[1]),
    .sts_emit_done (emit_done[1]),
    .dst_valid     (dst_valid[1]),
    .dst_index     (dst_index[1]),
    .dst_data      (dst_data[1]),
    .tmo_valid     (tmo_valid[1]),
    .tmo_ready     (tmo_ready[1]),
    .tmo_data      (tmo_data[1]),
    .tmo_map       (tmo_map[1]),
    .tmo_block     (tmo_block[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Partition 2
  tmb_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .part_id       (2'd2),
    .smp_valid     (smp_valid[2]),
    .smp_data      (smp_data[2]),
    .smp_pair      (smp_pair[2]),
    .smp_slot      (smp_slot[2]),
    .smp_init      (smp_init[2]),
    .ctl_active    (ctl_active[2]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_load      (ctl_load),
    .ctl_emit      (ctl_emit),
    .ctl_abort     (ctl_abort),
    .ctl_map_last  (map_ends),
    .sts_load_done (load_done[2]),
    .sts_emit_done (emit_done[2]),
    .dst_valid     (dst_valid[2]),
    .dst_index     (dst_index[2]),
    .dst_data      (dst_data[2]),
    .tmo_valid     (tmo_valid[2]),
    .tmo_ready     (tmo_ready[2]),
    .tmo_data      (tmo_data[2]),
    .tmo_map       (tmo_map[2]),
    .tmo_block     (tmo_block[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Partition 3
  tmb_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .part_id       (2'd3),
    .smp_valid     (smp_valid[3]),
    .smp_data      (smp_data[3]),
    .smp_pair      (smp_pair[3]),
    .smp_slot      (smp_slot[3]),
    .smp_init      (smp_init[3]),
    .ctl_active    (ctl_active[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_load      (ctl_load),
    .ctl_emit      (ctl_emit),
    .ctl_abort     (ctl_abort),
    .ctl_map_last  (map_ends),
    .sts_load_done (load_done[3]),
    .sts_emit_done (emit_done[3]),
    .dst_valid     (dst_valid[3]),
    .dst_index     (dst_index[3]),
    .dst_data      (dst_data[3]),
    .tmo_valid     (tmo_valid[3]),
    .tmo_ready     (tmo_ready[3]),
    .tmo_data      (tmo_data[3]),
    .tmo_map       (tmo_map[3]),
    .tmo_block     (tmo_block[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Core and AHB chains are stitched by the flow
  assign scan_out[18:16] = '0;

endmodule
