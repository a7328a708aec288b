// Configuration packet decoder

module config_decoder #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,

  // router inbound port
  input  logic                   rt_in_valid,
  output logic                   rt_in_ready,
  input  logic [31:0]            rt_in_data,

  // timestep control
  input  logic                   running,
  input  logic [29:0]            status_word,
  output logic                   status_clear,
  output logic                   bad_packet,
  output logic                   config_busy,
  output logic                   config_header,

  // lane configuration ports
  output logic [LANES-1:0]       cfg_valid,
  output logic [1:0]             cfg_op,
  output logic [7:0]             cfg_addr,
  output logic [63:0]            cfg_wdata,
  input  logic [LANES-1:0]       cfg_rvalid,
  input  logic [LANES-1:0][63:0] cfg_rdata,

  // response flits towards the spike egress
  output logic                   response_valid,
  output logic [31:0]            response_data,
  output logic                   response_read,
  output logic                   response_open,
  input  logic                   response_take,
  input  logic                   response_in_output
);

  localparam logic [2:0] OPCODE_MICROCODE = 3'b001;
  localparam logic [2:0] OPCODE_STATE_WRITE = 3'b010;
  localparam logic [2:0] OPCODE_TABLE = 3'b011;
  localparam logic [2:0] OPCODE_STATE_READ = 3'b100;
  localparam logic [2:0] OPCODE_STATUS = 3'b101;

  localparam logic [1:0] CFG_MICROCODE = 2'd0;
  localparam logic [1:0] CFG_STATE_WRITE = 2'd1;
  localparam logic [1:0] CFG_STATE_READ = 2'd2;
  localparam logic [1:0] CFG_TABLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    PARKED,
    WRITE,
    READ
  } packet_state_t;

  // inbound capture
  logic                 in_valid_q;
  logic [31:0]          in_data_q;
  logic                 in_ready_q;
  logic                 in_taken_q;
  logic                 live_q;

  // packet
  packet_state_t        state_q;
  packet_state_t        state_next;
  logic [2:0]           opcode_q;
  logic                 broadcast_q;
  logic [1:0]           lane_q;
  logic [7:0]           start_addr_q;
  logic [7:0]           addr_q;
  logic [7:0]           count_q;
  logic [7:0]           words_left_q;
  logic                 half_q;
  logic [31:0]          low_q;
  logic [LANES-1:0]     lane_mask_q;
  logic                 bad_packet_q;

  // lane configuration registers
  logic [LANES-1:0]     cfg_valid_q;
  logic [1:0]           cfg_op_q;
  logic [7:0]           cfg_addr_q;
  logic [63:0]          cfg_wdata_q;

  // state read
  logic [8:0]           issue_left_q;
  logic [8:0]           send_left_q;
  logic                 read_wait_q;
  logic                 read_ready_q;
  logic                 high_valid_q;
  logic [31:0]          high_q;

  // response register
  logic                 response_valid_q;
  logic [31:0]          response_data_q;
  logic                 response_read_q;
  logic                 response_last_q;
  logic                 response_open_q;

  logic                 flit;
  logic                 header;
  logic                 head_status;
  logic                 head_lane_absent;
  logic                 status_load;
  logic                 lane_absent;
  logic                 packet_write;
  logic                 packet_read;
  logic                 packet_bad;
  logic [LANES-1:0]     lane_onehot;
  logic                 dispatch;
  logic                 data_flit;
  logic                 last_flit;
  logic                 word_done;
  logic                 response_free;
  logic                 read_issue;
  logic                 read_return;
  logic [63:0]          read_word;
  logic                 move_low;
  logic                 move_high;
  logic                 header_possible;
  logic                 response_busy;
  logic                 ready_next;

  // capture the port
  always_ff @(posedge clk) begin
    in_valid_q <= rt_in_valid;
    in_data_q <= rt_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_taken_q <= 1'b0;
      live_q <= 1'b0;
    end else begin
      in_taken_q <= in_ready_q;
      live_q <= 1'b1;
    end
  end

  assign flit = in_valid_q && in_taken_q;
  assign header = flit && state_q == IDLE;

  // decode a status read at once, park every other header
  assign head_status = in_data_q[31:29] == OPCODE_STATUS;
  assign head_lane_absent = 32'(in_data_q[27:26]) >= LANES;
  assign status_load = header && head_status && !head_lane_absent;

  // classify the parked header
  assign lane_absent = 32'(lane_q) >= LANES;
  assign packet_write = opcode_q == OPCODE_MICROCODE || opcode_q == OPCODE_STATE_WRITE || opcode_q == OPCODE_TABLE;
  assign packet_read = opcode_q == OPCODE_STATE_READ && !broadcast_q && !lane_absent;
  assign packet_bad = !(packet_write || packet_read) || (packet_write && !broadcast_q && lane_absent);

  always_comb begin
    lane_onehot = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_onehot[i] = 32'(lane_q) == i;
    end
  end

  assign dispatch = state_q == PARKED && !running;

  // count data flits, two a word for a state write
  assign data_flit = flit && state_q == WRITE;
  assign word_done = opcode_q != OPCODE_STATE_WRITE || half_q;
  assign last_flit = data_flit && word_done && words_left_q == 8'd0;

  // step through a state read
  assign response_free = !response_valid_q || response_take;
  assign read_issue = state_q == READ && issue_left_q != 9'd0 && !read_wait_q && !read_ready_q;
  assign read_return = |(cfg_rvalid & lane_mask_q);
  assign read_word = cfg_rdata[lane_q];
  assign move_high = state_q == READ && response_free && high_valid_q;
  assign move_low = state_q == READ && response_free && !high_valid_q && read_ready_q;

  // next packet state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (header && !head_status) begin
          state_next = PARKED;
        end
      end
      PARKED: begin
        if (dispatch) begin
          if (packet_write) begin
            state_next = WRITE;
          end else if (packet_read) begin
            state_next = READ;
          end else begin
            state_next = IDLE;
          end
        end
      end
      WRITE: begin
        if (last_flit) begin
          state_next = IDLE;
        end
      end
      READ: begin
        if (send_left_q == 9'd0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The ready register is set before the flit that it admits is known. A
  // flit that may be a header is therefore always followed by one cycle of
  // low ready, which gives the decision on that header time to act.
  assign header_possible = in_ready_q && state_next == IDLE;
  assign response_busy = response_valid_q || response_open_q || response_in_output || status_load;

  always_comb begin
    ready_next = 1'b0;
    if (live_q && !header_possible) begin
      if (state_next == IDLE) begin
        ready_next = !response_busy;
      end else if (state_next == WRITE) begin
        ready_next = 1'b1;
      end
    end
  end

  // run the packet state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      in_ready_q <= 1'b0;
      bad_packet_q <= 1'b0;
    end else begin
      state_q <= state_next;
      in_ready_q <= ready_next;
      bad_packet_q <= (header && head_status && head_lane_absent) || (dispatch && packet_bad);
    end
  end

  // park the header
  always_ff @(posedge clk) begin
    if (header && !head_status) begin
      opcode_q <= in_data_q[31:29];
      broadcast_q <= in_data_q[28];
      lane_q <= in_data_q[27:26];
      start_addr_q <= in_data_q[15:8];
      count_q <= in_data_q[7:0];
    end
  end

  // An absent lane leaves the mask empty, so the data flits of its packet
  // are taken and discarded.
  always_ff @(posedge clk) begin
    if (dispatch) begin
      lane_mask_q <= broadcast_q && packet_write ? '1 : lane_onehot;
    end
  end

  // walk the address and the word count
  always_ff @(posedge clk) begin
    if (dispatch) begin
      addr_q <= start_addr_q;
      words_left_q <= count_q;
      half_q <= 1'b0;
    end else if (data_flit) begin
      if (word_done) begin
        addr_q <= addr_q + 8'd1;
        words_left_q <= words_left_q - 8'd1;
      end
      half_q <= opcode_q == OPCODE_STATE_WRITE && !half_q;
    end else if (read_issue) begin
      addr_q <= addr_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_flit && !half_q) begin
      low_q <= in_data_q;
    end
  end

  // drive the lane configuration ports
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= '0;
    end else if (data_flit && word_done) begin
      cfg_valid_q <= lane_mask_q;
    end else if (read_issue) begin
      cfg_valid_q <= lane_mask_q;
    end else begin
      cfg_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_flit && word_done) begin
      cfg_addr_q <= addr_q;
      case (opcode_q)
        OPCODE_MICROCODE: begin
          cfg_op_q <= CFG_MICROCODE;
          cfg_wdata_q <= {32'd0, in_data_q};
        end
        OPCODE_STATE_WRITE: begin
          cfg_op_q <= CFG_STATE_WRITE;
          cfg_wdata_q <= {in_data_q, low_q};
        end
        default: begin
          cfg_op_q <= CFG_TABLE;
          cfg_wdata_q <= {48'd0, in_data_q[15:0]};
        end
      endcase
    end else if (read_issue) begin
      cfg_addr_q <= addr_q;
      cfg_op_q <= CFG_STATE_READ;
    end
  end

  // track the state read, one lane read in flight at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait_q <= 1'b0;
      read_ready_q <= 1'b0;
      high_valid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_wait_q <= 1'b1;
      end else if (read_return) begin
        read_wait_q <= 1'b0;
      end
      if (read_wait_q && read_return) begin
        read_ready_q <= 1'b1;
      end else if (move_low) begin
        read_ready_q <= 1'b0;
      end
      if (move_low) begin
        high_valid_q <= 1'b1;
      end else if (move_high) begin
        high_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      issue_left_q <= 9'(count_q) + 9'd1;
      send_left_q <= 9'(count_q) + 9'd1;
    end else begin
      if (read_issue) begin
        issue_left_q <= issue_left_q - 9'd1;
      end
      if (move_high) begin
        send_left_q <= send_left_q - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_low) begin
      high_q <= read_word[63:32];
    end
  end

  // load the response register
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid_q <= 1'b0;
      response_read_q <= 1'b0;
      response_last_q <= 1'b0;
      response_open_q <= 1'b0;
    end else begin
      if (status_load) begin
        response_valid_q <= 1'b1;
        response_read_q <= 1'b0;
        response_last_q <= 1'b0;
      end else if (dispatch && packet_read) begin
        response_valid_q <= 1'b1;
        response_read_q <= 1'b1;
        response_last_q <= 1'b0;
      end else if (move_low) begin
        response_valid_q <= 1'b1;
        response_read_q <= 1'b1;
        response_last_q <= 1'b0;
      end else if (move_high) begin
        response_valid_q <= 1'b1;
        response_read_q <= 1'b1;
        response_last_q <= send_left_q == 9'd1;
      end else if (response_take) begin
        response_valid_q <= 1'b0;
      end
      if (dispatch && packet_read) begin
        response_open_q <= 1'b1;
      end else if (response_take && response_last_q) begin
        response_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      response_data_q <= {2'b11, status_word};
    end else if (dispatch && packet_read) begin
      response_data_q <= {2'b10, 2'b00, lane_q, 10'd0, start_addr_q, count_q};
    end else if (move_low) begin
      response_data_q <= read_word[31:0];
    end else if (move_high) begin
      response_data_q <= high_q;
    end
  end

  // A read or write packet in flight holds a timestep start. The state read
  // stays open until its last flit has left the outbound register.
  assign config_busy = state_q != IDLE || response_open_q || response_in_output;

  // A header taken at the edge of a new start goes first
  assign config_header = header && !head_status;

  assign status_clear = status_load;
  assign bad_packet = bad_packet_q;
  assign rt_in_ready = in_ready_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_op = cfg_op_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign response_valid = response_valid_q;
  assign response_data = response_data_q;
  assign response_read = response_read_q;
  assign response_open = response_open_q;

endmodule
