// Frame sequencer

module tmb_sequencer
  import tmb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start_cmd,
  input  logic                  abort_cmd,
  input  logic [15:0]           frame_timeout,
  input  logic                  all_full,
  input  logic                  symbol_active,
  input  logic                  traffic_idle,
  input  logic                  malformed,
  input  logic [PARTITIONS-1:0] load_done,
  input  logic [PARTITIONS-1:0] emit_done,
  input  logic                  merge_done,
  input  logic                  set_done,
  output seq_state_t            state,
  output logic                  frame_start,
  output logic                  abort_now,
  output logic                  sound_open,
  output logic                  phase_on,
  output logic                  loading,
  output logic                  emitting,
  output logic                  abort_active,
  output logic                  merge_start,
  output logic                  ctl_load,
  output logic                  ctl_emit,
  output logic                  ctl_abort,
  output logic                  status_done,
  output logic                  status_timeout,
  output logic                  status_malformed
);

  logic                  stopping;
  logic                  failed_timeout;
  logic                  failed_malformed;
  logic [27:0]           elapsed;
  logic                  timed_out;
  logic [PARTITIONS-1:0] load_seen;
  logic [PARTITIONS-1:0] emit_seen;
  logic [3:0]            abort_count;
  logic                  load_event;
  logic                  emit_event;
  logic [1:0]            load_delay;
  logic [1:0]            emit_delay;
  logic [1:0]            abort_delay;

  // Start is taken only in IDLE and DONE, and abort wins
  assign abort_now = abort_cmd;
  assign frame_start = start_cmd & !abort_cmd & ((state == ST_IDLE) | (state == ST_DONE));

  assign sound_open = (state == ST_SOUND) & !stopping;
  assign loading = state == ST_LOAD;
  assign emitting = state == ST_EMIT;
  assign phase_on = loading | (state == ST_MERGE) | emitting;
  assign abort_active = abort_count != 4'd0;
  assign timed_out = (frame_timeout != 16'd0) & (elapsed[27:12] == frame_timeout);

  assign load_event = (state == ST_SOUND) & stopping & traffic_idle & !failed_timeout & !failed_malformed;
  assign emit_event = (state == ST_MERGE) & merge_done;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      stopping <= 1'b0;
      failed_timeout <= 1'b0;
      failed_malformed <= 1'b0;
      elapsed <= '0;
      load_seen <= '0;
      emit_seen <= '0;
      merge_start <= 1'b0;
      status_done <= 1'b0;
    end else begin
      merge_start <= 1'b0;
      if (abort_now) begin
        state <= ST_IDLE;
        stopping <= 1'b0;
        failed_timeout <= 1'b0;
        failed_malformed <= 1'b0;
        status_done <= 1'b0;
      end else if (frame_start) begin
        state <= ST_SOUND;
        stopping <= 1'b0;
        failed_timeout <= 1'b0;
        failed_malformed <= 1'b0;
        status_done <= 1'b0;
        elapsed <= '0;
      end else begin
        case (state)
          ST_SOUND: begin
            elapsed <= elapsed + 28'd1;
            if (!stopping) begin
              if (malformed) begin
                stopping <= 1'b1;
                failed_malformed <= 1'b1;
              end else if (timed_out) begin
                stopping <= 1'b1;
                failed_timeout <= 1'b1;
              end else if (all_full & !symbol_active) begin
                stopping <= 1'b1;
              end
            end else if (traffic_idle) begin
              if (failed_timeout | failed_malformed) begin
                state <= ST_DONE;
              end else begin
                state <= ST_LOAD;
                load_seen <= '0;
              end
            end
          end
          ST_LOAD: begin
            load_seen <= load_seen | load_done;
            if (&(load_seen | load_done)) begin
              state <= ST_MERGE;
              merge_start <= 1'b1;
            end
          end
          ST_MERGE: begin
            if (merge_done) begin
              state <= ST_EMIT;
              emit_seen <= '0;
            end
          end
          ST_EMIT: begin
            emit_seen <= emit_seen | emit_done;
            if (set_done & (&(emit_seen | emit_done))) begin
              state <= ST_DONE;
              status_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Report errors once the frame has stopped
  assign status_timeout = (state == ST_DONE) & failed_timeout;
  assign status_malformed = (state == ST_DONE) & failed_malformed;

  // Delay the commands by two cycles so that ctl_active reaches each partition gate first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= '0;
      load_delay <= '0;
      emit_delay <= '0;
      abort_delay <= '0;
      ctl_load <= 1'b0;
      ctl_emit <= 1'b0;
      ctl_abort <= 1'b0;
    end else begin
      if (abort_now) begin
        abort_count <= 4'd8;
      end else if (abort_active) begin
        abort_count <= abort_count - 4'd1;
      end
      load_delay <= {load_delay[0], load_event};
      emit_delay <= {emit_delay[0], emit_event};
      abort_delay <= {abort_delay[0], abort_now};
      ctl_load <= load_delay[1];
      ctl_emit <= emit_delay[1];
      ctl_abort <= abort_delay[1];
    end
  end

endmodule
