// Neuron engine lane

module lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  // beats from synapse_ingress
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  output logic        beat_room,
  // timestep
  input  logic        start,
  output logic        busy,
  // stall from spike_egress
  input  logic        stall,
  // spike FIFO read side
  output logic        spike_valid,
  output logic [25:0] spike_data,
  input  logic        spike_pop,
  output logic        spike_high,
  // configuration access
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  // status pulses
  output logic        skipped,
  output logic        dropped
);

  // reset and stall registers
  logic reset_q;
  logic stall_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  // one clock gate per pipeline stage
  logic       stage_enable;
  logic [7:1] stage_clk;

  assign stage_enable = !stall_q | reset_q;

  for (genvar n = 1; n <= 7; n++) begin : g_stage
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[n])
    );
  end

  // stage registers, declared ahead of use
  logic        s1_valid_q;
  logic [7:0]  s1_thread_q;

  logic        s2_valid_q;
  logic [7:0]  s2_thread_q;
  logic [31:0] s2_word_q;

  logic        s3_valid_q;
  logic [7:0]  s3_thread_q;
  logic [23:0] s3_a_q;
  logic [23:0] s3_b_q;
  logic [15:0] s3_counter_q;
  logic [7:0]  s3_neuron_q;
  logic        s3_mac_q;
  logic        s3_mac_subtract_q;
  logic        s3_mac_fresh_q;
  logic        s3_load_state_q;
  logic        s3_store_q;
  logic [1:0]  s3_load_field_q;
  logic [7:0]  s3_take_q;
  logic        s3_alu_subtract_q;
  logic [4:0]  s3_shift_q;
  logic        s3_round_q;
  logic [3:0]  s3_branch_q;
  logic [7:0]  s3_target_q;
  logic        s3_write_register_q;
  logic [2:0]  s3_destination_q;
  logic        s3_write_counter_q;
  logic        s3_emit_q;
  logic        s3_finish_q;

  logic        s4_valid_q;
  logic [7:0]  s4_thread_q;
  logic [23:0] s4_a_q;
  logic [23:0] s4_b_q;
  logic [15:0] s4_counter_q;
  logic        s4_mac_q;
  logic [39:0] s4_acc_q;
  logic [1:0]  s4_load_field_q;
  logic [7:0]  s4_take_q;
  logic        s4_alu_subtract_q;
  logic [4:0]  s4_shift_q;
  logic        s4_round_q;
  logic [3:0]  s4_branch_q;
  logic [7:0]  s4_target_q;
  logic        s4_write_register_q;
  logic [2:0]  s4_destination_q;
  logic        s4_write_counter_q;
  logic        s4_emit_q;
  logic        s4_finish_q;

  logic        s5_valid_q;
  logic [7:0]  s5_thread_q;
  logic [39:0] s5_value_q;
  logic        s5_round_q;
  logic [3:0]  s5_branch_q;
  logic        s5_negative_q;
  logic        s5_counter_nonzero_q;
  logic [7:0]  s5_target_q;
  logic        s5_write_register_q;
  logic [2:0]  s5_destination_q;
  logic        s5_write_counter_q;
  logic        s5_emit_q;
  logic        s5_finish_q;

  logic        s6_valid_q;
  logic [7:0]  s6_thread_q;
  logic        s6_taken_q;
  logic [7:0]  s6_target_q;
  logic        s6_write_register_q;
  logic [2:0]  s6_destination_q;
  logic        s6_write_counter_q;
  logic        s6_emit_q;
  logic        s6_finish_q;

  // bits of the source and branch vectors
  localparam int TakeAccumulator = 0;
  localparam int TakeState = 1;
  localparam int TakeInput = 2;
  localparam int TakeFlags = 3;
  localparam int TakeA = 4;
  localparam int TakeSum = 5;
  localparam int TakeCountDown = 6;
  localparam int TakeImmediate = 7;
  localparam int BranchGe = 0;
  localparam int BranchLt = 1;
  localparam int Jump = 2;
  localparam int CountDown = 3;

  // thread control
  logic        busy_q;
  logic        begin_timestep;
  logic        all_given;
  logic        any_active;
  logic [7:0]  issue_thread;
  logic        issue;
  logic [7:0]  issue_address;
  logic [15:0] s2_counter;
  logic [7:0]  s2_neuron;
  logic [23:0] s4_input;
  logic [12:0] s4_flags;
  logic        counter_write;
  logic [15:0] counter_data;
  logic [7:0]  s6_neuron;
  logic        s7_valid;
  logic        head_take;
  logic        head_skip;
  logic [23:0] head_input;
  logic [12:0] head_flags;
  logic        give_out;
  logic [7:0]  next_neuron;
  logic        table_write;

  assign begin_timestep = start & !busy_q;
  assign table_write = cfg_valid & (cfg_op == 2'd3);

  thread_control u_threads (
    .clk           (clk),
    .stage_clk     (stage_clk[7]),
    .scan_en       (scan_en),
    .reset         (reset_q),
    .stall         (stall_q),
    .start         (begin_timestep),
    .busy          (busy_q),
    .all_given     (all_given),
    .any_active    (any_active),
    .issue_thread  (issue_thread),
    .issue         (issue),
    .issue_address (issue_address),
    .s2_thread     (s2_thread_q),
    .s2_counter    (s2_counter),
    .s2_neuron     (s2_neuron),
    .s4_thread     (s4_thread_q),
    .s4_input      (s4_input),
    .s4_flags      (s4_flags),
    .s6_valid      (s6_valid_q),
    .s6_thread     (s6_thread_q),
    .s6_taken      (s6_taken_q),
    .s6_target     (s6_target_q),
    .s6_finish     (s6_finish_q),
    .counter_write (counter_write),
    .counter_data  (counter_data),
    .s6_neuron     (s6_neuron),
    .s7_valid      (s7_valid),
    .head_take     (head_take),
    .head_skip     (head_skip),
    .head_input    (head_input),
    .head_flags    (head_flags),
    .give_out      (give_out),
    .next_neuron   (next_neuron),
    .table_write   (table_write),
    .table_index   (cfg_addr[1:0]),
    .table_data    (cfg_wdata[15:0])
  );

  // timestep
  logic pipeline_empty;

  assign pipeline_empty = !(s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | s5_valid_q | s6_valid_q | s7_valid);

  always_ff @(posedge clk) begin
    if (reset_q)
      busy_q <= 1'b0;
    else if (begin_timestep)
      busy_q <= 1'b1;
    else if (all_given & !any_active & pipeline_empty)
      busy_q <= 1'b0;
  end

  assign busy = busy_q;

  // microcode memory, from the issue stage while busy and from configuration otherwise
  logic        microcode_ce;
  logic        microcode_we;
  logic [7:0]  microcode_addr;
  logic [31:0] microcode_rdata;

  assign microcode_ce = busy_q ? issue : (cfg_valid & (cfg_op == 2'd0) & !reset_q);
  assign microcode_we = !busy_q & cfg_valid & (cfg_op == 2'd0);
  assign microcode_addr = busy_q ? issue_address : cfg_addr;

  microcode_ram u_microcode (
    .clk   (clk),
    .ce    (microcode_ce),
    .we    (microcode_we),
    .addr  (microcode_addr),
    .wdata (cfg_wdata[31:0]),
    .rdata (microcode_rdata)
  );

  // stage 0 to 1
  always_ff @(posedge stage_clk[1]) begin
    s1_valid_q <= issue;
    s1_thread_q <= reset_q ? 8'b1000_0000 : issue_thread;
  end

  // Hold a microword that returns in the first stalled cycle, and hand it
  // to stage 2 when the stall ends.
  logic        fetch_live_q;
  logic        fetch_held_q;
  logic [31:0] fetch_hold_q;

  logic        fetch_hold_clk;

  always_ff @(posedge clk) begin
    fetch_live_q <= issue;
    if (reset_q)
      fetch_held_q <= 1'b0;
    else if (stall_q & fetch_live_q)
      fetch_held_q <= 1'b1;
    else if (!stall_q)
      fetch_held_q <= 1'b0;
  end

  clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (stall_q & fetch_live_q),
    .scan_en   (scan_en),
    .gated_clk (fetch_hold_clk)
  );

  always_ff @(posedge fetch_hold_clk) begin
    fetch_hold_q <= microcode_rdata;
  end

  // stage 1 to 2
  always_ff @(posedge stage_clk[2]) begin
    s2_valid_q <= s1_valid_q & !reset_q;
    s2_thread_q <= reset_q ? 8'b0100_0000 : s1_thread_q;
    s2_word_q <= fetch_held_q ? fetch_hold_q : microcode_rdata;
  end

  // stage 2: decode and register reads
  logic        use_immediate;
  logic        zero_b;
  logic        mac;
  logic        mac_subtract;
  logic        mac_fresh;
  logic        load_state;
  logic        store;
  logic [1:0]  load_field;
  logic [7:0]  take;
  logic        alu_subtract;
  logic [4:0]  shift;
  logic        round;
  logic [3:0]  branch;
  logic        write_register;
  logic        write_counter;
  logic        emit;
  logic        finish;

  decode u_decode (
    .word             (s2_word_q),
    .use_immediate    (use_immediate),
    .zero_b           (zero_b),
    .mac              (mac),
    .mac_subtract     (mac_subtract),
    .mac_fresh        (mac_fresh),
    .load_state       (load_state),
    .store            (store),
    .load_field       (load_field),
    .take_accumulator (take[TakeAccumulator]),
    .take_state       (take[TakeState]),
    .take_input       (take[TakeInput]),
    .take_flags       (take[TakeFlags]),
    .take_a           (take[TakeA]),
    .take_sum         (take[TakeSum]),
    .take_count_down  (take[TakeCountDown]),
    .take_immediate   (take[TakeImmediate]),
    .alu_subtract     (alu_subtract),
    .shift            (shift),
    .round            (round),
    .branch_ge        (branch[BranchGe]),
    .branch_lt        (branch[BranchLt]),
    .jump             (branch[Jump]),
    .count_down       (branch[CountDown]),
    .write_register   (write_register),
    .write_counter    (write_counter),
    .emit             (emit),
    .finish           (finish)
  );

  logic [23:0] register_a;
  logic [23:0] register_b;
  logic [23:0] operand_b;
  logic        register_write;
  logic [23:0] register_data;

  register_file u_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_thread  (s2_thread_q),
    .read_a_index (s2_word_q[26:24]),
    .read_b_index (s2_word_q[2:0]),
    .read_a_data  (register_a),
    .read_b_data  (register_b),
    .write_enable (register_write),
    .write_thread (s6_thread_q),
    .write_index  (s6_destination_q),
    .write_data   (register_data)
  );

  // immediate select; MAC mode 3 multiplies by zero
  assign operand_b = zero_b ? 24'd0 : (use_immediate ? {{8{s2_word_q[15]}}, s2_word_q[15:0]} : register_b);

  // stage 2 to 3
  always_ff @(posedge stage_clk[3]) begin
    s3_valid_q <= s2_valid_q & !reset_q;
    s3_thread_q <= reset_q ? 8'b0010_0000 : s2_thread_q;
    s3_a_q <= register_a;
    s3_b_q <= operand_b;
    s3_counter_q <= s2_counter;
    s3_neuron_q <= s2_neuron;
    s3_mac_q <= mac;
    s3_mac_subtract_q <= mac_subtract;
    s3_mac_fresh_q <= mac_fresh;
    s3_load_state_q <= load_state;
    s3_store_q <= store;
    s3_load_field_q <= load_field;
    s3_take_q <= take;
    s3_alu_subtract_q <= alu_subtract;
    s3_shift_q <= shift;
    s3_round_q <= round;
    s3_branch_q <= branch;
    s3_target_q <= s2_word_q[23:16];
    s3_write_register_q <= write_register;
    s3_destination_q <= s2_word_q[23:21];
    s3_write_counter_q <= write_counter;
    s3_emit_q <= emit;
    s3_finish_q <= finish;
  end

  // stage 3: state memory access, from the configuration port while idle
  logic        state_pipe_ce;
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic        cfg_read;

  assign state_pipe_ce = s3_valid_q & (s3_load_state_q | s3_store_q) & !stall_q & !reset_q;
  assign cfg_read = !busy_q & cfg_valid & (cfg_op == 2'd2) & !reset_q;
  assign state_ce = busy_q ? state_pipe_ce : (cfg_valid & (cfg_op[1] ^ cfg_op[0]) & !reset_q);
  assign state_we = busy_q ? s3_store_q : (cfg_op == 2'd1);
  assign state_addr = busy_q ? s3_neuron_q : cfg_addr;
  assign state_wdata = busy_q ? {s3_counter_q, s3_b_q, s3_a_q} : cfg_wdata;

  state_ram u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // stage 3: Booth partial products, compression and the accumulator read
  logic        accumulator_write;
  logic [39:0] acc_read;

  assign accumulator_write = s4_valid_q & s4_mac_q & !stall_q & !reset_q;

  multiply_accumulate u_mac (
    .clk          (clk),
    .stage_clk    (stage_clk[4]),
    .scan_en      (scan_en),
    .multiplicand (s3_a_q),
    .multiplier   (s3_b_q[15:0]),
    .subtract     (s3_mac_subtract_q),
    .read_thread  (s3_thread_q),
    .read_value   (acc_read),
    .addend       (s4_acc_q),
    .write_thread (s4_thread_q),
    .write_enable (accumulator_write)
  );

  // stage 3 to 4
  always_ff @(posedge stage_clk[4]) begin
    s4_valid_q <= s3_valid_q & !reset_q;
    s4_thread_q <= reset_q ? 8'b0001_0000 : s3_thread_q;
    s4_a_q <= s3_a_q;
    s4_b_q <= s3_b_q;
    s4_counter_q <= s3_counter_q;
    s4_mac_q <= s3_mac_q;
    s4_acc_q <= s3_mac_fresh_q ? 40'd0 : acc_read;
    s4_load_field_q <= s3_load_field_q;
    s4_take_q <= s3_take_q;
    s4_alu_subtract_q <= s3_alu_subtract_q;
    s4_shift_q <= s3_shift_q;
    s4_round_q <= s3_round_q;
    s4_branch_q <= s3_branch_q;
    s4_target_q <= s3_target_q;
    s4_write_register_q <= s3_write_register_q;
    s4_destination_q <= s3_destination_q;
    s4_write_counter_q <= s3_write_counter_q;
    s4_emit_q <= s3_emit_q;
    s4_finish_q <= s3_finish_q;
  end

  // stage 4: add, compare and count down
  logic [24:0] sum;
  logic        negative;
  logic [15:0] counter_less_one;
  logic        counter_nonzero;

  arithmetic_unit u_alu (
    .operand_a        (s4_a_q),
    .operand_b        (s4_b_q),
    .subtract         (s4_alu_subtract_q),
    .sum              (sum),
    .negative         (negative),
    .counter          (s4_counter_q),
    .counter_less_one (counter_less_one),
    .counter_nonzero  (counter_nonzero)
  );

  // stage 4: state read data, held like the microword when stalled
  logic        state_live_q;
  logic        state_held_q;
  logic [23:0] state_hold_q;
  logic [23:0] state_field;
  logic [23:0] state_value;

  always_comb begin
    case (s4_load_field_q)
      2'd0:
        state_field = state_rdata[23:0];
      2'd1:
        state_field = state_rdata[47:24];
      default:
        state_field = {8'd0, state_rdata[63:48]};
    endcase
  end

  logic        state_hold_clk;

  always_ff @(posedge clk) begin
    state_live_q <= state_pipe_ce & !s3_store_q;
    if (reset_q)
      state_held_q <= 1'b0;
    else if (stall_q & state_live_q)
      state_held_q <= 1'b1;
    else if (!stall_q)
      state_held_q <= 1'b0;
  end

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (stall_q & state_live_q),
    .scan_en   (scan_en),
    .gated_clk (state_hold_clk)
  );

  always_ff @(posedge state_hold_clk) begin
    state_hold_q <= state_field;
  end

  assign state_value = state_held_q ? state_hold_q : state_field;

  // stage 4: shift of the accumulator (WB) or ra (ASR, EMIT)
  logic [39:0] shift_source;
  logic [39:0] shifted;
  logic        round_bit;

  assign shift_source = s4_take_q[TakeAccumulator] ? s4_acc_q : {{16{s4_a_q[23]}}, s4_a_q};

  // stage 4: result source
  logic [39:0] value;

  assign value = ({40{s4_take_q[TakeAccumulator] | s4_take_q[TakeA]}} & shifted)
               | ({40{s4_take_q[TakeState]}} & {{16{state_value[23]}}, state_value})
               | ({40{s4_take_q[TakeInput]}} & {{16{s4_input[23]}}, s4_input})
               | ({40{s4_take_q[TakeFlags]}} & {26'd0, s4_flags[12:2], 1'b0, s4_flags[1:0]})
               | ({40{s4_take_q[TakeSum]}} & {{15{sum[24]}}, sum})
               | ({40{s4_take_q[TakeCountDown]}} & {24'd0, counter_less_one})
               | ({40{s4_take_q[TakeImmediate]}} & {24'd0, s4_b_q[15:0]});

  // stage 4 to 5
  always_ff @(posedge stage_clk[5]) begin
    s5_valid_q <= s4_valid_q & !reset_q;
    s5_thread_q <= reset_q ? 8'b0000_1000 : s4_thread_q;
    s5_value_q <= value;
    s5_round_q <= s4_round_q & round_bit;
    s5_branch_q <= s4_branch_q;
    s5_negative_q <= negative;
    s5_counter_nonzero_q <= counter_nonzero;
    s5_target_q <= s4_target_q;
    s5_write_register_q <= s4_write_register_q;
    s5_destination_q <= s4_destination_q;
    s5_write_counter_q <= s4_write_counter_q & (!s4_branch_q[CountDown] | counter_nonzero);
    s5_emit_q <= s4_emit_q;
    s5_finish_q <= s4_finish_q;
  end

  // stage 5: round, branch condition
  logic        taken;
  logic [23:0] result;
  logic [15:0] payload;

  write_back u_wb (
    .stage_clk (stage_clk[6]),
    .source    (shift_source),
    .shift     (s4_shift_q),
    .shifted   (shifted),
    .round_bit (round_bit),
    .value     (s5_value_q),
    .round_up  (s5_round_q),
    .result    (result),
    .payload   (payload)
  );

  assign taken = (s5_branch_q[BranchGe] & !s5_negative_q)
               | (s5_branch_q[BranchLt] & s5_negative_q)
               | s5_branch_q[Jump]
               | (s5_branch_q[CountDown] & s5_counter_nonzero_q);

  // stage 5 to 6
  always_ff @(posedge stage_clk[6]) begin
    s6_valid_q <= s5_valid_q & !reset_q;
    s6_thread_q <= reset_q ? 8'b0000_0100 : s5_thread_q;
    s6_taken_q <= taken;
    s6_target_q <= s5_target_q;
    s6_write_register_q <= s5_write_register_q;
    s6_destination_q <= s5_destination_q;
    s6_write_counter_q <= s5_write_counter_q;
    s6_emit_q <= s5_emit_q;
    s6_finish_q <= s5_finish_q;
  end

  // stage 6: register, counter and spike writes
  logic spike_push;

  assign register_write = s6_valid_q & s6_write_register_q & !stall_q & !reset_q;
  assign register_data = result;
  // Counter values are below 2^16, so saturation leaves them alone.
  assign counter_data = result[15:0];
  assign counter_write = s6_valid_q & s6_write_counter_q & !stall_q & !reset_q;
  assign spike_push = s6_valid_q & s6_emit_q & !stall_q & !reset_q;

  logic [23:0] spike_head;

  spike_fifo u_spikes (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_q),
    .push      (spike_push),
    .push_data ({s6_neuron, payload}),
    .pop       (spike_pop),
    .valid     (spike_valid),
    .head      (spike_head),
    .high      (spike_high)
  );

  assign spike_data = {2'(LANE), spike_head};

  // input FIFO and index check
  input_fifo u_beats (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_q),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_room      (beat_room),
    .expected_index (next_neuron),
    .head_take      (head_take),
    .head_skip      (head_skip),
    .head_input     (head_input),
    .head_flags     (head_flags),
    .give_out       (give_out),
    .skipped        (skipped),
    .dropped        (dropped)
  );

  // configuration read
  logic        cfg_live_q;
  logic        cfg_rvalid_q;
  logic [63:0] cfg_rdata_q;

  logic        cfg_rdata_clk;

  always_ff @(posedge clk) begin
    cfg_live_q <= cfg_read;
    if (reset_q)
      cfg_rvalid_q <= 1'b0;
    else
      cfg_rvalid_q <= cfg_live_q;
  end

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_live_q),
    .scan_en   (scan_en),
    .gated_clk (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk) begin
    cfg_rdata_q <= state_rdata;
  end

  assign cfg_rvalid = cfg_rvalid_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
