// Neuron engine testbench

`timescale 1ns / 1ps

module neuron_engine_tb;

  localparam int MaxLanes = 4;
  localparam int MaxNeurons = MaxLanes * 256;
  localparam int MaxSteps = 64;
  localparam int MaxBeats = 1 << 16;
  localparam int MaxSpikes = 1 << 18;
  localparam int InfoWords = 2 + 3 * MaxSteps;
  localparam int ErrorLimit = 20;
  localparam int TimestepLimit = 5200;

  localparam logic [2:0] OpMicrocode = 3'b001;
  localparam logic [2:0] OpState = 3'b010;
  localparam logic [2:0] OpTable = 3'b011;
  localparam logic [2:0] OpStateRead = 3'b100;
  localparam logic [2:0] OpStatusRead = 3'b101;

  // status word
  localparam logic [29:0] Running = 30'h1;
  localparam logic [29:0] StartPending = 30'h2;
  localparam logic [29:0] StartDropped = 30'h4;
  localparam logic [29:0] BadPacket = 30'h8;
  localparam logic [29:0] CaseFlags = 30'h0000_FF10;
  localparam logic [29:0] StickyFlags = 30'h0000_FF1C;

  // flit kinds on rt_in
  localparam logic [1:0] PlainFlit = 2'd0;
  localparam logic [1:0] ReadHeader = 2'd1;
  localparam logic [1:0] StatusHeader = 2'd2;

  // ready patterns on rt_out
  localparam int ReadyHigh = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyToggle = 2;
  localparam int ReadyPulses = 3;
  localparam int ReadyLow = 4;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ts_start = 1'b0;
  logic        ts_done;
  logic        rt_in_valid = 1'b0;
  logic        rt_in_ready;
  logic [31:0] rt_in_data = '0;
  logic        rt_out_valid;
  logic        rt_out_ready = 1'b1;
  logic [31:0] rt_out_data;
  logic        syn_valid = 1'b0;
  logic        syn_ready;
  logic [47:0] syn_data = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  neuron_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ts_start     (ts_start),
    .ts_done      (ts_done),
    .rt_in_valid  (rt_in_valid),
    .rt_in_ready  (rt_in_ready),
    .rt_in_data   (rt_in_data),
    .rt_out_valid (rt_out_valid),
    .rt_out_ready (rt_out_ready),
    .rt_out_data  (rt_out_data),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string  test_name = "workload";
  string  case_root = "tests/cases";
  string  case_override = "";
  int     seed = 1;
  real    period_ns = 1.111;
  longint cycle_limit = 300_000;
  bit     trace = 0;

  // run state
  longint cycle = 0;
  int     errors = 0;
  int     lanes = 0;
  bit     finished = 0;

  // error reporting
  function automatic void report_error(string message);
    errors++;
    $display("[%0d] BENCH ERROR: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("[%0d] %s: %0d cycles, no errors", cycle, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // $finish takes effect at the next wait, so stop the caller here
  task automatic fatal(string message);
    report_error(message);
    finish_run();
    forever @(posedge clk);
  endtask

  // Clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, using %0.3f ns", period_ns);
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Router and synapse drivers

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  kind;
    logic        with_start;
  } flit_t;

  flit_t       rt_in_queue[$];
  int          rt_in_gap_max = 0;
  int          rt_in_gap = 0;
  bit          header_noise = 0;
  int          rt_in_taken = 0;
  longint      rt_in_taken_edge = 0;
  longint      start_flit_edge = 0;
  bit          driver_start = 0;

  logic [47:0] syn_queue[$];
  int          syn_gap_max = 0;
  int          syn_gap = 0;
  int          syn_taken = 0;

  int          ready_mode = ReadyHigh;
  int          ready_percent = 50;
  int          ready_low_left = 0;
  int          pulse_lows[$];

  // transfers at the last edge, set by the monitor
  bit rt_in_fire = 0;
  bit syn_fire = 0;
  bit rt_out_fire = 0;

  // Drive every input at the falling edge, so that the engine samples settled
  // values and the monitor sees this cycle's ready before the next edge.
  always @(negedge clk) begin
    if (driver_start) begin
      ts_start = 1'b0;
      driver_start = 0;
    end

    if (rt_in_fire && rt_in_valid) begin
      if (rt_in_queue.size() != 0)
        void'(rt_in_queue.pop_front());
      rt_in_valid = 1'b0;
      rt_in_gap = rt_in_gap_max > 0 ? $urandom_range(rt_in_gap_max, 0) : 0;
    end
    if (!rt_in_valid && rt_in_queue.size() != 0) begin
      if (rt_in_gap > 0) begin
        rt_in_gap--;
      end else if (!rt_in_queue[0].with_start || rt_in_ready === 1'b1) begin
        // present a flagged header only when it is certain to be taken at the
        // next edge, together with ts_start
        rt_in_valid = 1'b1;
        rt_in_data = rt_in_queue[0].data;
        if (rt_in_queue[0].with_start) begin
          ts_start = 1'b1;
          driver_start = 1;
        end
      end
    end

    if (syn_fire && syn_valid) begin
      if (syn_queue.size() != 0)
        void'(syn_queue.pop_front());
      syn_valid = 1'b0;
      syn_gap = syn_gap_max > 0 ? $urandom_range(syn_gap_max, 0) : 0;
    end
    if (!syn_valid && syn_queue.size() != 0) begin
      if (syn_gap > 0) begin
        syn_gap--;
      end else begin
        syn_valid = 1'b1;
        syn_data = syn_queue[0];
      end
    end

    case (ready_mode)
      ReadyHigh: rt_out_ready = 1'b1;
      ReadyRandom: rt_out_ready = $urandom_range(99, 0) < ready_percent;
      ReadyToggle: rt_out_ready = ~rt_out_ready;
      ReadyPulses: begin
        // one ready cycle, then the next low stretch from the list
        if (ready_low_left > 0) begin
          rt_out_ready = 1'b0;
          ready_low_left--;
        end else if (!rt_out_ready) begin
          rt_out_ready = 1'b1;
        end else begin
          ready_low_left = pulse_lows[$urandom_range(pulse_lows.size() - 1, 0)];
          rt_out_ready = ready_low_left == 0;
          if (ready_low_left > 0)
            ready_low_left--;
        end
      end
      default: rt_out_ready = 1'b0;
    endcase
  end

  task automatic flush_drivers();
    rt_in_queue.delete();
    rt_in_valid = 1'b0;
    rt_in_gap = 0;
    syn_queue.delete();
    syn_valid = 1'b0;
    syn_gap = 0;
  endtask

  // Monitor

  // timestep bookkeeping
  bit          step_open = 0;
  int          done_count = 0;
  longint      start_edge = 0;
  longint      done_edge = 0;
  int          spikes_left = 0;
  int          spikes_seen = 0;
  int          spikes_total = 0;
  longint      spike_edge = 0;
  logic [15:0] expected_payload [MaxNeurons][$];

  // lane turns at the outbound register
  bit          lanes_in_step = 0;
  int          lane_sent [MaxLanes];
  int          lane_passed [MaxLanes];
  int          worst_passed = 0;

  // read bookkeeping
  typedef struct packed {
    int lane;
    int address;
    int count;
  } read_request_t;

  read_request_t read_pending[$];
  int            status_pending = 0;
  int            response_flits_left = 0;
  logic [31:0]   response_low = '0;
  logic [63:0]   response_words[$];
  int            responses_done = 0;
  longint        response_header_edge = 0;
  longint        response_end_edge = 0;
  logic [29:0]   status_words[$];
  longint        out_transfers = 0;
  longint        status_transfer = 0;

  // sampled history
  logic [7:0]  reset_seen = '0;
  bit          checks_live = 0;
  bit          last_out_valid = 0;
  bit          last_out_ready = 0;
  logic [31:0] last_out_data = '0;
  bit          last_in_valid = 0;
  bit          last_in_ready = 0;
  logic [31:0] last_in_data = '0;
  bit          last_syn_valid = 0;
  bit          last_syn_ready = 0;
  logic [47:0] last_syn_data = '0;
  bit          last_done = 0;

  function automatic void note_taken(flit_t flit);
    read_request_t request;
    rt_in_taken++;
    rt_in_taken_edge = cycle;
    if (flit.with_start)
      start_flit_edge = cycle;
    case (flit.kind)
      ReadHeader: begin
        request.lane = int'(flit.data[27:26]);
        request.address = int'(flit.data[15:8]);
        request.count = int'(flit.data[7:0]) + 1;
        read_pending.push_back(request);
      end
      StatusHeader: status_pending++;
      default: ;
    endcase
  endfunction

  // Lanes that run the same branch-free program with their beats ahead of need
  // stay within one spike push of one another, so a lane that has sent two
  // spike flits fewer than another lane has a spike waiting. Each spike flit
  // of another lane that leaves from then on counts against the bound of the
  // interface, at most LANES flits ahead of a waiting spike besides status flits.
  function automatic void note_lane_order(int lane);
    if (!lanes_in_step || !step_open || lane >= lanes)
      return;
    lane_sent[lane]++;
    lane_passed[lane] = 0;
    for (int waiting = 0; waiting < lanes; waiting++) begin
      bit behind = 0;
      if (waiting == lane)
        continue;
      for (int other = 0; other < lanes; other++)
        behind |= other != waiting && lane_sent[other] >= lane_sent[waiting] + 2;
      if (!behind)
        continue;
      lane_passed[waiting]++;
      if (lane_passed[waiting] > worst_passed)
        worst_passed = lane_passed[waiting];
      a_lane_order: assert (lane_passed[waiting] <= lanes)
        else report_error($sformatf("lane %0d: a waiting spike is behind %0d spike flits of other lanes, at most %0d",
                                    waiting, lane_passed[waiting], lanes));
    end
  endfunction

  function automatic void clear_lane_order();
    for (int lane = 0; lane < MaxLanes; lane++) begin
      lane_sent[lane] = 0;
      lane_passed[lane] = 0;
    end
    worst_passed = 0;
  endfunction

  function automatic void note_spike(logic [31:0] flit);
    int neuron = int'(flit[25:16]);
    logic [15:0] expected;
    spikes_seen++;
    spikes_total++;
    spike_edge = cycle;
    note_lane_order(int'(flit[25:24]));
    a_spike_zero: assert (flit[29:26] == 4'b0)
      else report_error($sformatf("spike flit %08h has bits 29:26 set", flit));
    if (!step_open) begin
      report_error($sformatf("spike flit %08h outside a timestep", flit));
    end else if (lanes != 0 && int'(flit[25:24]) >= lanes) begin
      report_error($sformatf("spike flit %08h names absent lane %0d", flit, flit[25:24]));
    end else if (expected_payload[neuron].size() == 0) begin
      report_error($sformatf("unexpected spike: neuron %0d payload %0d (flit %08h)", neuron,
                             $signed(flit[15:0]), flit));
    end else begin
      expected = expected_payload[neuron].pop_front();
      spikes_left--;
      if (flit[15:0] != expected)
        report_error($sformatf("spike of neuron %0d: payload %0d, expected %0d next in program order", neuron,
                               $signed(flit[15:0]), $signed(expected)));
    end
  endfunction

  function automatic void note_header(logic [31:0] flit);
    read_request_t request;
    logic [31:0] expected;
    response_header_edge = cycle;
    if (read_pending.size() == 0) begin
      report_error($sformatf("read response header %08h with no state read pending", flit));
      response_flits_left = 2 * (int'(flit[7:0]) + 1);
    end else begin
      request = read_pending.pop_front();
      expected = {2'b10, 2'b0, 2'(request.lane), 10'b0, 8'(request.address), 8'(request.count - 1)};
      a_header: assert (flit == expected)
        else report_error($sformatf("read response header %08h, expected %08h", flit, expected));
      response_flits_left = 2 * request.count;
    end
  endfunction

  function automatic void note_status(logic [31:0] flit);
    logic [29:0] word = flit[29:0];
    if (status_pending == 0)
      report_error($sformatf("status flit %08h with no status read pending", flit));
    else
      status_pending--;
    a_status_reserved: assert (word[29:20] == 0 && word[7:5] == 0)
      else report_error($sformatf("status word %08h has reserved bits set", word));
    if (lanes == 0) begin
      lanes = int'(word[19:16]);
      if (lanes < 2 || lanes > MaxLanes)
        report_error($sformatf("status word %08h gives %0d lanes", word, lanes));
    end else begin
      a_status_lanes: assert (int'(word[19:16]) == lanes)
        else report_error($sformatf("status word %08h gives %0d lanes, earlier %0d", word, word[19:16], lanes));
    end
    status_words.push_back(word);
    status_transfer = out_transfers;
  endfunction

  function automatic void note_flit(logic [31:0] flit);
    out_transfers++;
    if (response_flits_left > 0) begin
      // data flits of a read response carry no type field
      if (response_flits_left % 2 == 0)
        response_low = flit;
      else
        response_words.push_back({flit, response_low});
      response_flits_left--;
      if (response_flits_left == 0) begin
        responses_done++;
        response_end_edge = cycle;
      end
      return;
    end
    case (flit[31:30])
      2'b01: note_spike(flit);
      2'b10: note_header(flit);
      2'b11: note_status(flit);
      default: report_error($sformatf("outbound flit %08h has type 00", flit));
    endcase
  endfunction

  function automatic void list_missing_spikes();
    int listed = 0;
    for (int neuron = 0; neuron < MaxNeurons && listed < 5; neuron++)
      if (expected_payload[neuron].size() != 0) begin
        report_error($sformatf("missing spike: neuron %0d payload %0d (%0d left for it)", neuron,
                               $signed(expected_payload[neuron][0]), expected_payload[neuron].size()));
        listed++;
      end
  endfunction

  function automatic void note_done();
    if (!step_open) begin
      report_error("ts_done with no timestep running");
      return;
    end
    step_open = 0;
    done_edge = cycle;
    done_count++;
    if (spikes_left != 0) begin
      report_error($sformatf("ts_done with %0d expected spikes not sent", spikes_left));
      list_missing_spikes();
    end
  endfunction

  // Sample at the rising edge: the values seen here are those of the cycle
  // that the edge ends, the same ones that the engine samples.
  always @(posedge clk) begin
    cycle++;
    reset_seen = {reset_seen[6:0], !rst_n};
    if (reset_seen[2])
      checks_live = 1;
    rt_in_fire = rt_in_valid && rt_in_ready === 1'b1;
    syn_fire = syn_valid && syn_ready === 1'b1;
    rt_out_fire = rt_out_valid === 1'b1 && rt_out_ready;

    if (checks_live) begin
      // The reset goes through one register, so the outputs are cleared at the
      // second edge after the first low sample and stay low until the second
      // edge after the first high one.
      a_reset_quiet: assert (!(reset_seen[2] || reset_seen[3])
                             || {syn_ready, rt_in_ready, rt_out_valid, ts_done} === 4'b0)
        else report_error($sformatf("outputs during reset: syn_ready %b rt_in_ready %b rt_out_valid %b ts_done %b",
                                    syn_ready, rt_in_ready, rt_out_valid, ts_done));
      a_known: assert (!$isunknown({syn_ready, rt_in_ready, rt_out_valid, ts_done}))
        else report_error($sformatf("unknown control output: syn_ready %b rt_in_ready %b rt_out_valid %b ts_done %b",
                                    syn_ready, rt_in_ready, rt_out_valid, ts_done));
      a_data_known: assert (rt_out_valid !== 1'b1 || !$isunknown(rt_out_data))
        else report_error($sformatf("rt_out_data %h unknown while valid", rt_out_data));
      a_done_width: assert (!(ts_done && last_done))
        else report_error("ts_done high for more than one cycle");
      a_out_hold: assert (!(last_out_valid && !last_out_ready && !reset_seen[2])
                          || (rt_out_valid && rt_out_data == last_out_data))
        else report_error($sformatf("rt_out flit %08h withdrawn or changed to %b/%08h before ready", last_out_data,
                                    rt_out_valid, rt_out_data));
      a_in_hold: assert (!(last_in_valid && !last_in_ready && rst_n) || (rt_in_valid && rt_in_data == last_in_data))
        else report_error("bench: rt_in flit withdrawn before ready");
      a_syn_hold: assert (!(last_syn_valid && !last_syn_ready && rst_n)
                          || (syn_valid && syn_data == last_syn_data))
        else report_error("bench: beat withdrawn before ready");
    end

    if (trace) begin
      if (reset_seen[0] != reset_seen[1])
        $display("[%0d] trace: rst_n sampled %b", cycle, rst_n);
      if (rt_in_fire)
        $display("[%0d] trace: rt_in %08h", cycle, rt_in_data);
      if (rt_out_fire)
        $display("[%0d] trace: rt_out %08h", cycle, rt_out_data);
      if (ts_start)
        $display("[%0d] trace: ts_start", cycle);
      if (ts_done === 1'b1)
        $display("[%0d] trace: ts_done", cycle);
    end
    if (rt_in_fire && rt_in_queue.size() != 0)
      note_taken(rt_in_queue[0]);
    if (syn_fire)
      syn_taken++;
    if (ts_start && rst_n)
      start_edge = cycle;

    if (checks_live) begin
      if (ts_done === 1'b1 && !last_done)
        note_done();
      if (rt_out_fire)
        note_flit(rt_out_data);
    end

    last_out_valid = rt_out_valid === 1'b1;
    last_out_ready = rt_out_ready;
    last_out_data = rt_out_data;
    last_in_valid = rt_in_valid;
    last_in_ready = rt_in_ready === 1'b1;
    last_in_data = rt_in_data;
    last_syn_valid = syn_valid;
    last_syn_ready = syn_ready === 1'b1;
    last_syn_data = syn_data;
    last_done = ts_done === 1'b1;

    if (errors >= ErrorLimit)
      fatal("too many errors");
    if (cycle >= cycle_limit)
      fatal($sformatf("watchdog: run still going after %0d cycles", cycle));
  end

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Bound a wait of the test code: set_wait before the loop, check_wait in it
  longint wait_deadline = 0;

  function automatic void set_wait(int bound);
    wait_deadline = cycle + longint'(bound);
  endfunction

  task automatic check_wait(string what);
    @(negedge clk);
    if (cycle > wait_deadline)
      fatal($sformatf("watchdog: still waiting for %s", what));
  endtask

  task automatic wait_rt_in_idle(int bound = 100_000);
    longint deadline = cycle + longint'(bound);
    while (rt_in_queue.size() != 0 || rt_in_valid) begin
      @(negedge clk);
      if (cycle > deadline)
        fatal($sformatf("watchdog: rt_in still has %0d flits after %0d cycles", rt_in_queue.size(), bound));
    end
  endtask

  task automatic wait_syn_idle(int bound = 100_000);
    longint deadline = cycle + longint'(bound);
    while (syn_queue.size() != 0 || syn_valid) begin
      @(negedge clk);
      if (cycle > deadline)
        fatal($sformatf("watchdog: %0d beats still unsent after %0d cycles", syn_queue.size(), bound));
    end
  endtask

  task automatic wait_done(int done_before, int bound = 100_000);
    longint deadline = cycle + longint'(bound);
    while (done_count == done_before) begin
      @(negedge clk);
      if (cycle > deadline)
        fatal($sformatf("watchdog: no ts_done %0d cycles after ts_start, %0d spikes still expected", bound,
                        spikes_left));
    end
  endtask

  // Wait until the lanes' input FIFOs hold beats: every beat is sent, or the
  // engine has refused the head beat for a few cycles.
  task automatic wait_prefill();
    int refused = 0;
    for (int waited = 0; waited < 2000 && refused < 4; waited++) begin
      @(negedge clk);
      if (syn_queue.size() == 0 && !syn_valid)
        break;
      refused = syn_valid && !syn_ready ? refused + 1 : 0;
    end
  endtask

  // Configuration packets

  function automatic logic [31:0] make_header(logic [2:0] opcode, bit broadcast, int lane, int address,
                                              int count);
    logic [9:0] noise = header_noise ? 10'($urandom) : 10'b0;
    return {opcode, broadcast, 2'(lane), noise, 8'(address), 8'(count - 1)};
  endfunction

  // flits and beats held back until reset_engine releases the reset
  bit          staging = 0;
  flit_t       staged_flits[$];
  logic [47:0] staged_beats[$];

  task automatic push_flit(logic [31:0] data, logic [1:0] kind = PlainFlit, bit with_start = 0);
    flit_t flit;
    flit.data = data;
    flit.kind = kind;
    flit.with_start = with_start;
    if (staging)
      staged_flits.push_back(flit);
    else
      rt_in_queue.push_back(flit);
  endtask

  task automatic send_microcode(bit broadcast, int lane, int address, logic [31:0] words[$],
                                bit with_start = 0);
    push_flit(make_header(OpMicrocode, broadcast, lane, address, words.size()), PlainFlit, with_start);
    foreach (words[i])
      push_flit(words[i]);
  endtask

  task automatic send_table(bit broadcast, int lane, int address, logic [15:0] entries[$]);
    push_flit(make_header(OpTable, broadcast, lane, address, entries.size()));
    foreach (entries[i])
      push_flit({16'b0, entries[i]});
  endtask

  // shadow of what the state writes have stored, for model-free read checks
  logic [63:0] state_shadow [MaxNeurons];

  task automatic send_state(bit broadcast, int lane, int address, logic [63:0] words[$]);
    push_flit(make_header(OpState, broadcast, lane, address, words.size()));
    foreach (words[i]) begin
      push_flit(words[i][31:0]);
      push_flit(words[i][63:32]);
      for (int target = 0; target < lanes; target++)
        if (broadcast || target == lane)
          state_shadow[target * 256 + ((address + i) % 256)] = words[i];
    end
  endtask

  task automatic read_state(int lane, int address, int count, output logic [63:0] words[$]);
    int responses_before = responses_done;
    longint deadline = cycle + 40 * count + 5000;
    response_words.delete();
    push_flit(make_header(OpStateRead, 0, lane, address, count), ReadHeader);
    while (responses_done == responses_before) begin
      @(negedge clk);
      if (cycle > deadline)
        fatal($sformatf("watchdog: no read response for lane %0d address %0d count %0d", lane, address, count));
    end
    words = response_words;
  endtask

  task automatic read_status(output logic [29:0] word);
    longint deadline = cycle + 5000;
    status_words.delete();
    push_flit(make_header(OpStatusRead, 0, 0, 0, 1), StatusHeader);
    while (status_words.size() == 0) begin
      @(negedge clk);
      if (cycle > deadline)
        fatal("watchdog: no status flit");
    end
    word = status_words.pop_front();
  endtask

  task automatic expect_status(logic [29:0] expected, string what);
    logic [29:0] word;
    read_status(word);
    expected |= 30'(lanes) << 16;
    a_status: assert (word == expected)
      else report_error($sformatf("%s: status %05h, expected %05h", what, word, expected));
  endtask

  // Check that no response comes for a while
  task automatic expect_silence(int count, string what);
    longint flits_before = out_transfers;
    wait_cycles(count);
    a_silence: assert (out_transfers == flits_before)
      else report_error($sformatf("%s: %0d outbound flits, expected none", what, out_transfers - flits_before));
  endtask

  // Timestep control

  task automatic clear_expected();
    for (int neuron = 0; neuron < MaxNeurons; neuron++)
      expected_payload[neuron].delete();
    spikes_left = 0;
  endtask

  task automatic expect_spike(int neuron, logic [15:0] payload);
    expected_payload[neuron].push_back(payload);
    spikes_left++;
  endtask

  // Pulse ts_start for a timestep that must run, or for one that must not
  task automatic pulse_start(bit runs = 1);
    @(negedge clk);
    ts_start = 1'b1;
    if (runs) begin
      step_open = 1;
      spikes_seen = 0;
      clear_lane_order();
    end
    @(negedge clk);
    ts_start = 1'b0;
  endtask

  // Reset for low_cycles edges. The monitor still decodes the flits accepted
  // at the first two edges, then the bookkeeping of an open timestep, packet
  // or response is dropped, as the engine drops them. Options: ts_start at
  // every edge of the reset, ts_start at the edge where the reset ends, and
  // the cycle (counted from the first low edge) from which the staged flits
  // and beats are offered, by default the first cycle after the reset ends.
  task automatic reset_engine(int low_cycles, bit start_at_end = 0, bit start_during = 0, int offer_at = 0);
    int last;
    if (offer_at == 0)
      offer_at = low_cycles + 1;
    last = offer_at > low_cycles + 1 ? offer_at : low_cycles + 1;
    @(negedge clk);
    rst_n = 1'b0;
    flush_drivers();
    ts_start = start_during;
    for (int i = 1; i <= last; i++) begin
      @(negedge clk);
      if (i == 2) begin
        step_open = 0;
        clear_expected();
        clear_lane_order();
        read_pending.delete();
        status_pending = 0;
        response_flits_left = 0;
      end
      if (i < low_cycles) begin
        ts_start = start_during;
      end else if (i == low_cycles) begin
        rst_n = 1'b1;
        ts_start = start_at_end;
      end else begin
        ts_start = 1'b0;
      end
      if (i == offer_at) begin
        foreach (staged_flits[j])
          rt_in_queue.push_back(staged_flits[j]);
        foreach (staged_beats[j])
          syn_queue.push_back(staged_beats[j]);
        staged_flits.delete();
        staged_beats.delete();
      end
    end
    if (start_at_end) begin
      step_open = 1;
      spikes_seen = 0;
    end
  endtask

  // Case files

  string       case_name;
  int          steps = 0;
  int          case_lanes = 0;
  logic [31:0] info_mem [InfoWords];
  logic [31:0] ucode_mem [MaxNeurons];
  logic [15:0] table_mem [MaxLanes * 4];
  logic [63:0] state_init_mem [MaxNeurons];
  logic [63:0] state_final_mem [MaxNeurons];
  logic [47:0] beat_mem [MaxBeats];
  logic [31:0] spike_mem [MaxSpikes];
  int          beat_count [MaxSteps];
  int          beat_offset [MaxSteps];
  int          spike_count [MaxSteps];
  int          spike_offset [MaxSteps];

  // words that a test writes after the last timestep, by global index
  logic [63:0] replaced_state [int];

  // Count the hex words of a $readmemh file, so that a short or long file is
  // reported instead of being read as zeros.
  function automatic int count_words(string path);
    int    handle = $fopen(path, "r");
    int    words = 0;
    string line;
    if (handle == 0)
      return -1;
    while (!$feof(handle)) begin
      bit in_word = 0;
      line = "";
      void'($fgets(line, handle));
      for (int i = 0; i < line.len(); i++) begin
        byte character = line[i];
        if (character == "/" && i + 1 < line.len() && line[i + 1] == "/")
          break;
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          in_word = 0;
        end else if (!in_word) begin
          in_word = 1;
          words++;
        end
      end
    end
    $fclose(handle);
    return words;
  endfunction

  task automatic check_file(string path, int expected);
    int words = count_words(path);
    if (words < 0)
      fatal($sformatf("cannot open case file %s", path));
    if (words != expected)
      fatal($sformatf("case file %s has %0d words, expected %0d", path, words, expected));
  endtask

  task automatic load_case(string name);
    string directory = {case_root, "/", name};
    int    beats = 0;
    int    spikes = 0;
    int    info_size;

    case_name = name;
    replaced_state.delete();
    info_size = count_words({directory, "/info.hex"});
    if (info_size < 0)
      fatal($sformatf("cannot open case file %s/info.hex", directory));
    if (info_size > InfoWords)
      fatal($sformatf("%s/info.hex has %0d words, more than the bench holds", directory, info_size));
    $readmemh({directory, "/info.hex"}, info_mem, 0, info_size - 1);
    steps = int'(info_mem[0]);
    if (steps < 1 || steps > MaxSteps || info_size != 2 + 3 * steps)
      fatal($sformatf("%s/info.hex: %0d timesteps in %0d words", directory, steps, info_size));
    case_lanes = int'(info_mem[1 + 3 * steps]);
    if (case_lanes != lanes)
      fatal($sformatf("case %s is built for %0d lanes, the engine has %0d", name, case_lanes, lanes));
    for (int step = 0; step < steps; step++) begin
      beat_count[step] = int'(info_mem[1 + step]);
      spike_count[step] = int'(info_mem[1 + steps + step]);
      beat_offset[step] = beats;
      spike_offset[step] = spikes;
      beats += beat_count[step];
      spikes += spike_count[step];
      if ((info_mem[1 + 2 * steps + step] & ~32'(CaseFlags)) != 0)
        fatal($sformatf("%s/info.hex: status of timestep %0d has bits outside 15:8 and 4", directory, step));
    end
    if (beats > MaxBeats || spikes > MaxSpikes)
      fatal($sformatf("case %s has %0d beats and %0d spikes, more than the bench holds", name, beats, spikes));

    check_file({directory, "/ucode.hex"}, lanes * 256);
    check_file({directory, "/table.hex"}, lanes * 4);
    check_file({directory, "/state_init.hex"}, lanes * 256);
    check_file({directory, "/state_final.hex"}, lanes * 256);
    check_file({directory, "/beats.hex"}, beats);
    if (spikes > 0)
      check_file({directory, "/spikes.hex"}, spikes);
    $readmemh({directory, "/ucode.hex"}, ucode_mem, 0, lanes * 256 - 1);
    $readmemh({directory, "/table.hex"}, table_mem, 0, lanes * 4 - 1);
    $readmemh({directory, "/state_init.hex"}, state_init_mem, 0, lanes * 256 - 1);
    $readmemh({directory, "/state_final.hex"}, state_final_mem, 0, lanes * 256 - 1);
    $readmemh({directory, "/beats.hex"}, beat_mem, 0, beats - 1);
    if (spikes > 0)
      $readmemh({directory, "/spikes.hex"}, spike_mem, 0, spikes - 1);
    for (int i = 0; i < spikes; i++)
      if (spike_mem[i][31:30] != 2'b01 || spike_mem[i][25:24] >= 2'(lanes))
        fatal($sformatf("%s/spikes.hex: entry %0d (%08h) is not a spike flit of this engine", directory, i,
                        spike_mem[i]));
    $display("[%0d] case %s: %0d timesteps, %0d beats, %0d spikes", cycle, name, steps, beats, spikes);
  endtask

  // Lanes run in step when they hold the same microcode and model table and
  // no microword can branch
  function automatic bit case_in_step();
    for (int lane = 1; lane < lanes; lane++) begin
      for (int i = 0; i < 256; i++)
        if (ucode_mem[lane * 256 + i] != ucode_mem[i])
          return 0;
      for (int i = 0; i < 4; i++)
        if (table_mem[lane * 4 + i] != table_mem[i])
          return 0;
    end
    for (int i = 0; i < 256; i++)
      if (ucode_mem[i][31:28] inside {4'd5, 4'd6, 4'd7, 4'd10})
        return 0;
    return 1;
  endfunction

  // Check the lane order in the timesteps of a case whose lanes run in step
  function automatic void watch_lane_order();
    lanes_in_step = case_in_step();
    if (!lanes_in_step)
      $display("[%0d] note: lanes of case %s do not run in step, lane order not checked", cycle, case_name);
  endfunction

  function automatic void report_lane_order();
    if (lanes_in_step)
      $display("[%0d] lane order: at most %0d spike flits of other lanes ahead of a waiting spike, limit %0d", cycle,
               worst_passed, lanes);
  endfunction

  function automatic string pick_case(string default_name);
    return case_override != "" ? case_override : default_name;
  endfunction

  // Load a case's microcode, model table and state.
  //   lane:      one packet a lane for each
  //   broadcast: lane 0's content to every lane by broadcast, then the lanes
  //              that differ, each by its own packet
  //   mixed:     garbage by broadcast first, then pieces of odd sizes, microcode
  //              packets that wrap past address 255, table packets that wrap
  //              past entry 3 and repeat entries
  task automatic configure_case(string style);
    logic [31:0] words[$];
    logic [15:0] entries[$];
    logic [63:0] states[$];
    bit          same;

    $display("[%0d] loading case %s, %s packets", cycle, case_name, style);
    if (style == "lane") begin
      for (int lane = 0; lane < lanes; lane++) begin
        words.delete();
        for (int i = 0; i < 256; i++)
          words.push_back(ucode_mem[lane * 256 + i]);
        send_microcode(0, lane, 0, words);
        entries.delete();
        for (int i = 0; i < 4; i++)
          entries.push_back(table_mem[lane * 4 + i]);
        send_table(0, lane, 0, entries);
      end
    end else if (style == "broadcast") begin
      words.delete();
      for (int i = 0; i < 256; i++)
        words.push_back(ucode_mem[i]);
      send_microcode(1, lanes - 1, 0, words);
      entries.delete();
      for (int i = 0; i < 4; i++)
        entries.push_back(table_mem[i]);
      send_table(1, 0, 0, entries);
      for (int lane = 1; lane < lanes; lane++) begin
        same = 1;
        for (int i = 0; i < 256; i++)
          same &= ucode_mem[lane * 256 + i] == ucode_mem[i];
        if (!same) begin
          words.delete();
          for (int i = 0; i < 256; i++)
            words.push_back(ucode_mem[lane * 256 + i]);
          send_microcode(0, lane, 0, words);
        end
        same = 1;
        for (int i = 0; i < 4; i++)
          same &= table_mem[lane * 4 + i] == table_mem[i];
        if (!same) begin
          entries.delete();
          for (int i = 0; i < 4; i++)
            entries.push_back(table_mem[lane * 4 + i]);
          send_table(0, lane, 0, entries);
        end
      end
    end else begin
      words.delete();
      for (int i = 0; i < 256; i++)
        words.push_back($urandom);
      send_microcode(1, 0, 0, words);
      entries.delete();
      for (int i = 0; i < 4; i++)
        entries.push_back(16'($urandom));
      send_table(1, 0, 0, entries);
      // lane 0 in pieces of 1 to 40 words
      for (int address = 0; address < 256;) begin
        int size = $urandom_range(40, 1);
        if (address + size > 256)
          size = 256 - address;
        words.delete();
        for (int i = 0; i < size; i++)
          words.push_back(ucode_mem[address + i]);
        send_microcode(0, 0, address, words);
        address += size;
      end
      // the other lanes in two halves, the first wrapping from 255 to 0
      for (int lane = 1; lane < lanes; lane++) begin
        words.delete();
        for (int i = 0; i < 128; i++)
          words.push_back(ucode_mem[lane * 256 + ((192 + i) % 256)]);
        send_microcode(0, lane, 192, words);
        words.delete();
        for (int i = 64; i < 192; i++)
          words.push_back(ucode_mem[lane * 256 + i]);
        send_microcode(0, lane, 64, words);
      end
      // table entries numbered from the address modulo 4
      for (int lane = 0; lane < lanes; lane++) begin
        int first = lane == 0 ? 6 : lane;
        int count = lane == 0 ? 4 : 6;
        entries.delete();
        for (int i = 0; i < count; i++)
          entries.push_back(table_mem[lane * 4 + ((first + i) % 4)]);
        send_table(0, lane, first, entries);
      end
    end

    // state: by lane, or lane 0's words to all lanes first
    if (style == "broadcast") begin
      states.delete();
      for (int i = 0; i < 256; i++)
        states.push_back(state_init_mem[i]);
      send_state(1, 0, 0, states);
    end
    for (int lane = style == "broadcast" ? 1 : 0; lane < lanes; lane++) begin
      if (style == "mixed") begin
        states.delete();
        for (int i = 100; i < 256; i++)
          states.push_back(state_init_mem[lane * 256 + i]);
        send_state(0, lane, 100, states);
        states.delete();
        for (int i = 0; i < 100; i++)
          states.push_back(state_init_mem[lane * 256 + i]);
        send_state(0, lane, 0, states);
      end else begin
        states.delete();
        for (int i = 0; i < 256; i++)
          states.push_back(state_init_mem[lane * 256 + i]);
        send_state(0, lane, 0, states);
      end
    end
    wait_rt_in_idle();
  endtask

  task automatic queue_case_beats(int step);
    for (int i = 0; i < beat_count[step]; i++)
      syn_queue.push_back(beat_mem[beat_offset[step] + i]);
  endtask

  task automatic expect_case_spikes(int step);
    clear_expected();
    for (int i = 0; i < spike_count[step]; i++) begin
      logic [31:0] flit = spike_mem[spike_offset[step] + i];
      expect_spike(int'(flit[25:16]), flit[15:0]);
    end
  endtask

  function automatic logic [29:0] case_status(int step);
    return 30'(info_mem[1 + 2 * steps + step]) | (30'(lanes) << 16);
  endfunction

  function automatic void check_case_status(int step, logic [29:0] word, logic [29:0] extra);
    logic [29:0] expected = case_status(step) | extra;
    a_case_status: assert (word == expected)
      else report_error($sformatf("case %s timestep %0d: status %05h, expected %05h", case_name, step, word,
                                  expected));
  endfunction

  // Run one timestep of the loaded case with the ready pattern in force
  task automatic run_case_step(int step, bit prefill = 1, logic [29:0] extra = 0, output longint cycles);
    int          done_before = done_count;
    logic [29:0] word;
    queue_case_beats(step);
    if (prefill)
      wait_prefill();
    expect_case_spikes(step);
    pulse_start();
    wait_done(done_before);
    cycles = done_edge - start_edge;
    read_status(word);
    check_case_status(step, word, extra);
    $display("[%0d] %s timestep %0d: %0d cycles, %0d spikes, status %05h", cycle, case_name, step, cycles,
             spikes_seen, word);
    report_lane_order();
  endtask

  // Read every state word back and compare with the case's final state
  task automatic check_case_state();
    logic [63:0] words[$];
    int          mismatches = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      // split the reads differently in each lane
      int pieces[$];
      case (lane % 3)
        0: pieces = '{256};
        1: pieces = '{128, 128};
        default: pieces = '{1, 200, 55};
      endcase
      for (int piece = 0, address = 0; piece < pieces.size(); address += pieces[piece], piece++) begin
        read_state(lane, address, pieces[piece], words);
        if (words.size() != pieces[piece]) begin
          report_error($sformatf("read of lane %0d: %0d words, expected %0d", lane, words.size(), pieces[piece]));
          continue;
        end
        foreach (words[i]) begin
          int          neuron = lane * 256 + address + i;
          logic [63:0] expected = state_final_mem[neuron];
          if (replaced_state.exists(neuron))
            expected = replaced_state[neuron];
          if (words[i] != expected) begin
            mismatches++;
            if (mismatches <= 8)
              report_error($sformatf("case %s: state of neuron %0d is %016h, expected %016h", case_name, neuron,
                                     words[i], expected));
          end
        end
      end
    end
    $display("[%0d] case %s: final state read back, %0d words differ", cycle, case_name, mismatches);
  endtask

  task automatic run_case(string name, string style);
    longint cycles;
    load_case(name);
    configure_case(style);
    for (int step = 0; step < steps; step++)
      run_case_step(step, 1, 0, cycles);
    check_case_state();
  endtask

  // Bench programs
  //
  // Two small programs whose results follow from the microword rules alone,
  // for the runs in which a reset leaves the case model's state unknown:
  //   echo at 0x00:   ld r1, input; emit r1; add r2, r1, 257; st r1, r2; end
  //   offset at 0x40: ld r1, input; add r2, r1, -100; emit r2; st r2, r1; end

  localparam logic [31:0] EchoProgram [5] = '{32'h8023_0000, 32'hC100_0000, 32'h3940_0101, 32'h9100_0002,
                                                32'hD000_0000};
  localparam logic [31:0] OffsetProgram [5] = '{32'h8023_0000, 32'h3940_FF9C, 32'hC200_0000, 32'h9200_0001,
                                                  32'hD000_0000};

  int          stream_sequence = 0;
  logic [47:0] bench_beats[$];
  logic [63:0] echo_state [MaxNeurons];
  logic [15:0] echo_payload [MaxNeurons];

  function automatic logic [23:0] saturate24(longint value);
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return 24'(value);
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 64'sd32767)
      return 16'h7FFF;
    if (value < -64'sd32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  task automatic load_bench_programs();
    logic [31:0] words[$];
    foreach (EchoProgram[i])
      words.push_back(EchoProgram[i]);
    send_microcode(1, 0, 'h00, words);
    words.delete();
    foreach (OffsetProgram[i])
      words.push_back(OffsetProgram[i]);
    send_microcode(1, 0, 'h40, words);
    wait_rt_in_idle();
  endtask

  // Make one timestep of beats with fresh inputs, with the spikes and state
  // that the program at 'start' gives
  task automatic make_bench_step(logic [7:0] start);
    bench_beats.delete();
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < lanes; lane++) begin
        int          neuron = lane * 256 + index;
        logic [23:0] value;
        logic [23:0] sum;
        case ($urandom_range(9, 0))
          0: value = 24'h7FFFFF - 24'($urandom_range(300, 0));
          1: value = 24'h800000 + 24'($urandom_range(300, 0));
          2: value = 24'($signed(16'($urandom)));
          default: value = 24'($urandom);
        endcase
        if (start == 8'h00) begin
          sum = saturate24(longint'($signed(value)) + 257);
          echo_state[neuron] = {16'b0, sum, value};
          echo_payload[neuron] = saturate16(longint'($signed(value)));
        end else begin
          sum = saturate24(longint'($signed(value)) - 100);
          echo_state[neuron] = {16'b0, value, sum};
          echo_payload[neuron] = saturate16(longint'($signed(sum)));
        end
        bench_beats.push_back({11'($urandom), 1'b0, 2'(stream_sequence), 2'(lane), 8'(index), value});
      end
    for (int lane = 0; lane < lanes; lane++)
      bench_beats.push_back({11'b0, 1'b1, 2'(stream_sequence), 2'(lane), 8'b0, 24'b0});
  endtask

  task automatic expect_bench_spikes();
    clear_expected();
    for (int neuron = 0; neuron < lanes * 256; neuron++)
      expect_spike(neuron, echo_payload[neuron]);
  endtask

  task automatic send_bench_beats();
    foreach (bench_beats[i])
      syn_queue.push_back(bench_beats[i]);
  endtask

  task automatic run_bench_step(logic [7:0] start, string what);
    int done_before = done_count;
    make_bench_step(start);
    expect_bench_spikes();
    send_bench_beats();
    wait_prefill();
    pulse_start();
    wait_done(done_before);
    stream_sequence = (stream_sequence + 1) % 4;
    expect_status(0, what);
    $display("[%0d] %s: %0d cycles, %0d spikes", cycle, what, done_edge - start_edge, spikes_seen);
  endtask

  // Compare every state word with the bench program's results; with 'either'
  // set, a word may also hold its value from the last check
  task automatic check_bench_state(string what, bit either = 0);
    logic [63:0] words[$];
    logic [63:0] seen [MaxNeurons];
    int          mismatches = 0;
    int          updated = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      read_state(lane, 0, 256, words);
      foreach (words[i]) begin
        int neuron = lane * 256 + i;
        if (words[i] == echo_state[neuron]) begin
          updated++;
        end else if (!(either && words[i] == state_shadow[neuron])) begin
          mismatches++;
          if (mismatches <= 8)
            report_error($sformatf("%s: state of neuron %0d is %016h, expected %016h%s", what, neuron, words[i],
                                   echo_state[neuron], either ? $sformatf(" or %016h", state_shadow[neuron]) : ""));
        end
        seen[neuron] = words[i];
      end
    end
    for (int neuron = 0; neuron < lanes * 256; neuron++)
      state_shadow[neuron] = seen[neuron];
    $display("[%0d] %s: %0d of %0d state words updated, %0d wrong", cycle, what, updated, lanes * 256,
             mismatches);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Tests

  task automatic test_workload();
    longint cycles;
    longint worst = 0;
    load_case(pick_case("workload"));
    configure_case("broadcast");
    for (int step = 0; step < steps; step++) begin
      run_case_step(step, 1, 0, cycles);
      if (cycles > worst)
        worst = cycles;
      a_timestep_limit: assert (cycles <= longint'(TimestepLimit))
        else report_error($sformatf("timestep %0d took %0d cycles, the limit is %0d", step, cycles, TimestepLimit));
    end
    check_case_state();
    $display("FIGURE timestep_cycles %0d", worst);
  endtask

  localparam string ArithFollowers [3] = '{"arith_rotated_1", "arith_rotated_2", "ports"};

  task automatic test_model(string name);
    case (name)
      "sigma_delta": begin
        rt_in_gap_max = 2;
        run_case(pick_case(name), "broadcast");
      end
      "adaptive": begin
        header_noise = 1;
        rt_in_gap_max = 1;
        syn_gap_max = 1;
        run_case(pick_case(name), "lane");
      end
      "arith": begin
        run_case(pick_case(name), "lane");
        // the same corners in the other lanes, then every register of every
        // thread through both read ports
        foreach (ArithFollowers[i]) begin
          reset_engine(2);
          expect_status(0, "after reset");
          run_case(ArithFollowers[i], i == 2 ? "broadcast" : "lane");
        end
      end
      default: run_case(pick_case(name), "lane");
    endcase
  endtask

  // Configuration writes and reads, status reads and bad packets
  task automatic test_config();
    logic [63:0] words[$];
    logic [63:0] states[$];
    logic [31:0] microwords[$];
    logic [15:0] entries[$];
    int          absent = lanes;
    longint      cycles;

    header_noise = 1;
    rt_in_gap_max = 2;

    $display("[%0d] state writes by lane, in pieces and by broadcast", cycle);
    for (int lane = 0; lane < lanes; lane++) begin
      int sizes[$];
      case (lane)
        0: sizes = '{256};
        1: sizes = '{100, 1, 155};
        default: sizes = '{17, 64, 3, 1, 90, 81};
      endcase
      for (int piece = 0, address = 0; piece < sizes.size(); address += sizes[piece], piece++) begin
        states.delete();
        for (int i = 0; i < sizes[piece]; i++)
          states.push_back(random_word());
        send_state(0, lane, address, states);
      end
    end
    states.delete();
    for (int i = 0; i < 10; i++)
      states.push_back(random_word());
    send_state(1, 1, 10, states);
    // a broadcast ignores the lane field, even one naming an absent lane
    states.delete();
    states.push_back(random_word());
    send_state(1, 3, 255, states);
    states.delete();
    for (int i = 0; i < 6; i++)
      states.push_back(random_word());
    send_state(0, lanes - 1, 250, states);
    wait_rt_in_idle();
    expect_status(0, "after state writes");

    $display("[%0d] state reads of one, several and all words", cycle);
    check_state_reads('{0, 0, 1, 1, 5, 7, 2 % lanes, 250, 6, 0, 9, 12, 1, 0, 256, lanes - 1, 0, 256, 0, 0, 256});

    $display("[%0d] reserved opcodes", cycle);
    push_flit({3'b000, 29'($urandom)});
    wait_rt_in_idle();
    expect_silence(40, "reserved opcode 000");
    expect_status(BadPacket, "reserved opcode 000");
    expect_status(0, "second status read");
    push_flit({3'b110, 29'($urandom)});
    push_flit({3'b111, 29'($urandom)});
    wait_rt_in_idle();
    expect_silence(40, "reserved opcodes 110 and 111");
    expect_status(BadPacket, "reserved opcodes 110 and 111");

    $display("[%0d] broadcast state read and reads of an absent lane", cycle);
    push_flit(make_header(OpStateRead, 1, 0, 0, 4));
    wait_rt_in_idle();
    expect_silence(100, "broadcast state read");
    expect_status(BadPacket, "broadcast state read");
    if (absent < MaxLanes) begin
      push_flit(make_header(OpStateRead, 0, absent, 0, 16));
      wait_rt_in_idle();
      expect_silence(100, "state read of an absent lane");
      expect_status(BadPacket, "state read of an absent lane");

      $display("[%0d] writes to an absent lane, with data flits that look like headers", cycle);
      push_flit(make_header(OpState, 0, absent, 0, 4));
      for (int i = 0; i < 4; i++) begin
        push_flit(make_header(OpStatusRead, 0, 0, 0, 1));
        push_flit(make_header(OpStateRead, 0, i % lanes, i, 2));
      end
      wait_rt_in_idle();
      expect_silence(100, "state write to an absent lane");
      expect_status(BadPacket, "state write to an absent lane");
      check_state_reads('{0, 0, 256, 1, 0, 256, 2 % lanes, 0, 256});
    end else begin
      $display("[%0d] note: all %0d lanes present, no absent-lane packets", cycle, lanes);
    end

    $display("[%0d] microcode and model table of case %s, garbage first", cycle, pick_case("mixed"));
    load_case(pick_case("mixed"));
    configure_case("mixed");
    if (absent < MaxLanes) begin
      // absent-lane writes of garbage must leave the loaded lanes intact
      microwords.delete();
      for (int i = 0; i < 256; i++)
        microwords.push_back(i % 2 == 1 ? 32'hD000_0000 : make_header(OpStatusRead, 0, 0, 0, 1));
      send_microcode(0, absent, 0, microwords);
      entries.delete();
      for (int i = 0; i < 4; i++)
        entries.push_back(16'h00FF);
      send_table(0, absent, 0, entries);
      wait_rt_in_idle();
      expect_silence(60, "microcode and table writes to an absent lane");
      expect_status(BadPacket, "microcode and table writes to an absent lane");
    end
    for (int step = 0; step < steps; step++)
      run_case_step(step, 1, 0, cycles);
    check_case_state();
    expect_status(0, "last status read");
  endtask

  // Read back {lane, address, count} triples and compare with the shadow
  task automatic check_state_reads(int requests[$]);
    logic [63:0] words[$];
    for (int i = 0; i + 2 < requests.size(); i += 3) begin
      int lane = requests[i];
      int address = requests[i + 1];
      int count = requests[i + 2];
      int mismatches = 0;
      read_state(lane, address, count, words);
      if (words.size() != count)
        report_error($sformatf("read of lane %0d: %0d words, expected %0d", lane, words.size(), count));
      foreach (words[j])
        if (words[j] != state_shadow[lane * 256 + address + j]) begin
          mismatches++;
          if (mismatches <= 4)
            report_error($sformatf("state read lane %0d address %0d: %016h, written %016h", lane, address + j,
                                   words[j], state_shadow[lane * 256 + address + j]));
        end
    end
  endtask

  // rt_out_ready random and toggling
  task automatic test_ready();
    longint      cycles;
    logic [29:0] middle;
    logic [29:0] after;
    int          done_before;
    longint      first_transfer;
    longint      spike_rich;
    logic [29:0] word;
    int          reads;

    load_case(pick_case("burst"));
    configure_case("lane");
    watch_lane_order();
    spike_rich = 0;
    for (int step = 0; step < steps; step++) begin
      if (spike_count[step] < 64) begin
        // keep to random ready on the quiet timesteps
        ready_mode = ReadyRandom;
        ready_percent = 50;
        run_case_step(step, 1, 0, cycles);
        continue;
      end
      spike_rich++;

      // a status read while spikes wait: the status flit must pass them
      $display("[%0d] %s timestep %0d: status read while spikes wait", cycle, case_name, step);
      done_before = done_count;
      queue_case_beats(step);
      wait_prefill();
      expect_case_spikes(step);
      ready_mode = ReadyLow;
      pulse_start();
      for (int waited = 0; !(rt_out_valid === 1'b1); waited++) begin
        @(negedge clk);
        if (waited > 20000)
          fatal("no spike flit within 20000 cycles");
      end
      wait_cycles(40);
      status_words.delete();
      first_transfer = out_transfers;
      push_flit(make_header(OpStatusRead, 0, 0, 0, 1), StatusHeader);
      wait_rt_in_idle();
      wait_cycles(16);
      ready_mode = ReadyToggle;
      set_wait(20000);
      while (status_words.size() == 0)
        check_wait("a status flit behind waiting spikes");
      middle = status_words.pop_front();
      $display("[%0d] status flit left as flit %0d after ready rose", cycle, status_transfer - first_transfer);
      a_status_first: assert (status_transfer - first_transfer <= 2)
        else report_error($sformatf("status flit left as flit %0d after ready rose, behind waiting spikes",
                                    status_transfer - first_transfer));
      a_running: assert ((middle & Running) != 0)
        else report_error($sformatf("status %05h read during a timestep does not show running", middle));
      ready_mode = step % 2 == 1 ? ReadyToggle : ReadyRandom;
      ready_percent = 30;
      // Status flits must not change whose turn it is. Read the status again
      // as soon as each flit arrives, and keep the flags of every read for the
      // check below.
      reads = 0;
      set_wait(100_000);
      while (done_count == done_before) begin
        read_status(word);
        middle |= word & StickyFlags;
        reads++;
        check_wait("ts_done of the burst timestep");
      end
      $display("[%0d] %0d status reads while the spikes left", cycle, reads);
      read_status(after);
      a_status_union: assert (((middle | after) & StickyFlags) == (case_status(step) & StickyFlags)
                              && (after & ~StickyFlags) == (30'(lanes) << 16))
        else report_error($sformatf("timestep %0d: status %05h during and %05h after, expected flags %05h", step,
                                    middle, after, case_status(step)));
      $display("[%0d] %s timestep %0d: %0d cycles, %0d spikes, ready %s", cycle, case_name, step,
               done_edge - start_edge, spikes_seen, step % 2 == 1 ? "toggling" : "random 30%");
      report_lane_order();
    end
    lanes_in_step = 0;
    if (spike_rich == 0)
      report_error($sformatf("case %s has no timestep with 64 spikes for the status order check", case_name));
    ready_mode = ReadyToggle;
    check_case_state();

    // a second case with ready toggling every cycle from the start
    reset_engine(2);
    expect_status(0, "after reset");
    ready_mode = ReadyToggle;
    run_case(pick_case("smoke"), "broadcast");
    ready_mode = ReadyHigh;

    reset_engine(2);
    expect_status(0, "after reset");
    test_done_timing();
  endtask

  // ts_done against the last spike flit and a waiting status flit, with the
  // tail case: two spikes from the last neuron of each lane, then a timestep
  // without spikes. The lanes run the echo program of at most 9 microwords,
  // so they finish within 256 x 9 cycles and the pipeline fill.
  localparam int TailCycles = 2 * 256 * 9;

  task automatic test_done_timing();
    logic [29:0] word;
    int          done_before;

    load_case("tail");
    if (steps != 2 || spike_count[1] != 0)
      fatal($sformatf("case %s must have 2 timesteps, the second without spikes", case_name));
    configure_case("lane");

    $display("[%0d] %s timestep 0: spikes held until the lanes have finished", cycle, case_name);
    done_before = done_count;
    queue_case_beats(0);
    wait_prefill();
    expect_case_spikes(0);
    ready_mode = ReadyLow;
    pulse_start();
    wait_cycles(TailCycles);
    a_spike_waits: assert (rt_out_valid === 1'b1 && done_count == done_before)
      else report_error("no spike flit waiting at the end of the tail timestep");
    ready_mode = ReadyRandom;
    ready_percent = 50;
    wait_done(done_before);
    ready_mode = ReadyHigh;
    a_done_after_spike: assert (done_edge == spike_edge + 2)
      else report_error($sformatf("ts_done sampled %0d edges after the last spike flit, expected 2",
                                  done_edge - spike_edge));
    read_status(word);
    check_case_status(0, word, 0);
    $display("[%0d] %s timestep 0: ts_done %0d edges after the last spike flit", cycle, case_name,
             done_edge - spike_edge);

    $display("[%0d] %s timestep 1: a status flit waits while the lanes finish", cycle, case_name);
    done_before = done_count;
    queue_case_beats(1);
    wait_prefill();
    expect_case_spikes(1);
    ready_mode = ReadyLow;
    pulse_start();
    wait_cycles(100);
    status_words.delete();
    push_flit(make_header(OpStatusRead, 0, 0, 0, 1), StatusHeader);
    wait_rt_in_idle();
    set_wait(TailCycles);
    while (done_count == done_before)
      check_wait("ts_done while a status flit waits");
    a_status_waits: assert (rt_out_valid === 1'b1 && status_words.size() == 0)
      else report_error("the status flit did not wait in the outbound register");
    ready_mode = ReadyHigh;
    set_wait(100);
    while (status_words.size() == 0)
      check_wait("the waiting status flit");
    word = status_words.pop_front();
    a_waiting_running: assert ((word & Running) != 0)
      else report_error($sformatf("status %05h read during the timestep does not show running", word));
    read_status(word);
    check_case_status(1, word, 0);
    $display("[%0d] %s timestep 1: ts_done with the status flit waiting", cycle, case_name);
    check_case_state();
  endtask

  // Spike FIFO high-water stalls from short gaps in rt_out_ready
  task automatic test_stalls();
    longint cycles;
    pulse_lows = '{1, 2, 5};
    ready_mode = ReadyPulses;
    $display("[%0d] ready low for 1, 2 or 5 cycles between single ready cycles", cycle);
    load_case(pick_case("burst"));
    configure_case("lane");
    watch_lane_order();
    for (int step = 0; step < steps; step++)
      run_case_step(step, 1, 0, cycles);
    lanes_in_step = 0;
    check_case_state();

    // The workload spikes about once in 17 cycles, too rarely to fill the
    // FIFOs with short gaps alone. Long gaps keep them at the mark, and each
    // short gap then releases the stall for a few cycles at a varied point of
    // the programs.
    reset_engine(1);
    expect_status(0, "after reset");
    pulse_lows = '{1, 2, 5, 60, 60};
    $display("[%0d] ready low for 1, 2, 5 or 60 cycles", cycle);
    run_case("workload", "broadcast");
    ready_mode = ReadyHigh;
  endtask

  // ts_start against packets, responses and running timesteps
  task automatic test_start();
    logic [63:0] words[$];
    logic [31:0] microwords[$];
    logic [31:0] garbage[$];
    logic [29:0] middle;
    logic [29:0] after;
    longint      cycles;
    int          done_before;
    int          taken;
    longint      packet_end;

    load_case(pick_case("sigma_delta"));
    if (steps < 4)
      fatal($sformatf("case %s has %0d timesteps, the start test needs 4", case_name, steps));
    configure_case("lane");
    for (int i = 0; i < 256; i++)
      garbage.push_back(32'hD000_0000);

    // timestep 0: ts_start during a read response, and again while held
    $display("[%0d] timestep 0: ts_start during a read response", cycle);
    done_before = done_count;
    queue_case_beats(0);
    wait_prefill();
    expect_case_spikes(0);
    ready_mode = ReadyRandom;
    ready_percent = 10;
    taken = responses_done;
    response_words.delete();
    push_flit(make_header(OpStateRead, 0, 1, 0, 256), ReadHeader);
    set_wait(2000);
    while (response_flits_left == 0)
      check_wait("a read response header");
    wait_cycles(20);
    pulse_start();
    wait_cycles(40);
    pulse_start(0);
    if (response_flits_left == 0)
      fatal("the read response ended before the second ts_start");
    set_wait(20000);
    while (responses_done == taken)
      check_wait("the end of a read response");
    ready_mode = ReadyHigh;
    words = response_words;
    foreach (words[i])
      if (words[i] != state_init_mem[256 + i])
        report_error($sformatf("read during held start: lane 1 word %0d is %016h, written %016h", i, words[i],
                               state_init_mem[256 + i]));
    wait_done(done_before);
    a_held_response: assert (done_edge - response_end_edge >= 256)
      else report_error($sformatf("ts_done %0d cycles after the response ended: the timestep did not wait",
                                  done_edge - response_end_edge));
    read_status(after);
    check_case_status(0, after, StartDropped);
    $display("[%0d] timestep 0: ts_done %0d cycles after the response, status %05h", cycle,
             done_edge - response_end_edge, after);

    // timestep 1: ts_start in the middle of a microcode packet that the
    // timestep needs
    $display("[%0d] timestep 1: ts_start during a microcode packet", cycle);
    send_microcode(0, lanes - 1, 0, garbage);
    wait_rt_in_idle();
    done_before = done_count;
    queue_case_beats(1);
    wait_prefill();
    expect_case_spikes(1);
    microwords.delete();
    for (int i = 0; i < 256; i++)
      microwords.push_back(ucode_mem[(lanes - 1) * 256 + i]);
    // with gaps of up to 8 cycles the rest of the packet outlasts a timestep
    rt_in_gap_max = 8;
    taken = rt_in_taken;
    send_microcode(0, lanes - 1, 0, microwords);
    set_wait(2000);
    while (rt_in_taken < taken + 3)
      check_wait("part of a microcode write");
    pulse_start();
    wait_rt_in_idle();
    packet_end = rt_in_taken_edge;
    rt_in_gap_max = 0;
    wait_done(done_before);
    a_held_packet: assert (done_edge - packet_end >= 256)
      else report_error($sformatf("ts_done %0d cycles after the packet ended: the timestep did not wait",
                                  done_edge - packet_end));
    read_status(after);
    check_case_status(1, after, 0);
    $display("[%0d] timestep 1: ts_done %0d cycles after the packet, status %05h", cycle,
             done_edge - packet_end, after);

    // timestep 2: a header and ts_start at the same edge
    $display("[%0d] timestep 2: a microcode header at the edge of ts_start", cycle);
    send_microcode(0, 1, 0, garbage);
    wait_rt_in_idle();
    done_before = done_count;
    queue_case_beats(2);
    wait_prefill();
    expect_case_spikes(2);
    microwords.delete();
    for (int i = 0; i < 256; i++)
      microwords.push_back(ucode_mem[256 + i]);
    rt_in_gap_max = 8;
    step_open = 1;
    spikes_seen = 0;
    send_microcode(0, 1, 0, microwords, 1);
    wait_rt_in_idle();
    packet_end = rt_in_taken_edge;
    rt_in_gap_max = 0;
    a_same_edge: assert (start_edge == start_flit_edge)
      else report_error($sformatf("bench: header taken at edge %0d, ts_start at %0d", start_flit_edge, start_edge));
    wait_done(done_before);
    a_header_first: assert (done_edge - packet_end >= 256)
      else report_error($sformatf("ts_done %0d cycles after the packet ended: the header did not go first",
                                  done_edge - packet_end));
    read_status(after);
    check_case_status(2, after, 0);
    $display("[%0d] timestep 2: ts_done %0d cycles after the packet, status %05h", cycle,
             done_edge - packet_end, after);

    for (int step = 3; step < steps - 1; step++)
      run_case_step(step, 1, 0, cycles);

    // last timestep: status read, ts_start and a state write while it runs
    $display("[%0d] timestep %0d: status read, ts_start and a state write during the timestep", cycle,
             steps - 1);
    done_before = done_count;
    queue_case_beats(steps - 1);
    wait_prefill();
    expect_case_spikes(steps - 1);
    pulse_start();
    wait_cycles(60);
    read_status(middle);
    a_middle_running: assert ((middle & (Running | StartPending)) == Running)
      else report_error($sformatf("status %05h during a timestep, expected running", middle));
    pulse_start(0);
    words.delete();
    for (int i = 0; i < 6; i++) begin
      words.push_back(random_word());
      replaced_state[250 + i] = words[i];
    end
    taken = rt_in_taken;
    send_state(0, 0, 250, words);
    set_wait(20000);
    while (rt_in_taken == taken && done_count == done_before)
      check_wait("a state write header during a timestep");
    a_header_taken: assert (done_count == done_before)
      else report_error("a state write header during a timestep was not taken before ts_done");
    wait_done(done_before);
    wait_rt_in_idle();
    read_status(after);
    a_last_status: assert (((middle | after) & StickyFlags) == ((case_status(steps - 1) | StartDropped) & StickyFlags)
                           && (after & ~StickyFlags) == (30'(lanes) << 16))
      else report_error($sformatf("timestep %0d: status %05h during and %05h after, expected flags %05h", steps - 1,
                                  middle, after, case_status(steps - 1) | StartDropped));
    check_case_state();
  endtask

  // A held ts_start against packets that follow back to back. The start
  // must fire in the first cycle with no packet open, and a header taken
  // from then on waits with rt_in_ready low until ts_done.
  localparam longint HeldWindow = 12;

  // Check that the header taken last waits until ts_done and that the
  // timestep ran from the edge given, then let the packets behind it in
  task automatic check_held_header(int done_before, int taken, longint from_edge, longint reference,
                                   string what);
    bit reported = 0;
    set_wait(20000);
    while (done_count == done_before) begin
      a_held_ready: assert (reported || (rt_in_ready !== 1'b1 && rt_in_taken == taken))
        else begin
          report_error($sformatf("%s: rt_in_ready high or %0d more flits taken before ts_done", what,
                                 rt_in_taken - taken));
          reported = 1;
        end
      check_wait($sformatf("ts_done after %s", what));
    end
    a_held_start: assert (done_edge - from_edge >= reference - HeldWindow
                          && done_edge - from_edge <= reference + HeldWindow)
      else report_error($sformatf("%s: ts_done %0d cycles after edge %0d, a timestep takes about %0d", what,
                                  done_edge - from_edge, from_edge, reference));
    $display("[%0d] %s: ts_done %0d cycles after edge %0d, header held until then", cycle, what,
             done_edge - from_edge, from_edge);
    wait_rt_in_idle();
  endtask

  // Wait for a number of flits taken, return the edge of the last one
  task automatic wait_taken(int count, output longint taken_edge);
    set_wait(20000);
    while (rt_in_taken < count)
      check_wait($sformatf("%0d flits taken", count));
    taken_edge = rt_in_taken_edge;
  endtask

  task automatic open_step(int step);
    queue_case_beats(step);
    wait_prefill();
    expect_case_spikes(step);
  endtask

  task automatic test_held_start();
    logic [63:0] stored[$];
    logic [63:0] words[$];
    logic [15:0] entries[$];
    logic [29:0] after;
    longint      reference;
    longint      cycles;
    longint      packet_end;
    longint      header_edge;
    int          done_before;
    int          taken;
    int          address;
    int          final_step;

    load_case(pick_case("sigma_delta"));
    if (steps < 4)
      fatal($sformatf("case %s has %0d timesteps, the held start test needs 4", case_name, steps));
    configure_case("lane");
    final_step = steps - 1;
    for (int i = 0; i < 4; i++)
      entries.push_back(table_mem[i]);

    // timestep 0: the length of a timestep started on an idle engine
    run_case_step(0, 1, 0, reference);

    // timestep 1: ts_start during a read response, a table write behind it
    $display("[%0d] timestep 1: ts_start during a read response, a table write queued behind it", cycle);
    done_before = done_count;
    open_step(1);
    taken = responses_done;
    push_flit(make_header(OpStateRead, 0, 1, 0, 256), ReadHeader);
    send_table(0, 0, 0, entries);
    set_wait(2000);
    while (response_flits_left == 0)
      check_wait("a read response header");
    pulse_start();
    set_wait(20000);
    while (responses_done == taken)
      check_wait("the end of a read response");
    wait_taken(rt_in_taken + 1, header_edge);
    a_after_response: assert (header_edge > response_end_edge)
      else report_error("table header taken before the read response ended");
    check_held_header(done_before, rt_in_taken, response_end_edge, reference, "header after a read response");
    read_status(after);
    check_case_status(1, after, 0);

    // timestep 2: ts_start with a reserved header, a table write behind it
    $display("[%0d] timestep 2: ts_start at the edge of a reserved header, a table write queued behind it", cycle);
    done_before = done_count;
    open_step(2);
    step_open = 1;
    spikes_seen = 0;
    clear_lane_order();
    taken = rt_in_taken;
    push_flit(make_header(3'b110, 0, 0, 0, 1), PlainFlit, 1);
    send_table(0, 0, 0, entries);
    wait_taken(taken + 2, header_edge);
    check_held_header(done_before, taken + 2, start_flit_edge, reference, "header after a reserved packet");
    read_status(after);
    check_case_status(2, after, BadPacket);

    for (int step = 3; step < final_step; step++)
      run_case_step(step, 1, 0, cycles);

    // Last timestep: twelve state writes back to back, ts_start in the
    // first. Its two words are the ones stored now, on neurons that the
    // timestep changes, so the first write must land before the timestep
    // and the other eleven after it.
    $display("[%0d] timestep %0d: ts_start during the first of twelve state writes", cycle, final_step);
    read_state(0, 0, 256, stored);
    address = -1;
    for (int i = 0; i < 255 && address < 0; i++)
      if (stored[i] != state_final_mem[i] && stored[i + 1] != state_final_mem[i + 1])
        address = i;
    if (address < 0)
      fatal($sformatf("case %s: no two neighbouring neurons of lane 0 change in timestep %0d", case_name, final_step));
    done_before = done_count;
    open_step(final_step);
    step_open = 1;
    spikes_seen = 0;
    clear_lane_order();
    taken = rt_in_taken;
    push_flit(make_header(OpState, 0, 0, address, 2));
    push_flit(stored[address][31:0]);
    push_flit(stored[address][63:32], PlainFlit, 1);
    push_flit(stored[address + 1][31:0]);
    push_flit(stored[address + 1][63:32]);
    for (int packet = 1; packet < 12; packet++) begin
      int lane = packet % lanes;
      int start = (address + 2 * packet + 2) % 256;
      words.delete();
      for (int i = 0; i < 2; i++) begin
        words.push_back(random_word());
        replaced_state[lane * 256 + ((start + i) % 256)] = words[i];
      end
      send_state(0, lane, start, words);
    end
    wait_taken(taken + 5, packet_end);
    wait_taken(taken + 6, header_edge);
    a_back_to_back: assert (header_edge == packet_end + 1)
      else report_error($sformatf("bench: second header taken at edge %0d, first packet ended at %0d", header_edge,
                                  packet_end));
    check_held_header(done_before, taken + 6, packet_end, reference, "second of twelve state writes");
    read_status(after);
    check_case_status(final_step, after, 0);
    check_case_state();
  endtask

  task automatic test_beats();
    header_noise = 1;
    run_case(pick_case("beats_missing"), "lane");

    // every outcome of the index check in every lane, with gaps in the
    // stream so that the input FIFOs run empty
    reset_engine(3);
    expect_status(0, "after reset");
    syn_gap_max = 2;
    run_case("beats_lanes", "broadcast");
  endtask

  // Resets in every phase, with the bench programs
  task automatic test_reset();
    logic [63:0] states[$];
    logic [15:0] entries[$];
    logic [29:0] word;
    int          done_before;
    int          taken;
    int          spikes_before;

    $display("[%0d] bench programs, model table pointing at 0x40", cycle);
    load_bench_programs();
    for (int i = 0; i < 4; i++)
      entries.push_back(16'h0040);
    send_table(1, 0, 0, entries);
    for (int lane = 0; lane < lanes; lane++) begin
      states.delete();
      for (int i = 0; i < 256; i++)
        states.push_back(random_word());
      send_state(0, lane, 0, states);
    end
    wait_rt_in_idle();
    run_bench_step(8'h40, "offset program by the model table");
    check_bench_state("offset program by the model table");

    $display("[%0d] reset in the middle of a state write, a new packet offered as reset ends", cycle);
    push_flit({3'b111, 29'b0});
    wait_rt_in_idle();
    taken = rt_in_taken;
    push_flit(make_header(OpState, 0, 1, 0, 16));
    for (int i = 0; i < 32; i++)
      push_flit($urandom);
    set_wait(1000);
    while (rt_in_taken < taken + 7)
      check_wait("part of a state write");
    states.delete();
    for (int i = 0; i < 16; i++)
      states.push_back(random_word());
    staging = 1;
    send_state(0, 1, 0, states);
    staging = 0;
    reset_engine(1);
    stream_sequence = 0;
    wait_rt_in_idle();
    expect_status(0, "after reset: bad_packet cleared");
    check_state_reads('{1, 0, 256, 0, 0, 256});

    $display("[%0d] reset during a read response", cycle);
    ready_mode = ReadyRandom;
    ready_percent = 40;
    push_flit(make_header(OpStateRead, 0, lanes - 1, 0, 256), ReadHeader);
    set_wait(2000);
    while (response_words.size() < 50)
      check_wait("part of a read response");
    reset_engine(2);
    ready_mode = ReadyHigh;
    expect_silence(100, "after a cut read response");
    expect_status(0, "after a cut read response");
    check_state_reads('{lanes - 1, 100, 20});

    $display("[%0d] ts_start at every edge of a reset is ignored, flits offered during the reset", cycle);
    stream_sequence = 0;
    make_bench_step(8'h00);
    staged_beats = bench_beats;
    status_words.delete();
    staging = 1;
    push_flit(make_header(OpStatusRead, 0, 0, 0, 1), StatusHeader);
    staging = 0;
    reset_engine(4, 0, 1, 2);
    done_before = done_count;
    spikes_before = spikes_total;
    set_wait(2000);
    while (status_words.size() == 0)
      check_wait("a status flit");
    word = status_words.pop_front();
    a_offered_in_reset: assert (word == (30'(lanes) << 16))
      else report_error($sformatf("status %05h for a read offered during reset, expected %05h", word,
                                  30'(lanes) << 16));
    wait_cycles(400);
    a_no_start: assert (done_count == done_before && spikes_total == spikes_before)
      else report_error("a ts_start during reset started a timestep");
    expect_status(0, "after ts_start during reset");
    // the model table is clear now, so every neuron runs the program at 0
    expect_bench_spikes();
    pulse_start();
    wait_done(done_before);
    stream_sequence = 1;
    expect_status(0, "echo program after reset");
    check_bench_state("echo program after reset");

    $display("[%0d] reset in the middle of a timestep", cycle);
    done_before = done_count;
    run_bench_start();
    wait_cycles(600);
    if (done_count != done_before)
      fatal("the timestep ended before the reset");
    reset_engine(1);
    stream_sequence = 0;
    expect_silence(100, "after a reset in the middle of a timestep");
    check_bench_state("state after a reset in the middle of a timestep", 1);
    expect_status(0, "after a reset in the middle of a timestep");

    // a clean timestep from sequence 0 index 0, started at the edge where a
    // reset ends, with the beats and a status read offered in the first cycle
    // after it
    $display("[%0d] timestep started at the edge where reset ends", cycle);
    make_bench_step(8'h00);
    staged_beats = bench_beats;
    status_words.delete();
    staging = 1;
    push_flit(make_header(OpStatusRead, 0, 0, 0, 1), StatusHeader);
    staging = 0;
    reset_engine(1, 1);
    expect_bench_spikes();
    done_before = done_count;
    set_wait(2000);
    while (status_words.size() == 0)
      check_wait("a status flit");
    word = status_words.pop_front();
    a_started: assert (word == (Running | (30'(lanes) << 16)))
      else report_error($sformatf("status %05h after a start at the end of reset, expected running", word));
    wait_done(done_before);
    stream_sequence = 1;
    expect_status(0, "timestep started as reset ends");
    check_bench_state("timestep started as reset ends");

    // slow the router so that some stores land, then hold it off until the
    // spike FIFOs stall the lanes
    $display("[%0d] reset during a stall", cycle);
    done_before = done_count;
    ready_mode = ReadyRandom;
    ready_percent = 15;
    run_bench_start();
    wait_cycles(500);
    ready_mode = ReadyLow;
    wait_cycles(300);
    a_stalled: assert (done_count == done_before)
      else report_error("timestep ended with rt_out_ready low");
    reset_engine(3);
    ready_mode = ReadyHigh;
    stream_sequence = 0;
    expect_silence(200, "spike FIFOs after a reset during a stall");
    check_bench_state("state after a reset during a stall", 1);
    expect_status(0, "after a reset during a stall");
    run_bench_step(8'h00, "timestep after a reset during a stall");
    check_bench_state("timestep after a reset during a stall");

    test_carry(3, 1);
    test_carry(1, 3);
  endtask

  // Register files and accumulators across resets
  //   set at 0x80:  ld r7, input; mac.set r7, -21845; end
  //   read at 0xc0: wb r6, 12; wb r5, 23; emit r5; st r7, r6; end
  // Every beat of a lane carries the same input, so every thread of the lane
  // ends the set timestep with the same r7 and accumulator. The read program
  // uses both without writing them, which only a kept value makes defined.

  localparam logic [31:0] CarrySetProgram [3] = '{32'h80E3_0000, 32'h1F02_AAAB, 32'hD000_0000};
  localparam logic [31:0] CarryReadProgram [5] = '{32'h20CC_0000, 32'h20B7_0000, 32'hC500_0000, 32'h9700_0006,
                                                    32'hD000_0000};
  localparam longint CarryFactor = -21845;

  logic [23:0] carry_input [MaxLanes];

  // Point every neuron at 'start' through entry 'entry', whose first neuron
  // is 0. The entries below it point at the echo program at 0x00 and are
  // shadowed, and the ones above it start later with the same address.
  task automatic point_table(logic [7:0] start, int entry);
    logic [15:0] entries[$];
    for (int i = 0; i < 4; i++)
      if (i < entry)
        entries.push_back(16'h0000);
      else if (i == entry)
        entries.push_back({8'h00, start});
      else
        entries.push_back({8'(64 * i), start});
    send_table(1, 0, 0, entries);
    wait_rt_in_idle();
  endtask

  // One timestep of beats, each lane's inputs all carry_input when 'fixed'
  task automatic queue_carry_beats(bit fixed);
    for (int index = 0; index < 256; index++)
      for (int lane = 0; lane < lanes; lane++)
        syn_queue.push_back({11'($urandom), 1'b0, 2'(stream_sequence), 2'(lane), 8'(index),
                             fixed ? carry_input[lane] : 24'($urandom)});
    for (int lane = 0; lane < lanes; lane++)
      syn_queue.push_back({11'b0, 1'b1, 2'(stream_sequence), 2'(lane), 8'b0, 24'b0});
  endtask

  // spikes of the read program: round(acc, 23) of the lane's accumulator
  task automatic expect_carry_spikes();
    clear_expected();
    for (int lane = 0; lane < lanes; lane++) begin
      longint accumulator = longint'($signed(carry_input[lane])) * CarryFactor;
      for (int index = 0; index < 256; index++)
        expect_spike(lane * 256 + index, saturate16((accumulator + (64'sd1 <<< 22)) >>> 23));
    end
  endtask

  task automatic test_carry(int low_cycles, int first_entry);
    logic [31:0] words[$];
    logic [63:0] states[$];
    int          done_before;
    int          mismatches = 0;

    $display("[%0d] registers and accumulators across resets of %0d cycles", cycle, low_cycles);
    foreach (CarrySetProgram[i])
      words.push_back(CarrySetProgram[i]);
    send_microcode(1, 0, 'h80, words);
    words.delete();
    foreach (CarryReadProgram[i])
      words.push_back(CarryReadProgram[i]);
    send_microcode(1, 0, 'hC0, words);
    point_table(8'h80, first_entry);

    // set r7 and the accumulator of every thread
    for (int lane = 0; lane < lanes; lane++)
      carry_input[lane] = 24'($urandom_range(2_000_000, 0)) - 24'd1_000_000;
    done_before = done_count;
    clear_expected();
    queue_carry_beats(1);
    wait_prefill();
    pulse_start();
    wait_done(done_before);
    stream_sequence = (stream_sequence + 1) % 4;
    expect_status(0, "set timestep");

    // reset with the lanes idle
    wait_cycles($urandom_range(20, 1));
    reset_engine(low_cycles);
    stream_sequence = 0;
    expect_status(0, "after a reset between timesteps");

    // reset in the middle of a timestep of the read program
    point_table(8'hC0, first_entry % 3 + 1);
    done_before = done_count;
    expect_carry_spikes();
    queue_carry_beats(0);
    wait_prefill();
    pulse_start();
    wait_cycles($urandom_range(1100, 60));
    if (done_count != done_before)
      fatal("the read timestep ended before the reset");
    reset_engine(low_cycles);
    stream_sequence = 0;
    expect_status(0, "after a reset in the middle of the read timestep");

    // the read program stores r7 and the accumulator of every thread
    point_table(8'hC0, (first_entry + 1) % 3 + 1);
    done_before = done_count;
    expect_carry_spikes();
    queue_carry_beats(0);
    wait_prefill();
    pulse_start();
    wait_done(done_before);
    stream_sequence = 1;
    expect_status(0, "read timestep");
    for (int lane = 0; lane < lanes; lane++) begin
      longint      accumulator = longint'($signed(carry_input[lane])) * CarryFactor;
      logic [63:0] expected = {16'b0, saturate24((accumulator + 64'sd2048) >>> 12), carry_input[lane]};
      read_state(lane, 0, 256, states);
      foreach (states[i])
        if (states[i] != expected) begin
          mismatches++;
          if (mismatches <= 8)
            report_error($sformatf("r7 and accumulator after reset: state of neuron %0d is %016h, expected %016h",
                                   lane * 256 + i, states[i], expected));
        end
    end
    $display("[%0d] r7 and accumulators kept by every thread through the resets, %0d state words differ", cycle,
             mismatches);
  endtask

  // Start a bench-program timestep at 0 without waiting for it
  task automatic run_bench_start();
    make_bench_step(8'h00);
    expect_bench_spikes();
    send_bench_beats();
    wait_prefill();
    pulse_start();
  endtask

  // Workload with gaps in the synapse stream and the router's packets
  task automatic test_gaps();
    longint      cycles;
    logic [29:0] middle;
    logic [29:0] after;
    int          done_before;
    syn_gap_max = 6;
    rt_in_gap_max = 3;
    header_noise = 1;
    load_case(pick_case("workload"));
    configure_case("mixed");
    for (int step = 0; step < steps; step++) begin
      done_before = done_count;
      queue_case_beats(step);
      expect_case_spikes(step);
      pulse_start();
      wait_cycles(300 + 500 * step);
      read_status(middle);
      wait_done(done_before);
      read_status(after);
      a_gap_status: assert (((middle | after) & StickyFlags) == (case_status(step) & StickyFlags)
                            && (after & ~StickyFlags) == (30'(lanes) << 16))
        else report_error($sformatf("timestep %0d: status %05h during and %05h after, expected flags %05h", step,
                                    middle, after, case_status(step)));
      $display("[%0d] %s timestep %0d with gaps: %0d cycles, %0d spikes", cycle, case_name, step,
               done_edge - start_edge, spikes_seen);
    end
    check_case_state();
  endtask

  // Main

  initial begin
    logic [29:0] word;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("[0] neuron_engine_tb: test %s, seed %0d, cases in %s", test_name, seed, case_root);

    reset_engine(4);
    read_status(word);
    a_reset_status: assert (word == 30'(lanes) << 16)
      else report_error($sformatf("status after reset is %05h, expected %05h", word, 30'(lanes) << 16));
    $display("[%0d] reset done, %0d lanes", cycle, lanes);

    case (test_name)
      "workload": test_workload();
      "rf", "sigma_delta", "adaptive", "arith", "mixed", "smoke", "burst": test_model(test_name);
      "config": test_config();
      "ready": test_ready();
      "stalls": test_stalls();
      // The sign-off bench takes twelve runs at most, so the held start
      // follows the start test in its run, after a reset that takes the
      // timestep sequence back to 0
      "start": begin
        test_start();
        reset_engine(4);
        test_held_start();
      end
      "held_start": test_held_start();
      "beats": test_beats();
      "reset": test_reset();
      "gaps": test_gaps();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    a_idle: assert (!step_open && read_pending.size() == 0 && status_pending == 0 && response_flits_left == 0)
      else report_error("run ended with a timestep, read or status still open");
    finish_run();
  end

endmodule
