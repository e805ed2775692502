module ssm_slice (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst,
  input  logic         commit_take,
  input  logic [3:0]   held_bpc,
  input  logic [1:0]   held_chroma,
  input  logic [15:0]  held_groups_per_line,
  input  logic [15:0]  held_slice_height,
  input  logic [9:0]   held_chunk_size,
  input  logic [3:0]   cfg_bpc,
  input  logic [1:0]   cfg_chroma,
  input  logic [15:0]  cfg_groups_per_line,
  input  logic [15:0]  cfg_slice_height,
  input  logic [9:0]   cfg_chunk_size,
  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [143:0] enc_data,
  input  logic [23:0]  enc_size,
  output logic         chunk_ready,
  input  logic         chunk_read,
  input  logic [5:0]   chunk_address,
  output logic [63:0]  chunk_data,
  input  logic         chunk_done,
  output logic         overrun,
  output logic         geometry_stale,
  output logic         busy
);

  // local geometry copy
  // the shadow registers sit in the north strip and fan out to every band, so
  // each slice keeps a registered copy beside its own logic. a commit loads it
  // from the held registers at the same edge as the shadow registers, when the
  // slice has finished the previous frame. a slice that still takes or drains
  // the previous frame's groups (after an overrun) keeps the old copy, marks it
  // stale and loads the shadow registers once it is done, so that the geometry
  // of a frame is never mixed. the core reset clears the copy as it clears the
  // shadow registers, so that no unit of the slice runs from a power-up value
  // before the first commit (with a slice height of 0 the chunk writer is
  // full and idle).
  logic        geometry_valid;
  logic [3:0]  geometry_bpc;
  logic [1:0]  geometry_chroma;
  logic [15:0] geometry_groups_per_line;
  logic [15:0] geometry_slice_height;
  logic [9:0]  geometry_chunk_size;
  logic        between_frames;
  logic        load_held;
  logic        load_shadow;
  logic        input_at_start;

  assign between_frames = input_at_start & !busy;
  assign load_held = commit_take & between_frames;
  assign load_shadow = geometry_stale & between_frames & !commit_take;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      geometry_stale <= 1'b0;
    end else if (commit_take) begin
      geometry_stale <= !between_frames;
    end else if (load_shadow) begin
      geometry_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      geometry_valid <= 1'b0;
    end else if (load_held || load_shadow) begin
      geometry_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      geometry_bpc <= 4'd0;
      geometry_chroma <= 2'd0;
      geometry_groups_per_line <= 16'd0;
      geometry_slice_height <= 16'd0;
      geometry_chunk_size <= 10'd0;
    end else if (load_held) begin
      geometry_bpc <= held_bpc;
      geometry_chroma <= held_chroma;
      geometry_groups_per_line <= held_groups_per_line;
      geometry_slice_height <= held_slice_height;
      geometry_chunk_size <= held_chunk_size;
    end else if (load_shadow) begin
      geometry_bpc <= cfg_bpc;
      geometry_chroma <= cfg_chroma;
      geometry_groups_per_line <= cfg_groups_per_line;
      geometry_slice_height <= cfg_slice_height;
      geometry_chunk_size <= cfg_chunk_size;
    end
  end

  // mux word size, thresholds and delay per DSC 1.2, section 6.8
  logic            wide;
  logic [3:0]      active;
  logic [6:0]      depth_bits;
  logic [3:0][6:0] threshold;
  logic [6:0]      delay;

  assign wide = geometry_bpc == 4'd12;
  assign active = {geometry_chroma[1], 3'b111};
  assign depth_bits = {1'b0, geometry_bpc, 2'b00};
  assign threshold[0] = depth_bits + 7'd4;
  assign threshold[1] = (geometry_chroma == 2'd0) ? depth_bits + 7'd4 : depth_bits;
  assign threshold[2] = threshold[1];
  assign threshold[3] = depth_bits;
  assign delay = (wide ? 7'd63 : 7'd47) + threshold[0];

  // input stage
  logic             group_valid;
  logic [3:0][35:0] group_data;
  logic [3:0][5:0]  group_size;
  logic             group_last;
  logic [3:0][13:0] write_position;
  logic [3:0][13:0] read_position;
  logic [7:0]       record_count;
  logic [1:0]       record_ends;
  logic             slice_jump;
  logic             input_busy;

  ssm_input_stage u_input_stage (
    .clk                 (clk),
    .free_clk            (free_clk),
    .rst                 (rst),
    .cfg_valid           (geometry_valid),
    .take_first          (load_held),
    .geometry_stale      (geometry_stale | (commit_take & !between_frames)),
    .at_start            (input_at_start),
    .cfg_groups_per_line (geometry_groups_per_line),
    .cfg_slice_height    (geometry_slice_height),
    .active              (active),
    .enc_valid           (enc_valid),
    .enc_ready           (enc_ready),
    .enc_data            (enc_data),
    .enc_size            (enc_size),
    .write_position      (write_position),
    .read_position       (read_position),
    .record_count        (record_count),
    .slice_jump          (slice_jump),
    .group_valid         (group_valid),
    .group_data          (group_data),
    .group_size          (group_size),
    .group_last          (group_last),
    .busy                (input_busy)
  );

  // substreams
  logic [3:0]       request;
  logic [3:0]       request_ready;
  logic [3:0]       word_valid;
  logic [3:0][63:0] word;
  logic [3:0]       packer_busy;
  logic [3:0]       fifo_busy;

  for (genvar j = 0; j < 4; j++) begin : gen_substream
    logic        write_enable;
    logic [7:0]  write_entry;
    logic [63:0] write_data;
    logic [7:0]  fill_entry;
    logic [63:0] fill_data;
    logic [6:0]  fill_count;
    logic        end_valid;
    logic [7:0]  end_entry;

    ssm_packer u_packer (
      .clk            (clk),
      .rst            (rst),
      .group_valid    (group_valid),
      .element        (group_data[j]),
      .size           (group_size[j]),
      .group_last     (group_last),
      .slice_jump     (slice_jump),
      .write_enable   (write_enable),
      .write_entry    (write_entry),
      .write_data     (write_data),
      .fill_entry     (fill_entry),
      .fill_data      (fill_data),
      .fill_count     (fill_count),
      .write_position (write_position[j]),
      .end_valid      (end_valid),
      .end_entry      (end_entry),
      .busy           (packer_busy[j])
    );

    ssm_balance_fifo u_balance_fifo (
      .clk           (clk),
      .rst           (rst),
      .wide          (wide),
      .write_enable  (write_enable),
      .write_entry   (write_entry),
      .write_data    (write_data),
      .fill_entry    (fill_entry),
      .fill_data     (fill_data),
      .fill_count    (fill_count),
      .end_valid     (end_valid),
      .end_entry     (end_entry),
      .request       (request[j]),
      .slice_jump    (slice_jump),
      .request_ready (request_ready[j]),
      .read_position (read_position[j]),
      .word_valid    (word_valid[j]),
      .word          (word[j]),
      .busy          (fifo_busy[j])
    );
  end

  // size records
  logic            head_valid;
  logic [3:0][5:0] head_sizes;
  logic            head_last;
  logic            pop;
  logic            size_busy;

  ssm_size_fifo u_size_fifo (
    .clk         (clk),
    .rst         (rst),
    .write       (group_valid),
    .write_sizes (group_size),
    .write_last  (group_last),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_sizes  (head_sizes),
    .head_last   (head_last),
    .count       (record_count),
    .ends        (record_ends),
    .busy        (size_busy)
  );

  logic slice_token;
  logic word_taken;
  logic model_busy;

  ssm_decoder_model u_decoder_model (
    .clk               (clk),
    .rst               (rst),
    .wide              (wide),
    .active            (active),
    .threshold         (threshold),
    .delay             (delay),
    .head_valid        (head_valid),
    .head_sizes        (head_sizes),
    .head_last         (head_last),
    .record_count      (record_count),
    .record_ends       (record_ends),
    .record_write      (group_valid),
    .record_write_last (group_last),
    .pop               (pop),
    .request_ready     (request_ready),
    .request           (request),
    .slice_jump        (slice_jump),
    .slice_token       (slice_token),
    .word_taken        (word_taken),
    .busy              (model_busy)
  );

  // mux words in request order
  logic        mux_valid;
  logic [63:0] mux_word;
  logic        mux_end;
  logic [63:0] word_merged;

  always_comb begin
    word_merged = 64'd0;
    for (int j = 0; j < 4; j++) begin
      word_merged = word_merged | word[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= (word_valid != 4'd0) | slice_token;
    end
  end

  always_ff @(posedge clk) begin
    if ((word_valid != 4'd0) | slice_token) begin
      mux_word <= word_merged;
      mux_end <= slice_token;
    end
  end

  logic writer_busy;

  ssm_chunk_writer u_chunk_writer (
    .clk           (clk),
    .rst           (rst),
    .wide          (wide),
    .chunk_size    (geometry_chunk_size),
    .slice_height  (geometry_slice_height),
    .word_valid    (mux_valid),
    .word          (mux_word),
    .word_end      (mux_end),
    .word_taken    (word_taken),
    .chunk_ready   (chunk_ready),
    .chunk_read    (chunk_read),
    .chunk_address (chunk_address),
    .chunk_data    (chunk_data),
    .chunk_done    (chunk_done),
    .overrun       (overrun),
    .busy          (writer_busy)
  );

  assign busy = input_busy | (|packer_busy) | (|fifo_busy) | size_busy | model_busy | mux_valid | writer_busy;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones(word_valid) + 32'(slice_token) <= 1)
        else $error("two mux words in one cycle");
    end
  end

endmodule
