// Spike FIFO

module spike_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        push,
  input  logic [23:0] push_data,
  input  logic        pop,
  output logic        valid,
  output logic [23:0] head,
  output logic        high
);

  logic [7:0] write_q;
  logic [7:0] read_q;
  logic [3:0] count_q;
  logic       valid_q;
  logic       high_q;

  logic [23:0] queue [8];
  logic        take;

  // entries, written at the one-hot write pointer, each behind its own gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [23:0] entry_q;

    assign entry_enable = push & write_q[i];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign queue[i] = entry_q;
  end

  // head at the one-hot read pointer
  always_comb begin
    head = 24'd0;
    for (int i = 0; i < 8; i++)
      head = head | ({24{read_q[i]}} & queue[i]);
  end

  assign take = pop & valid_q;

  logic [3:0] count_next;

  assign count_next = count_q + 4'(push) - 4'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 8'd1;
      read_q <= 8'd1;
      count_q <= 4'd0;
      valid_q <= 1'b0;
      high_q <= 1'b0;
    end else begin
      if (push)
        write_q <= {write_q[6:0], write_q[7]};
      if (take)
        read_q <= {read_q[6:0], read_q[7]};
      count_q <= count_next;
      valid_q <= (count_next != 4'd0);
      // The mark is registered from the next count, and the stall comes back
      // through the egress and the lane's stall registers, so two more pushes
      // can land after the mark: 6 + 2 fills the eight entries.
      high_q <= (count_next >= 4'd6);
    end
  end

  assign valid = valid_q;
  assign high = high_q;

endmodule
