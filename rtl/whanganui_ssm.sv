module whanganui_ssm #(
  parameter int SLICES = 3
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [SLICES-1:0]     enc_valid,
  output logic [SLICES-1:0]     enc_ready,
  input  logic [SLICES*144-1:0] enc_data,
  input  logic [SLICES*24-1:0]  enc_size,
  input  logic                  disp_frame_start,
  input  logic                  disp_line_start,
  output logic                  irq,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  lane_clk,
  input  logic                  lane_rst_n,
  output logic [15:0]           phy_lane0_data,
  output logic [15:0]           phy_lane1_data,
  output logic [15:0]           phy_lane2_data,
  output logic [15:0]           phy_lane3_data,
  output logic                  phy_lane0_hs_req,
  output logic                  phy_lane1_hs_req,
  output logic                  phy_lane2_hs_req,
  output logic                  phy_lane3_hs_req,
  output logic                  phy_lane0_clk,
  output logic                  phy_lane1_clk,
  output logic                  phy_lane2_clk,
  output logic                  phy_lane3_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [9:0]            scan_in,
  output logic [9:0]            scan_out
);

  // reset synchronizers
  logic core_rst;
  logic lane_rst;
  logic apb_rst;

  ssm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  ssm_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .reset_n   (lane_rst_n),
    .test_mode (test_mode),
    .reset     (lane_rst)
  );

  ssm_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_rst)
  );

  // configuration
  logic        cfg_valid;
  logic [3:0]  cfg_bpc;
  logic [1:0]  cfg_chroma;
  logic [2:0]  cfg_slice_count;
  logic [1:0]  cfg_vc;
  logic [15:0] cfg_pic_height;
  logic [15:0] cfg_slice_height;
  logic [9:0]  cfg_chunk_size;
  logic [15:0] cfg_groups_per_line;
  logic        commit_done;
  logic [3:0]  held_bpc;
  logic [1:0]  held_chroma;
  logic [2:0]  held_slice_count;
  logic [1:0]  held_vc;
  logic [15:0] held_pic_height;
  logic [15:0] held_slice_height;
  logic [9:0]  held_chunk_size;
  logic [15:0] held_groups_per_line;

  // gate enables and gated clocks
  logic [SLICES-1:0] slice_enable;
  logic              packet_enable;
  logic              lane_write_enable;
  logic              lane_enable;
  logic              apb_enable;
  logic [SLICES-1:0] slice_clk;
  logic              packet_clk;
  logic              lane_write_clk;
  logic              lane_gated_clk;
  logic              apb_gated_clk;

  // slices
  logic [SLICES-1:0]    slice_ready;
  logic [SLICES-1:0]    slice_busy;
  logic [SLICES-1:0]    slice_overrun;
  logic [SLICES-1:0]    slice_stale;
  logic [SLICES-1:0]    chunk_ready;
  logic [SLICES-1:0]    chunk_read;
  logic [5:0]           chunk_address;
  logic [SLICES*64-1:0] chunk_data;
  logic [SLICES-1:0]    chunk_done;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    ssm_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (slice_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[s])
    );

    ssm_slice u_slice (
      .clk                  (slice_clk[s]),
      .free_clk             (core_clk),
      .rst                  (core_rst),
      .commit_take          (commit_done),
      .held_bpc             (held_bpc),
      .held_chroma          (held_chroma),
      .held_groups_per_line (held_groups_per_line),
      .held_slice_height    (held_slice_height),
      .held_chunk_size      (held_chunk_size),
      .cfg_bpc              (cfg_bpc),
      .cfg_chroma           (cfg_chroma),
      .cfg_groups_per_line  (cfg_groups_per_line),
      .cfg_slice_height     (cfg_slice_height),
      .cfg_chunk_size       (cfg_chunk_size),
      .enc_valid            (enc_valid[s]),
      .enc_ready            (slice_ready[s]),
      .enc_data             (enc_data[s*144 +: 144]),
      .enc_size             (enc_size[s*24 +: 24]),
      .chunk_ready          (chunk_ready[s]),
      .chunk_read           (chunk_read[s]),
      .chunk_address        (chunk_address),
      .chunk_data           (chunk_data[s*64 +: 64]),
      .chunk_done           (chunk_done[s]),
      .overrun              (slice_overrun[s]),
      .geometry_stale       (slice_stale[s]),
      .busy                 (slice_busy[s])
    );
  end

  // the asynchronous reset assertion drops enc_ready at once, so that no group is taken at the first edge of a reset
  assign enc_ready = slice_ready & {SLICES{!core_rst}};

  // packet unit
  logic        strobe_pending;
  logic        frame_strobe;
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic        fifo_write_last;
  logic [3:0]  fifo_free;
  logic        fifo_write_flush;
  logic        fifo_write_wake;
  logic        frame_start_accepted;
  logic        frame_done;
  logic        frame_error;
  logic        frame_busy;
  logic        packet_busy;

  ssm_clock_gate u_packet_gate (
    .clk         (core_clk),
    .enable      (packet_enable),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  ssm_packet_unit #(
    .SLICES (SLICES)
  ) u_packet_unit (
    .core_clk             (core_clk),
    .clk                  (packet_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .disp_frame_start     (disp_frame_start),
    .disp_line_start      (disp_line_start),
    .strobe_pending       (strobe_pending),
    .frame_strobe         (frame_strobe),
    .cfg_valid            (cfg_valid),
    .cfg_slice_count      (cfg_slice_count),
    .cfg_chunk_size       (cfg_chunk_size),
    .cfg_pic_height       (cfg_pic_height),
    .cfg_vc               (cfg_vc),
    .chunk_ready          (chunk_ready),
    .chunk_read           (chunk_read),
    .chunk_address        (chunk_address),
    .chunk_data           (chunk_data),
    .chunk_done           (chunk_done),
    .fifo_free            (fifo_free),
    .fifo_flush           (fifo_write_flush),
    .fifo_write           (fifo_write),
    .fifo_data            (fifo_write_data),
    .fifo_last            (fifo_write_last),
    .frame_start_accepted (frame_start_accepted),
    .frame_done           (frame_done),
    .frame_error          (frame_error),
    .frame_busy           (frame_busy),
    .busy                 (packet_busy)
  );

  // lane FIFO
  logic        fifo_read;
  logic [63:0] fifo_read_data;
  logic        fifo_read_last;
  logic        fifo_read_empty;
  logic        fifo_read_start;
  logic        fifo_read_flush;
  logic        fifo_read_wake;

  ssm_clock_gate u_lane_write_gate (
    .clk         (core_clk),
    .enable      (lane_write_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_write_clk)
  );

  ssm_clock_gate u_lane_gate (
    .clk         (lane_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_gated_clk)
  );

  ssm_lane_fifo u_lane_fifo (
    .core_clk     (core_clk),
    .write_clk    (lane_write_clk),
    .write_rst    (core_rst),
    .test_enable  (scan_en),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_last   (fifo_write_last),
    .write_free   (fifo_free),
    .write_flush  (fifo_write_flush),
    .write_wake   (fifo_write_wake),
    .lane_clk     (lane_clk),
    .read_clk     (lane_gated_clk),
    .read_rst     (lane_rst),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_last    (fifo_read_last),
    .read_empty   (fifo_read_empty),
    .read_start   (fifo_read_start),
    .read_flush   (fifo_read_flush),
    .read_wake    (fifo_read_wake)
  );

  // lane side
  logic [63:0] lane_data;
  logic        lane_hs_req;
  logic        lane_clock_enable;
  logic        lane_busy;

  ssm_lane_distributor u_lane_distributor (
    .clk               (lane_gated_clk),
    .rst               (lane_rst),
    .fifo_data         (fifo_read_data),
    .fifo_last         (fifo_read_last),
    .fifo_empty        (fifo_read_empty),
    .fifo_start        (fifo_read_start),
    .fifo_flush        (fifo_read_flush),
    .fifo_read         (fifo_read),
    .lane_data         (lane_data),
    .lane_hs_req       (lane_hs_req),
    .lane_clock_enable (lane_clock_enable),
    .busy              (lane_busy)
  );

  // the clusters sit on the ungated lane_clk, so that each forwarded clock passes a single gate
  logic [15:0] phy_data [4];
  logic [3:0]  phy_hs_req;
  logic [3:0]  phy_clk;

  for (genvar n = 0; n < 4; n++) begin : gen_lane
    ssm_lane_cluster u_cluster (
      .clk               (lane_clk),
      .rst               (lane_rst),
      .test_enable       (scan_en),
      .data_next         (lane_data[n*16 +: 16]),
      .hs_req_next       (lane_hs_req),
      .clock_enable_next (lane_clock_enable),
      .data              (phy_data[n]),
      .hs_req            (phy_hs_req[n]),
      .forwarded_clk     (phy_clk[n])
    );
  end

  assign phy_lane0_data = phy_data[0];
  assign phy_lane1_data = phy_data[1];
  assign phy_lane2_data = phy_data[2];
  assign phy_lane3_data = phy_data[3];
  assign phy_lane0_hs_req = phy_hs_req[0];
  assign phy_lane1_hs_req = phy_hs_req[1];
  assign phy_lane2_hs_req = phy_hs_req[2];
  assign phy_lane3_hs_req = phy_hs_req[3];
  assign phy_lane0_clk = phy_clk[0];
  assign phy_lane1_clk = phy_clk[1];
  assign phy_lane2_clk = phy_clk[2];
  assign phy_lane3_clk = phy_clk[3];

  // register file
  logic        commit_request;
  logic        commit_pending;
  logic        irq_write_select;
  logic        irq_write;
  logic        irq_write_enable;
  logic [3:0]  irq_write_data;
  logic        irq_write_done;
  logic        apb_configured;
  logic        apb_frame_busy;
  logic [3:0]  apb_irq_status;
  logic [3:0]  apb_irq_enable;

  ssm_clock_gate u_apb_gate (
    .clk         (apb_clk),
    .enable      (apb_enable),
    .test_enable (scan_en),
    .gated_clk   (apb_gated_clk)
  );

  ssm_regfile #(
    .SLICES (SLICES)
  ) u_regfile (
    .clk                  (apb_gated_clk),
    .rst                  (apb_rst),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .commit_pending       (commit_pending),
    .configured           (apb_configured),
    .frame_busy           (apb_frame_busy),
    .irq_status           (apb_irq_status),
    .irq_enable           (apb_irq_enable),
    .irq_write_done       (irq_write_done),
    .commit_request       (commit_request),
    .irq_write_select     (irq_write_select),
    .irq_write            (irq_write),
    .irq_write_enable     (irq_write_enable),
    .irq_write_data       (irq_write_data),
    .held_bpc             (held_bpc),
    .held_chroma          (held_chroma),
    .held_slice_count     (held_slice_count),
    .held_vc              (held_vc),
    .held_pic_height      (held_pic_height),
    .held_slice_height    (held_slice_height),
    .held_chunk_size      (held_chunk_size),
    .held_groups_per_line (held_groups_per_line)
  );

  // configuration transfer
  logic [3:0] irq_status;
  logic       irq_clear;
  logic       irq_enable_write;
  logic [3:0] irq_write_value;

  ssm_config_sync u_config (
    .apb_clk              (apb_clk),
    .apb_rst              (apb_rst),
    .commit_request       (commit_request),
    .commit_pending       (commit_pending),
    .held_bpc             (held_bpc),
    .held_chroma          (held_chroma),
    .held_slice_count     (held_slice_count),
    .held_vc              (held_vc),
    .held_pic_height      (held_pic_height),
    .held_slice_height    (held_slice_height),
    .held_chunk_size      (held_chunk_size),
    .held_groups_per_line (held_groups_per_line),
    .irq_write_select     (irq_write_select),
    .irq_write            (irq_write),
    .irq_write_enable     (irq_write_enable),
    .irq_write_data       (irq_write_data),
    .irq_write_done       (irq_write_done),
    .apb_configured       (apb_configured),
    .apb_frame_busy       (apb_frame_busy),
    .apb_irq_status       (apb_irq_status),
    .apb_irq_enable       (apb_irq_enable),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .frame_start_accepted (frame_start_accepted),
    .frame_busy           (frame_busy),
    .irq_status           (irq_status),
    .cfg_valid            (cfg_valid),
    .cfg_bpc              (cfg_bpc),
    .cfg_chroma           (cfg_chroma),
    .cfg_slice_count      (cfg_slice_count),
    .cfg_vc               (cfg_vc),
    .cfg_pic_height       (cfg_pic_height),
    .cfg_slice_height     (cfg_slice_height),
    .cfg_chunk_size       (cfg_chunk_size),
    .cfg_groups_per_line  (cfg_groups_per_line),
    .commit_done          (commit_done),
    .irq_clear            (irq_clear),
    .irq_enable_write     (irq_enable_write),
    .irq_write_value      (irq_write_value)
  );

  // interrupts
  ssm_irq u_irq (
    .clk          (core_clk),
    .rst          (core_rst),
    .frame_done   (frame_done),
    .commit_done  (commit_done),
    .frame_error  (frame_error),
    .overrun      (|slice_overrun),
    .clear        (irq_clear),
    .clear_mask   (irq_write_value),
    .enable_write (irq_enable_write),
    .enable_data  (irq_write_value),
    .irq_status   (irq_status),
    .irq          (irq)
  );

  // gate control
  ssm_gate_control #(
    .SLICES (SLICES)
  ) u_gate_control (
    .core_rst          (core_rst),
    .slice_busy        (slice_busy),
    .slice_stale       (slice_stale),
    .frame_strobe      (frame_strobe),
    .packet_busy       (packet_busy),
    .strobe_pending    (strobe_pending),
    .fifo_write        (fifo_write),
    .write_wake        (fifo_write_wake),
    .lane_rst          (lane_rst),
    .lane_busy         (lane_busy),
    .read_wake         (fifo_read_wake),
    .apb_rst           (apb_rst),
    .apb_psel          (apb_psel),
    .slice_enable      (slice_enable),
    .packet_enable     (packet_enable),
    .lane_write_enable (lane_write_enable),
    .lane_enable       (lane_enable),
    .apb_enable        (apb_enable)
  );

  // scan chains are stitched by the flow
  logic [9:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 10'd0;

endmodule
