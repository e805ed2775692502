module ssm_input_stage (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             rst,
  input  logic             cfg_valid,
  input  logic             take_first,
  input  logic             geometry_stale,
  output logic             at_start,
  input  logic [15:0]      cfg_groups_per_line,
  input  logic [15:0]      cfg_slice_height,
  input  logic [3:0]       active,
  input  logic             enc_valid,
  output logic             enc_ready,
  input  logic [143:0]     enc_data,
  input  logic [23:0]      enc_size,
  input  logic [3:0][13:0] write_position,
  input  logic [3:0][13:0] read_position,
  input  logic [7:0]       record_count,
  input  logic             slice_jump,
  output logic             group_valid,
  output logic [3:0][35:0] group_data,
  output logic [3:0][5:0]  group_size,
  output logic             group_last,
  output logic             busy
);

  // a substream holds 4,224 bits from the start of the entry being read (two
  // staging entries and 64 SRAM entries), and two groups of up to 36 bits
  // may be in flight when enc_ready is decided
  localparam logic [13:0] BitsIfReady = 14'd4152;
  localparam logic [13:0] BitsIfStalled = 14'd4188;
  localparam logic [8:0] RecordLimit = 9'd127;

  logic [143:0] data_q;
  logic [23:0]  size_q;
  logic         valid_q;
  logic [15:0]  group_count;
  logic [15:0]  line_count;
  logic         end_pending;

  // the group register and enc_ready are clocked by the ungated core_clk, so
  // that the slice gate is enabled from registers only: a group taken at an
  // edge sets valid_q, which opens the slice gate for the next edge. the
  // group register loads only a taken group, so that it stays still in idle
  always_ff @(posedge free_clk) begin
    if (enc_valid && enc_ready) begin
      data_q <= enc_data;
      size_q <= enc_size;
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= enc_valid & enc_ready;
    end
  end

  assign group_valid = valid_q;
  assign group_data = data_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_size[j] = active[j] ? size_q[j*6 +: 6] : 6'd0;
    end
  end

  // distance to the slice end
  logic [15:0] groups_left;
  logic [15:0] lines_left;
  logic [2:0]  groups_left_small;
  logic [2:0]  line_small;
  logic [2:0]  remaining_small;
  logic [2:0]  slice_small;
  logic [4:0]  sum_two;
  logic [4:0]  sum_three;

  assign groups_left = cfg_groups_per_line - group_count;
  assign lines_left = cfg_slice_height - line_count;
  assign groups_left_small = (groups_left > 16'd4) ? 3'd4 : groups_left[2:0];
  assign line_small = (cfg_groups_per_line > 16'd4) ? 3'd4 : cfg_groups_per_line[2:0];
  assign sum_two = {2'b00, line_small} + {2'b00, groups_left_small};
  assign sum_three = {1'b0, line_small, 1'b0} + {2'b00, groups_left_small};

  always_comb begin
    if (lines_left == 16'd1) begin
      remaining_small = groups_left_small;
    end else if (lines_left == 16'd2) begin
      remaining_small = (sum_two > 5'd4) ? 3'd4 : sum_two[2:0];
    end else if (lines_left == 16'd3) begin
      remaining_small = (sum_three > 5'd4) ? 3'd4 : sum_three[2:0];
    end else begin
      remaining_small = 3'd4;
    end
  end

  always_comb begin
    if (cfg_slice_height == 16'd1) begin
      slice_small = line_small;
    end else if (cfg_slice_height == 16'd2) begin
      slice_small = (line_small > 3'd2) ? 3'd4 : {line_small[1:0], 1'b0};
    end else if (cfg_slice_height == 16'd3) begin
      slice_small = (line_small > 3'd1) ? 3'd4 : 3'd3;
    end else begin
      slice_small = 3'd4;
    end
  end

  // last group of a slice at 0, 1 or 2 places after the counted position
  logic [2:0] last_at;

  always_comb begin
    last_at[0] = remaining_small == 3'd1;
    last_at[1] = (remaining_small == 3'd2) | ((remaining_small == 3'd1) & (slice_small == 3'd1));
    last_at[2] = (remaining_small == 3'd3)
               | ((remaining_small == 3'd2) & (slice_small == 3'd1))
               | ((remaining_small == 3'd1) & ((slice_small == 3'd1) | (slice_small == 3'd2)));
  end

  assign group_last = valid_q & last_at[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= 16'd0;
      line_count <= 16'd0;
    end else if (valid_q) begin
      if (groups_left == 16'd1) begin
        group_count <= 16'd0;
        if (lines_left == 16'd1) begin
          line_count <= 16'd0;
        end else begin
          line_count <= line_count + 16'd1;
        end
      end else begin
        group_count <= group_count + 16'd1;
      end
    end
  end

  // each packer holds one slice end entry, so the last group of a slice waits
  // until the model has left the previous slice
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else if (group_last) begin
      end_pending <= 1'b1;
    end else if (slice_jump) begin
      end_pending <= 1'b0;
    end
  end

  logic offered_last;
  logic following_last;
  logic ends_before;
  logic end_blocked;

  assign offered_last = valid_q ? last_at[1] : last_at[0];
  assign following_last = valid_q ? last_at[2] : last_at[1];
  assign ends_before = end_pending | group_last;
  assign end_blocked = (ends_before & offered_last)
                     | (enc_ready & (ends_before | offered_last) & following_last);

  // a stale geometry copy still belongs to the previous frame, so no group
  // past that frame's last slice end is taken until the new copy is loaded
  logic stale_blocked;

  assign at_start = (group_count == 16'd0) & (line_count == 16'd0) & !end_pending & !valid_q;
  assign stale_blocked = geometry_stale & (at_start | ends_before | (enc_ready & offered_last));

  // storage checks
  logic [3:0]  bits_fit;
  logic [13:0] occupancy [4];
  logic [8:0]  records_ahead;
  logic        records_fit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      occupancy[j] = write_position[j] + (valid_q ? {8'd0, group_size[j]} : 14'd0) - read_position[j];
      if (occupancy[j][13]) begin
        occupancy[j] = 14'd0;
      end
      bits_fit[j] = !active[j] | (occupancy[j] <= (enc_ready ? BitsIfReady : BitsIfStalled));
    end
  end

  assign records_ahead = {1'b0, record_count} + {8'd0, valid_q} + {8'd0, enc_ready};
  assign records_fit = records_ahead <= RecordLimit;

  // a commit taken between frames finds the slice empty, so the frame's first
  // group fits under any geometry
  always_ff @(posedge free_clk) begin
    if (rst) begin
      enc_ready <= 1'b0;
    end else begin
      enc_ready <= take_first | (cfg_valid & (&bits_fit) & records_fit & !end_blocked & !stale_blocked);
    end
  end

  assign busy = valid_q;

  always_ff @(posedge clk) begin
    if (!rst && group_valid) begin
      for (int j = 0; j < 4; j++) begin
        assert (!active[j] || (group_size[j] >= 6'd1 && group_size[j] <= 6'd36))
          else $error("active element size %0d outside 1 to 36", group_size[j]);
      end
      assert (!(end_pending && group_last && !slice_jump))
        else $error("second slice end taken while one is pending");
    end
  end

endmodule
