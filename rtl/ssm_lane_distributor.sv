module ssm_lane_distributor (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  input  logic        fifo_empty,
  input  logic        fifo_start,
  input  logic        fifo_flush,
  output logic        fifo_read,
  output logic [63:0] lane_data,
  output logic        lane_hs_req,
  output logic        lane_clock_enable,
  output logic        busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_LEAD,
    STATE_BURST,
    STATE_TAIL
  } state_t;

  state_t state;
  state_t state_next;
  logic   last_sent;
  logic   sending;

  // The lane cluster registers the clock enable in front of its gate, which
  // costs one cycle. The open cycle raises the enable two cycles ahead of the
  // first word on the lane pins, so that the forwarded clock runs in the cycle
  // before the burst, and the tail cycle keeps it running for the two cycles
  // after the last word.
  assign sending = ~fifo_flush & ((state == STATE_LEAD) | ((state == STATE_BURST) & ~last_sent));

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_TAIL: begin
        if (fifo_start)
          state_next = STATE_OPEN;
        else
          state_next = STATE_IDLE;
      end
      STATE_OPEN:
        state_next = STATE_LEAD;
      default: begin
        if (sending)
          state_next = STATE_BURST;
        else
          state_next = STATE_TAIL;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= STATE_IDLE;
      last_sent <= 1'b0;
    end else begin
      state <= state_next;
      if (sending)
        last_sent <= fifo_last;
    end
  end

  // lane striping
  always_comb begin
    for (int n = 0; n < 4; n++)
      lane_data[16*n +: 16] = sending ? {fifo_data[31 - 8*n -: 8], fifo_data[63 - 8*n -: 8]} : 16'h0000;
  end

  assign fifo_read = sending;
  assign lane_hs_req = sending;
  assign lane_clock_enable = (state_next != STATE_IDLE);
  assign busy = (state != STATE_IDLE);

  // checks
  always_ff @(posedge clk) begin
    if (!rst && sending)
      assert (!fifo_empty)
      else $error("lane FIFO empty inside a burst");
  end

endmodule
