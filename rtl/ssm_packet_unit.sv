module ssm_packet_unit #(
  parameter int SLICES = 4
) (
  input  logic                 core_clk,
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 disp_frame_start,
  input  logic                 disp_line_start,
  output logic                 strobe_pending,
  output logic                 frame_strobe,
  input  logic                 cfg_valid,
  input  logic [2:0]           cfg_slice_count,
  input  logic [9:0]           cfg_chunk_size,
  input  logic [15:0]          cfg_pic_height,
  input  logic [1:0]           cfg_vc,
  input  logic [SLICES-1:0]    chunk_ready,
  output logic [SLICES-1:0]    chunk_read,
  output logic [5:0]           chunk_address,
  input  logic [SLICES*64-1:0] chunk_data,
  output logic [SLICES-1:0]    chunk_done,
  input  logic [3:0]           fifo_free,
  input  logic                 fifo_flush,
  output logic                 fifo_write,
  output logic [63:0]          fifo_data,
  output logic                 fifo_last,
  output logic                 frame_start_accepted,
  output logic                 frame_done,
  output logic                 frame_error,
  output logic                 frame_busy,
  output logic                 busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PAYLOAD,
    STATE_PAYLOAD_GAP,
    STATE_PAYLOAD_CRC,
    STATE_NULL_HEADER,
    STATE_NULL_BYTES,
    STATE_NULL_GAP,
    STATE_NULL_CRC,
    STATE_END,
    STATE_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    ITEM_HEADER,
    ITEM_CHUNK,
    ITEM_CRC,
    ITEM_NULL_HEADER,
    ITEM_ZEROS,
    ITEM_END
  } item_kind_t;

  typedef struct packed {
    logic              valid;
    item_kind_t        kind;
    logic [3:0]        count;
    logic [SLICES-1:0] slice;
    logic              last;
    logic              crc_clear;
    logic              crc_update;
  } item_t;

  // timing strobes
  // These two flops run on the ungated clock. A strobe that arrives while the
  // unit is gated is held here for one cycle and opens the gate through strobe_pending.
  logic frame_start_q;
  logic line_start_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      frame_start_q <= 1'b0;
      line_start_q  <= 1'b0;
    end else begin
      frame_start_q <= disp_frame_start;
      line_start_q  <= disp_line_start;
    end
  end

  assign strobe_pending = frame_start_q | line_start_q;
  assign frame_strobe = frame_start_q;

  // frame and line credits
  logic        frame_begun;
  logic [15:0] lines_left;
  logic [15:0] credits;
  logic        settle_q;
  logic        frame_done_q;
  logic        frame_error_q;
  logic        line_complete;
  logic        packet_start;

  // The frame counts down from pic_height, loaded with the other frame
  // constants in the settle cycle, to keep the configuration off the strobe paths.
  assign frame_busy = frame_begun & cfg_valid & (settle_q | (lines_left != 16'd0));
  assign frame_start_accepted = frame_start_q & ~frame_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begun   <= 1'b0;
      lines_left    <= 16'd0;
      credits       <= 16'd0;
      settle_q      <= 1'b0;
      frame_done_q  <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      settle_q      <= frame_start_accepted;
      frame_done_q  <= line_complete & (lines_left == 16'd1);
      frame_error_q <= frame_start_q & frame_busy;
      if (settle_q)
        lines_left <= cfg_pic_height;
      else if (line_complete)
        lines_left <= lines_left - 16'd1;
      if (frame_start_accepted) begin
        frame_begun <= 1'b1;
        credits     <= {15'd0, line_start_q};
      end else begin
        case ({line_start_q & (~&credits | packet_start), packet_start})
          2'b10:   credits <= credits + 16'd1;
          2'b01:   credits <= credits - 16'd1;
          default: credits <= credits;
        endcase
      end
    end
  end

  // frame constants
  // These are loaded in the cycle after an accepted frame start, when the new
  // configuration is valid. No packet can start in that cycle.
  logic [11:0]       payload_product;
  logic [7:0]        payload_ecc_cfg;
  logic [11:0]       payload_bytes;
  logic [7:0]        payload_ecc;
  logic [2:0]        null_bytes;
  logic [7:0]        null_ecc;
  logic [7:0]        end_ecc;
  logic [5:0]        entry_last;
  logic [3:0]        last_count;
  logic [1:0]        slice_last;
  logic [SLICES-1:0] active_slices;
  logic [1:0]        vc;
  logic              constants_clk;

  assign payload_product = {9'd0, cfg_slice_count} * {2'd0, cfg_chunk_size};

  ssm_header_ecc u_payload_ecc (
    .header ({4'h0, payload_product, cfg_vc, 6'h0B}),
    .ecc    (payload_ecc_cfg)
  );

  ssm_clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (settle_q),
    .test_enable (test_enable),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    vc            <= cfg_vc;
    payload_bytes <= payload_product;
    payload_ecc   <= payload_ecc_cfg;
    null_bytes    <= 3'(4'd8 - {1'b0, payload_product[2:0]});
    entry_last    <= 6'((cfg_chunk_size - 10'd1) >> 3);
    last_count    <= (cfg_chunk_size[2:0] == 3'd0) ? 4'd8 : {1'b0, cfg_chunk_size[2:0]};
    slice_last    <= 2'(cfg_slice_count - 3'd1);
    for (int s = 0; s < SLICES; s++)
      active_slices[s] <= (3'(s) < cfg_slice_count);
  end

  ssm_header_ecc u_null_ecc (
    .header ({8'h00, 5'h00, null_bytes, vc, 6'h09}),
    .ecc    (null_ecc)
  );

  ssm_header_ecc u_end_ecc (
    .header ({8'h0F, 8'h0F, vc, 6'h08}),
    .ecc    (end_ecc)
  );

  // sequencer
  state_t            state;
  state_t            state_next;
  logic [1:0]        slice_index;
  logic [5:0]        entry_address;
  logic [SLICES-1:0] slice_select;
  logic [SLICES-1:0] owed;
  logic [SLICES-1:0] release_slices;
  item_t             issue;
  item_t             stage1;
  item_t             stage2;
  item_t             stage3;
  logic              out_valid;
  logic [63:0]       out_data;
  logic              out_last;
  logic [SLICES-1:0] chunk_read_q;
  logic [5:0]        chunk_address_q;
  logic [SLICES-1:0] chunk_done_q;
  logic [2:0]        in_flight;
  logic              slot_free;
  logic              chunks_ready;
  logic              discard;

  // Every item in flight can complete at most one lane FIFO word, so an item
  // is issued only while the FIFO has a free entry for each of them.
  assign in_flight = 3'(stage1.valid) + 3'(stage2.valid) + 3'(stage3.valid) + 3'(out_valid);
  assign slot_free = ~fifo_flush & (fifo_free > {1'b0, in_flight});
  assign chunks_ready = &(chunk_ready | ~active_slices);
  assign slice_select = SLICES'(1) << slice_index;

  assign packet_start = (state == STATE_IDLE) & frame_busy & (credits != 16'd0) & chunks_ready
                      & ~settle_q & (chunk_done_q == '0) & slot_free;

  // A lane reset empties the FIFO under a packet. The rest of the packet is
  // dropped, and every chunk half that it still holds is handed back.
  assign discard = fifo_flush & (state != STATE_IDLE);

  assign line_complete = discard | ((state == STATE_DRAIN) & out_valid & out_last);

  // The gap state before each CRC item lets the last update reach the CRC
  // register, which is two stages behind the item that reads it.
  always_comb begin
    state_next = state;
    issue = '0;
    release_slices = '0;
    case (state)
      STATE_IDLE: begin
        if (packet_start) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_HEADER;
          issue.count = 4'd4;
          issue.crc_clear = 1'b1;
          state_next = STATE_PAYLOAD;
        end
      end
      STATE_PAYLOAD: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_CHUNK;
          issue.count = 4'd8;
          issue.slice = slice_select;
          issue.crc_update = 1'b1;
          if (entry_address == entry_last) begin
            issue.count = last_count;
            release_slices = slice_select;
            if (slice_index == slice_last)
              state_next = STATE_PAYLOAD_GAP;
          end
        end
      end
      STATE_PAYLOAD_GAP: begin
        state_next = STATE_PAYLOAD_CRC;
      end
      STATE_PAYLOAD_CRC: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_CRC;
          issue.count = 4'd2;
          state_next = STATE_NULL_HEADER;
        end
      end
      STATE_NULL_HEADER: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_NULL_HEADER;
          issue.count = 4'd4;
          issue.crc_clear = 1'b1;
          if (null_bytes != 3'd0)
            state_next = STATE_NULL_BYTES;
          else
            state_next = STATE_NULL_GAP;
        end
      end
      STATE_NULL_BYTES: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_ZEROS;
          issue.count = {1'b0, null_bytes};
          issue.crc_update = 1'b1;
          state_next = STATE_NULL_GAP;
        end
      end
      STATE_NULL_GAP: begin
        state_next = STATE_NULL_CRC;
      end
      STATE_NULL_CRC: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_CRC;
          issue.count = 4'd2;
          state_next = STATE_END;
        end
      end
      STATE_END: begin
        if (slot_free) begin
          issue.valid = 1'b1;
          issue.kind = ITEM_END;
          issue.count = 4'd4;
          issue.last = 1'b1;
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (out_valid & out_last)
          state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
    if (discard) begin
      state_next = STATE_IDLE;
      issue = '0;
      release_slices = owed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      slice_index   <= 2'd0;
      entry_address <= 6'd0;
      owed          <= '0;
    end else begin
      state <= state_next;
      if (packet_start) begin
        slice_index   <= 2'd0;
        entry_address <= 6'd0;
        owed          <= active_slices;
      end else begin
        owed <= owed & ~release_slices;
        if (issue.valid && issue.kind == ITEM_CHUNK) begin
          if (entry_address == entry_last) begin
            entry_address <= 6'd0;
            slice_index   <= slice_index + 2'd1;
          end else begin
            entry_address <= entry_address + 6'd1;
          end
        end
      end
    end
  end

  // chunk reads
  // The read enables leave from flops because the chunk buffers sit at the
  // far ends of the slice bands.
  logic [63:0] chunk_buffer [SLICES];

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_read_q    <= '0;
      chunk_address_q <= 6'd0;
      chunk_done_q    <= '0;
    end else begin
      chunk_read_q <= (issue.valid && issue.kind == ITEM_CHUNK) ? issue.slice : '0;
      chunk_done_q <= release_slices;
      if (issue.valid && issue.kind == ITEM_CHUNK)
        chunk_address_q <= entry_address;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_chunk_buffer
    logic        buffer_clk;
    logic [63:0] buffer_q;

    ssm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage2.valid & (stage2.kind == ITEM_CHUNK) & stage2.slice[s]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= chunk_data[s*64 +: 64];
    end

    assign chunk_buffer[s] = buffer_q;
  end

  // item word
  logic [15:0]       crc;
  logic [63:0]       item_word;
  logic [SLICES-1:0] item_slice;

  assign item_slice = stage3.slice;

  always_comb begin
    item_word = 64'h0;
    case (stage3.kind)
      ITEM_HEADER: begin
        item_word[63:32] = {vc, 6'h0B, payload_bytes[7:0], 4'h0, payload_bytes[11:8], payload_ecc};
      end
      ITEM_CHUNK: begin
        for (int s = 0; s < SLICES; s++)
          if (item_slice[s])
            item_word = item_word | chunk_buffer[s];
      end
      ITEM_CRC: begin
        item_word[63:48] = {crc[7:0], crc[15:8]};
      end
      ITEM_NULL_HEADER: begin
        item_word[63:32] = {vc, 6'h09, 5'h00, null_bytes, 8'h00, null_ecc};
      end
      ITEM_END: begin
        item_word[63:32] = {vc, 6'h08, 8'h0F, 8'h0F, end_ecc};
      end
      default: begin
        item_word = 64'h0;
      end
    endcase
  end

  ssm_crc16 u_crc (
    .clk     (clk),
    .rst     (rst),
    .valid   (stage3.valid),
    .clear   (stage3.crc_clear),
    .update  (stage3.crc_update),
    .count   (stage3.count),
    .word    (item_word),
    .crc     (crc)
  );

  // byte aligner
  // The accumulator holds fill bytes (0 to 7). The item is rotated right by
  // fill bytes, so its head completes the word behind the accumulator and its
  // tail is already in place as the next accumulator.
  logic [2:0]  fill;
  logic [55:0] accumulator;
  logic [55:0] accumulator_next;
  logic [63:0] rotated;
  logic [63:0] word_out;
  logic [3:0]  total;
  logic        emit;

  assign total = {1'b0, fill} + stage3.count;
  assign emit = stage3.valid & total[3];
  assign rotated = 64'({item_word, item_word} >> {fill, 3'b000});

  always_comb begin
    word_out = rotated;
    accumulator_next = rotated[63:8];
    for (int j = 0; j < 7; j++) begin
      if (3'(j) < fill) begin
        word_out[63 - 8*j -: 8] = accumulator[55 - 8*j -: 8];
        if (!emit)
          accumulator_next[55 - 8*j -: 8] = accumulator[55 - 8*j -: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      stage1    <= '0;
      stage2    <= '0;
      stage3    <= '0;
      out_valid <= 1'b0;
      fill      <= 3'd0;
    end else begin
      stage1    <= issue;
      stage2    <= stage1;
      stage3    <= stage2;
      out_valid <= emit;
      if (stage3.valid)
        fill <= total[2:0];
    end
  end

  logic accumulator_clk;
  logic out_clk;

  ssm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage3.valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  ssm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  always_ff @(posedge out_clk) begin
    out_data <= word_out;
    out_last <= stage3.last;
  end

  // outputs
  assign chunk_read    = chunk_read_q;
  assign chunk_address = chunk_address_q;
  assign chunk_done    = chunk_done_q;
  assign fifo_write    = out_valid;
  assign fifo_data     = out_data;
  assign fifo_last     = out_last;
  assign frame_done    = frame_done_q;
  assign frame_error   = frame_error_q;

  // a frame with line credits that waits for chunks keeps the gate closed
  // until every active slice has its chunk ready, which is the only input
  // that can start the next packet
  assign busy = (state != STATE_IDLE) | stage1.valid | stage2.valid | stage3.valid | out_valid
              | (frame_busy & (credits != 16'd0) & chunks_ready) | settle_q | (|chunk_done_q)
              | frame_done_q | frame_error_q;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (stage3.valid && stage3.last)
        assert (emit && total[2:0] == 3'd0)
        else $error("burst does not end on a whole lane word");
      if (issue.valid && issue.kind == ITEM_CHUNK)
        assert ((chunk_ready & issue.slice) != '0)
        else $error("chunk read from a slice without a ready chunk");
      if (out_valid && !fifo_flush)
        assert (fifo_free != 4'd0)
        else $error("lane FIFO written while full");
    end
  end

endmodule
