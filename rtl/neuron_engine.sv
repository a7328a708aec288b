// Neuron engine top level

module neuron_engine #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_start,
  output logic        ts_done,
  input  logic        rt_in_valid,
  output logic        rt_in_ready,
  input  logic [31:0] rt_in_data,
  output logic        rt_out_valid,
  input  logic        rt_out_ready,
  output logic [31:0] rt_out_data,
  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [47:0] syn_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  if (LANES < 2 || LANES > 4) begin : g_lanes_check
    $error("LANES must be 2 to 4");
  end

  logic                   rst_n_q;
  logic                   reset_q;

  // synapse beats
  logic [LANES-1:0]       beat_valid;
  logic [47:0]            beat_data;
  logic [LANES-1:0]       beat_room;
  logic                   beat_lane;

  // timestep
  logic                   lane_start;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_skipped;
  logic [LANES-1:0]       lane_dropped;
  logic                   running;
  logic [29:0]            status_word;

  // spikes
  logic                   stall;
  logic [LANES-1:0]       spike_valid;
  logic [LANES-1:0][25:0] spike_data;
  logic [LANES-1:0]       spike_pop;
  logic [LANES-1:0]       spike_high;
  logic                   spike_in_output;

  // configuration
  logic [LANES-1:0]       cfg_valid;
  logic [1:0]             cfg_op;
  logic [7:0]             cfg_addr;
  logic [63:0]            cfg_wdata;
  logic [LANES-1:0]       cfg_rvalid;
  logic [LANES-1:0][63:0] cfg_rdata;
  logic                   config_busy;
  logic                   config_header;
  logic                   status_clear;
  logic                   bad_packet;

  // responses
  logic                   response_valid;
  logic [31:0]            response_data;
  logic                   response_read;
  logic                   response_open;
  logic                   response_take;
  logic                   response_in_output;

  // capture the reset at the west edge
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_q = !rst_n_q;

  synapse_ingress #(
    .LANES (LANES)
  ) u_synapse_ingress (
    .clk        (clk),
    .reset      (reset_q),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_room  (beat_room),
    .beat_lane  (beat_lane)
  );

  config_decoder #(
    .LANES (LANES)
  ) u_config_decoder (
    .clk                (clk),
    .reset              (reset_q),
    .rt_in_valid        (rt_in_valid),
    .rt_in_ready        (rt_in_ready),
    .rt_in_data         (rt_in_data),
    .running            (running),
    .status_word        (status_word),
    .status_clear       (status_clear),
    .bad_packet         (bad_packet),
    .config_busy        (config_busy),
    .config_header      (config_header),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_read      (response_read),
    .response_open      (response_open),
    .response_take      (response_take),
    .response_in_output (response_in_output)
  );

  timestep_control #(
    .LANES (LANES)
  ) u_timestep_control (
    .clk              (clk),
    .reset            (reset_q),
    .ts_start         (ts_start),
    .ts_done          (ts_done),
    .config_busy      (config_busy),
    .config_header    (config_header),
    .bad_packet       (bad_packet),
    .status_clear     (status_clear),
    .running          (running),
    .status_word      (status_word),
    .beat_lane        (beat_lane),
    .spike_in_output  (spike_in_output),
    .lane_start       (lane_start),
    .lane_busy        (lane_busy),
    .lane_spike_valid (spike_valid),
    .lane_skipped     (lane_skipped),
    .lane_dropped     (lane_dropped)
  );

  spike_egress #(
    .LANES (LANES)
  ) u_spike_egress (
    .clk                (clk),
    .reset              (reset_q),
    .rt_out_valid       (rt_out_valid),
    .rt_out_ready       (rt_out_ready),
    .rt_out_data        (rt_out_data),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_read      (response_read),
    .response_open      (response_open),
    .response_take      (response_take),
    .response_in_output (response_in_output),
    .spike_in_output    (spike_in_output),
    .spike_valid        (spike_valid),
    .spike_data         (spike_data),
    .spike_pop          (spike_pop),
    .spike_high         (spike_high),
    .stall              (stall)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .LANE (i)
    ) u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .reset       (reset_q),
      .beat_valid  (beat_valid[i]),
      .beat_data   (beat_data),
      .beat_room   (beat_room[i]),
      .start       (lane_start),
      .busy        (lane_busy[i]),
      .stall       (stall),
      .spike_valid (spike_valid[i]),
      .spike_data  (spike_data[i]),
      .spike_pop   (spike_pop[i]),
      .spike_high  (spike_high[i]),
      .cfg_valid   (cfg_valid[i]),
      .cfg_op      (cfg_op),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_rvalid  (cfg_rvalid[i]),
      .cfg_rdata   (cfg_rdata[i]),
      .skipped     (lane_skipped[i]),
      .dropped     (lane_dropped[i])
    );
  end

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

endmodule
