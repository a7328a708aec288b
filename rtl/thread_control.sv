// Thread control: slot counter, thread contexts and neuron allocation

module thread_control (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        stall,
  // timestep
  input  logic        start,
  input  logic        busy,
  output logic        all_given,
  output logic        any_active,
  // issue, thread one-hot
  output logic [7:0]  issue_thread,
  output logic        issue,
  output logic [7:0]  issue_address,
  // stage-2 context read
  input  logic [7:0]  s2_thread,
  output logic [15:0] s2_counter,
  output logic [7:0]  s2_neuron,
  // stage-4 context read
  input  logic [7:0]  s4_thread,
  output logic [23:0] s4_input,
  output logic [12:0] s4_flags,
  // stage 6
  input  logic        s6_valid,
  input  logic [7:0]  s6_thread,
  input  logic        s6_taken,
  input  logic [7:0]  s6_target,
  input  logic        s6_finish,
  input  logic        counter_write,
  input  logic [15:0] counter_data,
  output logic [7:0]  s6_neuron,
  // stage 7
  output logic        s7_valid,
  // allocation
  input  logic        head_take,
  input  logic        head_skip,
  input  logic [23:0] head_input,
  input  logic [12:0] head_flags,
  output logic        give_out,
  output logic [7:0]  next_neuron,
  // model table
  input  logic        table_write,
  input  logic [1:0]  table_index,
  input  logic [15:0] table_data
);

  // slot counter
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    if (reset)
      slot_q <= 3'd0;
    else if (!stall)
      slot_q <= slot_q + 3'd1;
  end

  always_comb begin
    for (int t = 0; t < 8; t++)
      issue_thread[t] = (slot_q == 3'(t));
  end

  // model table
  logic [15:0] table_entry [4];

  for (genvar k = 0; k < 4; k++) begin : g_table
    logic        entry_enable;
    logic        entry_clk;
    logic [15:0] entry_q;

    assign entry_enable = reset | (table_write & (table_index == 2'(k)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset)
        entry_q <= 16'd0;
      else
        entry_q <= table_data;
    end

    assign table_entry[k] = entry_q;
  end

  // allocation counter
  logic [7:0] next_neuron_q;
  logic       all_given_q;
  logic [7:0] start_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_neuron_q <= 8'd0;
      all_given_q <= 1'b0;
    end else if (start) begin
      all_given_q <= 1'b0;
    end else if (give_out) begin
      next_neuron_q <= next_neuron_q + 8'd1;
      all_given_q <= (next_neuron_q == 8'd255);
    end
  end

  assign next_neuron = next_neuron_q;
  assign all_given = all_given_q;

  // The table comparisons are registered, so that the start address is
  // ready right after each allocation. While busy the table is fixed and
  // the counter only counts up, so an entry is reached when the counter
  // passes the neuron before its first. The wrap after neuron 255 needs no
  // care: allocation stops there, and the idle cycle before the next
  // timestep compares again.
  logic [3:1] reached_q;

  for (genvar k = 1; k < 4; k++) begin : g_reached
    always_ff @(posedge clk) begin
      if (reset)
        reached_q[k] <= 1'b1;
      else if (table_write & (table_index == 2'(k)))
        reached_q[k] <= (next_neuron_q >= table_data[15:8]);
      else if (!busy)
        reached_q[k] <= (next_neuron_q >= table_entry[k][15:8]);
      else if (give_out & (next_neuron_q == table_entry[k][15:8] - 8'd1))
        reached_q[k] <= 1'b1;
    end
  end

  // start address: the highest entry whose first neuron is at most the next
  always_comb begin
    start_address = table_entry[0][7:0];
    if (reached_q[1])
      start_address = table_entry[1][7:0];
    if (reached_q[2])
      start_address = table_entry[2][7:0];
    if (reached_q[3])
      start_address = table_entry[3][7:0];
  end

  // stage 7
  logic       s7_valid_q;
  logic [7:0] s7_thread_q;
  logic       s7_finish_q;
  logic [7:0] s7_pc_q;
  logic [7:0] s6_pc;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      s7_valid_q <= 1'b0;
      s7_thread_q <= 8'b0000_0010;
    end else begin
      s7_valid_q <= s6_valid;
      s7_thread_q <= s6_thread;
    end
    s7_finish_q <= s6_finish;
    s7_pc_q <= s6_taken ? s6_target : s6_pc + 8'd1;
  end

  assign s7_valid = s7_valid_q;

  // thread contexts
  logic [7:0]  thread_active;
  logic [7:0]  thread_beat;
  logic [7:0]  thread_pc [8];
  logic [7:0]  thread_neuron [8];
  logic [23:0] thread_input [8];
  logic [12:0] thread_flags [8];
  logic [15:0] thread_counter [8];
  logic        free;
  logic        visit;
  logic        next_active;
  logic [7:0]  next_pc;

  // A thread is free after its END reaches stage 7, or when it has no
  // microword there and is idle.
  assign free = s7_valid_q ? s7_finish_q : !(|(thread_active & s7_thread_q));
  assign give_out = busy & !all_given_q & free & (head_take | head_skip) & !stall & !reset;

  // Every stage-7 visit of a running or free thread writes its context. A
  // free thread loads the next neuron's index and the head beat whether or
  // not it is given out, which is harmless while it stays idle, and a flag
  // tells whether the beat was taken. This keeps the late give-out and take
  // decisions off the wide multiplexers.
  assign visit = (s7_valid_q | free) & !stall & !reset;
  assign next_active = give_out | (s7_valid_q & !s7_finish_q);
  assign next_pc = give_out ? start_address : s7_pc_q;

  for (genvar t = 0; t < 8; t++) begin : g_thread
    logic        write7;
    logic        write6;
    logic        context_enable;
    logic        context_clk;
    logic        active_q;
    logic        beat_q;
    logic [7:0]  pc_q;
    logic [7:0]  neuron_q;
    logic [23:0] input_q;
    logic [12:0] flags_q;
    logic [15:0] counter_q;

    assign write7 = visit & s7_thread_q[t];
    assign write6 = counter_write & s6_thread[t];
    assign context_enable = reset | write7 | write6;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (context_enable),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (reset) begin
        active_q <= 1'b0;
        pc_q <= 8'd0;
      end else if (write7) begin
        active_q <= next_active;
        pc_q <= next_pc;
      end
      if (write7 & free) begin
        neuron_q <= next_neuron_q;
        beat_q <= head_take;
        input_q <= head_input;
        flags_q <= head_flags;
        counter_q <= 16'd0;
      end else if (write6) begin
        counter_q <= counter_data;
      end
    end

    assign thread_active[t] = active_q;
    assign thread_beat[t] = beat_q;
    assign thread_pc[t] = pc_q;
    assign thread_neuron[t] = neuron_q;
    assign thread_input[t] = input_q;
    assign thread_flags[t] = flags_q;
    assign thread_counter[t] = counter_q;
  end

  assign any_active = |thread_active;

  // issue and context reads, one AND-OR level each
  always_comb begin
    issue = 1'b0;
    issue_address = 8'd0;
    s2_counter = 16'd0;
    s2_neuron = 8'd0;
    s4_input = 24'd0;
    s4_flags = 13'd0;
    s6_neuron = 8'd0;
    s6_pc = 8'd0;
    for (int t = 0; t < 8; t++) begin
      issue = issue | (issue_thread[t] & thread_active[t]);
      issue_address = issue_address | ({8{issue_thread[t]}} & thread_pc[t]);
      s2_counter = s2_counter | ({16{s2_thread[t]}} & thread_counter[t]);
      s2_neuron = s2_neuron | ({8{s2_thread[t]}} & thread_neuron[t]);
      s4_input = s4_input | ({24{s4_thread[t] & thread_beat[t]}} & thread_input[t]);
      s4_flags = s4_flags | ({13{s4_thread[t] & thread_beat[t]}} & thread_flags[t]);
      s6_neuron = s6_neuron | ({8{s6_thread[t]}} & thread_neuron[t]);
      s6_pc = s6_pc | ({8{s6_thread[t]}} & thread_pc[t]);
    end
    issue = issue & !stall & !reset;
  end

endmodule
