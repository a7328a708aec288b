// Input FIFO with the beat index check

module input_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  // beats from the ingress
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  output logic        beat_room,
  // head against the next neuron to give out
  input  logic [7:0]  expected_index,
  output logic        head_take,
  output logic        head_skip,
  output logic [23:0] head_input,
  output logic [12:0] head_flags,
  input  logic        give_out,
  // status pulses
  output logic        skipped,
  output logic        dropped
);

  logic [7:0] write_q;
  logic [7:0] read_q;
  logic [3:0] count_q;
  logic [1:0] sequence_q;
  logic       room_q;
  logic       skipped_q;
  logic       dropped_q;

  // Beats are stored without the lane field: {flags, end, sequence, index, input}.
  logic [45:0] queue [8];
  logic [45:0] head;
  logic        push;
  logic        pop;

  assign push = beat_valid & (count_q != 4'd8);

  // entries, written at the one-hot write pointer, each behind its own gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [45:0] entry_q;

    assign entry_enable = push & write_q[i];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {beat_data[47:34], beat_data[31:0]};
    end

    assign queue[i] = entry_q;
  end

  // head at the one-hot read pointer
  always_comb begin
    head = 46'd0;
    for (int i = 0; i < 8; i++)
      head = head | ({46{read_q[i]}} & queue[i]);
  end

  // head fields
  logic [23:0] head_value;
  logic [7:0]  head_index;
  logic [1:0]  head_sequence;
  logic        head_end;
  logic [10:0] head_program_flags;

  assign head_value = head[23:0];
  assign head_index = head[31:24];
  assign head_sequence = head[33:32];
  assign head_end = head[34];
  assign head_program_flags = head[45:35];

  assign head_input = head_value;
  assign head_flags = {head_program_flags, head_sequence};

  // index check
  logic [1:0] distance;
  logic       filled;
  logic       current;
  logic       following;
  logic       stale;
  logic       behind;
  logic       ahead;
  logic       exact;
  logic       drop;

  assign filled = (count_q != 4'd0);
  assign distance = head_sequence - sequence_q;
  assign current = (distance == 2'd0);
  assign following = (distance == 2'd1);
  assign stale = distance[1];
  assign behind = current & !head_end & (head_index < expected_index);
  assign ahead = current & !head_end & (head_index > expected_index);
  assign exact = current & !head_end & (head_index == expected_index);

  assign head_take = filled & exact;
  assign head_skip = filled & (ahead | (current & head_end) | following);
  assign drop = filled & (behind | stale);

  // Behind and stale beats leave at one a cycle, whatever the threads do.
  assign pop = drop | (give_out & head_take);

  logic [3:0] count_next;

  assign count_next = count_q + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 8'd1;
      read_q <= 8'd1;
      count_q <= 4'd0;
      sequence_q <= 2'd0;
      room_q <= 1'b0;
      skipped_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (push)
        write_q <= {write_q[6:0], write_q[7]};
      if (pop)
        read_q <= {read_q[6:0], read_q[7]};
      count_q <= count_next;
      // Giving out neuron 255 closes the timestep's sequence.
      sequence_q <= sequence_q + 2'(give_out & (expected_index == 8'd255));
      // Room is registered from the next count, and the ingress answers it
      // through its ready, capture and steering registers, so up to four
      // beats land after the last cycle that showed room. Four entries
      // must therefore be free whenever room is shown.
      room_q <= (count_next <= 4'd4);
      skipped_q <= give_out & head_skip;
      dropped_q <= filled & (behind | (stale & !head_end));
    end
  end

  assign beat_room = room_q;
  assign skipped = skipped_q;
  assign dropped = dropped_q;

endmodule
