module ssm_config_sync (
  input  logic        apb_clk,
  input  logic        apb_rst,

  input  logic        commit_request,
  output logic        commit_pending,
  input  logic [3:0]  held_bpc,
  input  logic [1:0]  held_chroma,
  input  logic [2:0]  held_slice_count,
  input  logic [1:0]  held_vc,
  input  logic [15:0] held_pic_height,
  input  logic [15:0] held_slice_height,
  input  logic [9:0]  held_chunk_size,
  input  logic [15:0] held_groups_per_line,

  input  logic        irq_write_select,
  input  logic        irq_write,
  input  logic        irq_write_enable,
  input  logic [3:0]  irq_write_data,
  output logic        irq_write_done,

  output logic        apb_configured,
  output logic        apb_frame_busy,
  output logic [3:0]  apb_irq_status,
  output logic [3:0]  apb_irq_enable,

  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        frame_start_accepted,
  input  logic        frame_busy,
  input  logic [3:0]  irq_status,

  output logic        cfg_valid,
  output logic [3:0]  cfg_bpc,
  output logic [1:0]  cfg_chroma,
  output logic [2:0]  cfg_slice_count,
  output logic [1:0]  cfg_vc,
  output logic [15:0] cfg_pic_height,
  output logic [15:0] cfg_slice_height,
  output logic [9:0]  cfg_chunk_size,
  output logic [15:0] cfg_groups_per_line,
  output logic        commit_done,

  output logic        irq_clear,
  output logic        irq_enable_write,
  output logic [3:0]  irq_write_value
);

  // handshake levels between the domains
  logic commit_req;
  logic commit_ack;
  logic irq_req;
  logic irq_ack;
  logic status_req;
  logic status_ack;

  logic core_in_reset;
  logic commit_ack_seen;
  logic irq_ack_seen;
  logic status_req_seen;

  logic apb_in_reset;
  logic commit_req_seen;
  logic irq_req_seen;
  logic status_ack_seen;

  // synchronizers into apb_clk
  ssm_sync u_core_reset_to_apb (
    .clk (apb_clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  ssm_sync u_commit_ack_to_apb (
    .clk (apb_clk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  ssm_sync u_irq_ack_to_apb (
    .clk (apb_clk),
    .d   (irq_ack),
    .q   (irq_ack_seen)
  );

  ssm_sync u_status_req_to_apb (
    .clk (apb_clk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // synchronizers into core_clk
  ssm_sync u_apb_reset_to_core (
    .clk (core_clk),
    .d   (apb_rst),
    .q   (apb_in_reset)
  );

  ssm_sync u_commit_req_to_core (
    .clk (core_clk),
    .d   (commit_req),
    .q   (commit_req_seen)
  );

  ssm_sync u_irq_req_to_core (
    .clk (core_clk),
    .d   (irq_req),
    .q   (irq_req_seen)
  );

  ssm_sync u_status_ack_to_core (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // commit request, apb side
  // requests and acknowledges are levels that reset to 0, so that a reset on either side never looks like a new request
  logic core_reset_entered;
  logic core_in_reset_last;

  assign core_reset_entered = core_in_reset && !core_in_reset_last;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      commit_pending <= 1'b0;
      commit_req <= 1'b0;
      core_in_reset_last <= 1'b0;
    end else begin
      core_in_reset_last <= core_in_reset;

      if (core_reset_entered) begin
        commit_pending <= 1'b0;
      end else if (commit_request) begin
        commit_pending <= 1'b1;
      end else if (commit_req && commit_ack_seen) begin
        commit_pending <= 1'b0;
      end

      if (core_in_reset) begin
        commit_req <= 1'b0;
      end else if (commit_req && commit_ack_seen) begin
        commit_req <= 1'b0;
      end else if (commit_pending && !commit_ack_seen) begin
        commit_req <= 1'b1;
      end
    end
  end

  // interrupt clear and enable writes, apb side
  // an enable write that meets a core reset is kept in the APB copy, and after the reset the enables are sent again
  // from that copy, so that IRQ_ENABLE and the core agree
  logic       irq_busy;
  logic       irq_restoring;
  logic       restore;
  logic       restore_start;
  logic       irq_req_enable;
  logic [3:0] irq_req_data;

  assign restore_start = restore && !irq_busy && !core_in_reset && !(irq_write && !irq_write_done);

  // the data is taken from the setup phase on, one cycle before the request rises
  always_ff @(posedge apb_clk) begin
    if (restore_start) begin
      irq_req_enable <= 1'b1;
      irq_req_data <= apb_irq_enable;
    end else if (irq_write_select && !irq_busy) begin
      irq_req_enable <= irq_write_enable;
      irq_req_data <= irq_write_data;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      irq_busy <= 1'b0;
      irq_restoring <= 1'b0;
      irq_req <= 1'b0;
      irq_write_done <= 1'b0;
      restore <= 1'b0;
      apb_irq_enable <= 4'd0;
    end else begin
      irq_write_done <= 1'b0;

      if (core_in_reset_last && !core_in_reset) begin
        restore <= 1'b1;
      end else if (restore_start) begin
        restore <= 1'b0;
      end

      if (!irq_busy) begin
        if (irq_write && !irq_write_done) begin
          if (core_in_reset) begin
            // the core domain takes the enables from this copy once it leaves reset
            irq_write_done <= 1'b1;
            if (irq_write_enable) begin
              apb_irq_enable <= irq_write_data;
            end
          end else begin
            irq_busy <= 1'b1;
            irq_req <= !irq_ack_seen;
          end
        end else if (restore_start) begin
          irq_busy <= 1'b1;
          irq_restoring <= 1'b1;
        end
      end else if (core_in_reset) begin
        irq_busy <= 1'b0;
        irq_restoring <= 1'b0;
        irq_req <= 1'b0;
        irq_write_done <= !irq_restoring;
        if (irq_req_enable) begin
          apb_irq_enable <= irq_req_data;
        end
      end else if (irq_req && irq_ack_seen) begin
        irq_busy <= 1'b0;
        irq_restoring <= 1'b0;
        irq_req <= 1'b0;
        irq_write_done <= !irq_restoring;
        if (irq_req_enable) begin
          apb_irq_enable <= irq_req_data;
        end
      end else if (!irq_ack_seen) begin
        irq_req <= 1'b1;
      end
    end
  end

  // status copy, apb side
  // cleared by the core reset indication and not by apb_rst, so that a read right after an APB reset sees the core state
  logic [5:0] status_held;
  logic [5:0] status_copy;

  always_ff @(posedge apb_clk) begin
    if (core_in_reset) begin
      status_ack <= 1'b0;
      status_copy <= 6'd0;
    end else if (status_req_seen != status_ack) begin
      status_ack <= status_req_seen;
      status_copy <= status_held;
    end
  end

  assign {apb_frame_busy, apb_configured, apb_irq_status} = status_copy;

  // commit, core side
  logic take;

  assign take = frame_start_accepted && commit_req_seen && !commit_ack && !apb_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_ack <= 1'b0;
    end else begin
      if (take) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_seen || apb_in_reset) begin
        commit_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
      cfg_bpc <= 4'd0;
      cfg_chroma <= 2'd0;
      cfg_slice_count <= 3'd0;
      cfg_vc <= 2'd0;
      cfg_pic_height <= 16'd0;
      cfg_slice_height <= 16'd0;
      cfg_chunk_size <= 10'd0;
      cfg_groups_per_line <= 16'd0;
    end else if (take) begin
      cfg_valid <= 1'b1;
      cfg_bpc <= held_bpc;
      cfg_chroma <= held_chroma;
      cfg_slice_count <= held_slice_count;
      cfg_vc <= held_vc;
      cfg_pic_height <= held_pic_height;
      cfg_slice_height <= held_slice_height;
      cfg_chunk_size <= held_chunk_size;
      cfg_groups_per_line <= held_groups_per_line;
    end
  end

  assign commit_done = take;

  // interrupt writes, core side
  logic apply;

  assign apply = irq_req_seen && !irq_ack && !apb_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      irq_ack <= 1'b0;
    end else if (apply) begin
      irq_ack <= 1'b1;
    end else if (!irq_req_seen || apb_in_reset) begin
      irq_ack <= 1'b0;
    end
  end

  assign irq_clear = apply && !irq_req_enable;
  assign irq_enable_write = apply && irq_req_enable;
  assign irq_write_value = irq_req_data;

  // status copy, core side
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
      status_held <= 6'd0;
    end else if (status_ack_seen == status_req) begin
      status_req <= !status_req;
      status_held <= {frame_busy, cfg_valid, irq_status};
    end
  end

endmodule
