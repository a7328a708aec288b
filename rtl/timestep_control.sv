// Timestep control and status

module timestep_control #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset,

  // timestep ports
  input  logic             ts_start,
  output logic             ts_done,

  // configuration decoder
  input  logic             config_busy,
  input  logic             config_header,
  input  logic             bad_packet,
  input  logic             status_clear,
  output logic             running,
  output logic [29:0]      status_word,

  // synapse ingress and spike egress
  input  logic             beat_lane,
  input  logic             spike_in_output,

  // lanes
  output logic             lane_start,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_spike_valid,
  input  logic [LANES-1:0] lane_skipped,
  input  logic [LANES-1:0] lane_dropped
);

  logic             start_capture_q;
  logic             lanes_live_q;
  logic             running_q;
  logic             start_pending_q;
  logic             lane_start_q;
  logic             ts_done_q;
  logic [1:0]       settle_q;
  logic             start_dropped_q;
  logic             bad_packet_q;
  logic             beat_lane_q;
  logic [LANES-1:0] skipped_q;
  logic [LANES-1:0] dropped_q;

  logic             fire;
  logic             hold;
  logic             drop;
  logic             lanes_idle;
  logic             finish;
  logic [LANES-1:0] skipped_set;
  logic [LANES-1:0] dropped_set;

  // capture the port
  always_ff @(posedge clk) begin
    start_capture_q <= ts_start;
  end

  // The lanes register the reset once more, so their outputs are only
  // trusted from the second edge after the reset ends.
  always_ff @(posedge clk) begin
    lanes_live_q <= !reset;
  end

  // Decide the start against open packets and responses. Only a new start
  // gives way to a header taken at its edge. A pending start fires once no
  // packet is open, and a header taken in that cycle parks until ts_done.
  assign fire = !running_q && !config_busy && (start_pending_q || (start_capture_q && !config_header));
  assign hold = !running_q && !start_pending_q && start_capture_q && (config_busy || config_header);
  assign drop = start_capture_q && (running_q || start_pending_q);

  // detect the end of the timestep
  assign lanes_idle = !(|lane_busy) && !(|lane_spike_valid) && !spike_in_output;
  assign finish = running_q && settle_q == 2'd0 && lanes_idle;

  // Busy comes back from the lanes two edges after the start pulse at the
  // earliest, so the completion check waits three cycles after the pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      start_pending_q <= 1'b0;
      lane_start_q <= 1'b0;
      ts_done_q <= 1'b0;
      settle_q <= 2'd0;
    end else begin
      lane_start_q <= fire;
      ts_done_q <= finish;
      if (fire) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end
      if (fire) begin
        start_pending_q <= 1'b0;
      end else if (hold) begin
        start_pending_q <= 1'b1;
      end
      if (fire) begin
        settle_q <= 2'd3;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  // update the sticky flags, a new event wins over the clear
  assign skipped_set = lane_skipped & {LANES{lanes_live_q}};
  assign dropped_set = lane_dropped & {LANES{lanes_live_q}};

  always_ff @(posedge clk) begin
    if (reset) begin
      start_dropped_q <= 1'b0;
      bad_packet_q <= 1'b0;
      beat_lane_q <= 1'b0;
      skipped_q <= '0;
      dropped_q <= '0;
    end else begin
      start_dropped_q <= drop || (start_dropped_q && !status_clear);
      bad_packet_q <= bad_packet || (bad_packet_q && !status_clear);
      beat_lane_q <= beat_lane || (beat_lane_q && !status_clear);
      skipped_q <= skipped_set | (skipped_q & {LANES{!status_clear}});
      dropped_q <= dropped_set | (dropped_q & {LANES{!status_clear}});
    end
  end

  // assemble the status word
  assign status_word = {
    10'd0,
    4'(LANES),
    4'(dropped_q),
    4'(skipped_q),
    3'd0,
    beat_lane_q,
    bad_packet_q,
    start_dropped_q,
    start_pending_q,
    running_q
  };

  assign running = running_q;
  assign lane_start = lane_start_q;
  assign ts_done = ts_done_q;

endmodule
