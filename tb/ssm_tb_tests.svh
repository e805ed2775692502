task automatic report_frame(string run);
  $display("%s: frame %0d (bpc %0d, chroma %0d, %0d slices, %0dx%0d slice, %0d lines, chunk %0d) %0d bursts match",
           run, frame_number, geometry.bpc, geometry.chroma, geometry.slice_count, geometry.slice_width,
           geometry.slice_height, geometry.pic_height, chunk_bytes(geometry), bursts_seen);
endtask

function automatic geometry_t workload_geometry();
  return make_geometry(8, 0, slices, 0, 4, 1440 / slices, 2, 128);
endfunction

task automatic test_workload();
  bring_up();
  measure = 1;
  gap_percent = 0;
  for (int f = 0; f < 2; f++) begin
    run_frame(workload_geometry(), CONTENT_WORKLOAD, LINE_CYCLES, 1);
    report_frame("workload");
    repeat (LINE_CYCLES / 2) @(posedge core_clk);
  end
  if (stall_cycles != 0)
    fail($sformatf("enc_ready low in %0d cycles with enc_valid high on the sustained workload", stall_cycles));
  $display("FIGURE lane_bits_per_cycle %0.3f", real'(lane_bits) / real'(hs_cycles));
  $display("FIGURE groups_per_valid_cycle %0.3f", real'(groups_taken) / real'(valid_cycles));
endtask

task automatic test_idle();
  bring_up();
  idle_junk = 0;
  configure(workload_geometry());
  frame_start();
  commit_check();
  enable_write(4'hF);
  irq_must_be_low = 1;
  pace_lines(10, LINE_CYCLES);
  status_settle();
  reg_expect(ADDR_IRQ_STATUS, 32'h0);
  if (hs_cycles != 0 || bursts_seen != 0)
    fail("lanes active without groups");
  $display("idle: %0d line strobes, no burst, irq low", strobes_in_frame);
endtask

task automatic test_depths();
  bring_up();
  gap_percent = 10;
  run_frame(make_geometry(12, 3, slices, 2, 4, 120, 4, 0), CONTENT_RANDOM, 300, 0);
  report_frame("depths");
  run_frame(make_geometry(10, 1, slices, 1, 4, 90, 4, 0), CONTENT_RANDOM, 300, 0);
  report_frame("depths");
  first_group_directed = 1;
  run_frame(make_geometry(12, 0, slices, 0, 2, 60, 2, 0), CONTENT_RANDOM, 300, 0);
  report_frame("depths");
  first_group_directed = 0;
  run_frame(make_geometry(10, 3, slices, 3, 2, 33, 1, 0), CONTENT_RANDOM, 100, 0);
  report_frame("depths");
  run_frame(make_geometry(12, 1, slices, 1, 4, 45, 2, 0), CONTENT_RANDOM, 100, 0);
  report_frame("depths");
endtask

task automatic test_formats();
  bring_up();
  gap_percent = 5;
  inactive_ones = 1;
  run_frame(make_geometry(8, 0, slices, 0, 4, 120, 2, 0), CONTENT_WORKLOAD, 400, 1);
  report_frame("formats");
  inactive_ones = 0;
  run_frame(make_geometry(8, 0, slices, 3, 4, 120, 2, 0), CONTENT_RANDOM, 400, 0);
  report_frame("formats");
  run_frame(make_geometry(8, 2, slices, 1, 4, 120, 2, 0), CONTENT_WORKLOAD, 400, 1);
  report_frame("formats");
  run_frame(make_geometry(8, 2, slices, 2, 2, 61, 2, 0), CONTENT_RANDOM, 200, 0);
  report_frame("formats");
  inactive_ones = 1;
  run_frame(make_geometry(8, 1, 1, 0, 2, 200, 1, 0), CONTENT_WORKLOAD, 200, 0);
  report_frame("formats");
  if (slices > 1) begin
    run_frame(make_geometry(8, 0, slices - 1, 2, 2, 48, 2, 0), CONTENT_WORKLOAD, 200, 0);
    report_frame("formats");
  end
endtask

task automatic test_fill();
  int depth [4] = '{8, 10, 12, 12};
  int chroma [4] = '{0, 1, 3, 0};
  int substream [4] = '{0, 1, 3, 2};
  bring_up();
  gap_percent = 0;
  for (int k = 0; k < 4; k++) begin
    fill_substream = substream[k];
    run_frame(make_geometry(depth[k], chroma[k], slices, 0, 2, 375, 2, 0), CONTENT_FILL, 4, 0);
    first_group_check($sformatf("fill substream %0d", fill_substream));
  end
  first_group_frames();
endtask

task automatic test_release();
  bring_up();
  gap_percent = 0;
  run_frame(make_geometry(8, 0, slices, 0, 2, 600, 2, 0), CONTENT_CHROMA1, 4, 0);
  report_frame("release");
  run_frame(make_geometry(10, 2, slices, 1, 2, 600, 2, 0), CONTENT_CHROMA1, 4, 0);
  report_frame("release");
  run_frame(make_geometry(12, 3, slices, 2, 2, 600, 2, 0), CONTENT_CHROMA1, 4, 0);
  report_frame("release");
  run_frame(make_geometry(8, 2, slices, 0, 2, 600, 2, 0), CONTENT_FLAT, 4, 0);
  report_frame("release");
endtask

task automatic test_slice_end();
  bring_up();
  gap_percent = 0;
  run_frame(make_geometry(8, 0, slices, 0, 2, 1440 / slices, 1, 0), CONTENT_WORKLOAD, 800, 1);
  report_frame("slice_end short slices");

  // slice 0 black, the last slice with substream 1 ending on a word boundary
  black_slice = 0;
  word_end_slice = slices - 1;
  word_end_substream = 1;
  model_zero_words = 0;
  run_frame(make_geometry(8, 0, slices, 0, 8, 60, 4, 0), CONTENT_WORKLOAD, 300, 1, 16);
  if (model_zero_words == 0)
    fail("bench: no request after the end of a substream");
  report_frame("slice_end black slice and word end");
  for (int k = 1; k < 4; k++)
    for (int i = 0; i < chunk_bytes(geometry); i++)
      if (chunk_store[0][k * chunk_bytes(geometry) + i] != 0)
        fail("bench: black slice content reaches its second chunk");
  black_slice = -1;

  word_end_slice = 0;
  word_end_substream = 0;
  model_zero_words = 0;
  run_frame(make_geometry(12, 2, slices, 1, 4, 90, 2, 0), CONTENT_RANDOM, 300, 0);
  if (model_zero_words == 0)
    fail("bench: no request after the end of a substream");
  report_frame("slice_end word end at 12 bpc");
  word_end_slice = -1;

  // two strobes ahead of the first complete chunk
  run_frame(make_geometry(8, 0, slices, 0, 6, 120, 2, 0), CONTENT_WORKLOAD, 900, 1, 8, 2);
  report_frame("slice_end early strobes");

  // zero word right after the last word, next slice row arriving
  tail_search = 1;
  model_zero_words = 0;
  run_frame(make_geometry(8, 0, slices, 2, 4, 120, 2, 0), CONTENT_RANDOM, 300, 0);
  if (model_zero_words < slices)
    fail("bench: too few requests after the end of a substream");
  report_frame("slice_end zero word right after the last word");
  tail_search = 0;

  // slices of 2, 3 and 13 lines
  run_frame(make_geometry(8, 0, slices, 0, 4, 6, 2, 0), CONTENT_WORKLOAD, 200, 1);
  report_frame("slice_end two groups a line");
  run_frame(make_geometry(8, 0, slices, 1, 6, 3, 3, 0), CONTENT_WORKLOAD, 200, 1);
  report_frame("slice_end one group a line");
  run_frame(make_geometry(10, 1, slices, 3, 26, 6, 13, 0), CONTENT_WORKLOAD, 200, 1);
  report_frame("slice_end thirteen lines a slice");
  single_group_frames();
endtask

task automatic test_backpressure();
  geometry_t g;
  bring_up();
  gap_percent = 30;
  run_frame(make_geometry(12, 0, slices, 0, 8, 90, 4, 0), CONTENT_RANDOM, 50, 0);
  report_frame("backpressure gaps");
  gap_percent = 0;
  run_frame(make_geometry(12, 3, slices, 1, 4, 60, 2, 0), CONTENT_HEAVY, 4, 0);
  report_frame("backpressure heavy");
  run_frame(make_geometry(8, 0, slices, 0, 4, 1440 / slices, 2, 128), CONTENT_WORKLOAD, 100, 0);
  report_frame("backpressure fast lines");

  // the first slice row overruns its chunks, the second fits
  heavy_row = 0;
  g = make_geometry(8, 0, slices, 0, 4, 60, 2, 170);
  run_frame(g, CONTENT_WORKLOAD, 300, 0);
  if (!expected_overrun)
    fail("bench: overrun content fits its chunks");
  report_frame("backpressure overrun");
  heavy_row = -1;
  run_frame(g, CONTENT_WORKLOAD, 300, 0);
  report_frame("backpressure after overrun");
  if (stall_cycles == 0)
    fail("bench: enc_ready never held a group back");
  $display("backpressure: %0d cycles with a group held back", stall_cycles);
  overrun_commit_frames();
endtask

// interrupt clear against an event in a swept core cycle
task automatic irq_race_trial(int offset, output int outcome);
  bit samples [$];
  logic [31:0] data;

  @(posedge apb_clk);
  fork
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    begin
      repeat (offset) @(posedge core_clk);
      pulse_frame_start();
    end
    repeat (160) begin
      @(posedge core_clk);
      samples.push_back(irq);
    end
  join
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  if (data[2] != samples[samples.size() - 1] || irq != data[2])
    fail($sformatf("irq %b does not follow frame_error %b", irq, data[2]));

  // 0 cleared, 1 kept through the clear, 2 cleared and set again
  outcome = data[2] ? 1 : 0;
  foreach (samples[i])
    if (!samples[i] && data[2])
      outcome = 2;
  if (!data[2]) begin
    pulse_frame_start();
    status_settle();
  end
endtask

task automatic test_apb();
  logic [31:0] data;
  logic [31:0] value;
  geometry_t g;
  geometry_t g2;
  geometry_t g3;
  logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
  logic [11:0] read_write [4] = '{ADDR_FORMAT, ADDR_PIC_SIZE, ADDR_SLICE_SIZE, ADDR_BPP};
  logic [31:0] field_mask [4] = '{32'h373F, 32'hFFFF, 32'hFFFF_FFFF, 32'h3FF};
  int outcomes [3];
  int first_kept;
  int again = 0;

  bring_up();

  // reset values
  reg_expect(ADDR_ID, {24'h5353_01, 8'(slices)});
  reg_expect(ADDR_CTRL, 0);
  reg_expect(ADDR_STATUS, 0);
  reg_expect(ADDR_IRQ_STATUS, 0);
  reg_expect(ADDR_IRQ_ENABLE, 0);
  foreach (read_write[i])
    reg_expect(read_write[i], 0);
  reg_expect(ADDR_DERIVED, 0);
  $display("apb: reset values");

  // errors and read-only registers
  foreach (unmapped[i]) begin
    reg_read(unmapped[i], data, 1);
    reg_write(unmapped[i], $urandom, 1);
  end
  reg_write(ADDR_ID, $urandom, 1);
  reg_write(ADDR_STATUS, $urandom, 1);
  reg_write(ADDR_DERIVED, $urandom, 1);
  reg_expect(ADDR_ID, {24'h5353_01, 8'(slices)});
  reg_expect(ADDR_DERIVED, 0);
  status_settle();
  reg_expect(ADDR_STATUS, 0);
  $display("apb: pslverr on unmapped addresses and read-only registers");

  // read-write fields
  repeat (8)
    foreach (read_write[i]) begin
      value = $urandom;
      reg_write(read_write[i] | 12'($urandom_range(3)), value);
      reg_expect(read_write[i] | 12'($urandom_range(3)), value & field_mask[i]);
    end
  repeat (4) begin
    value = $urandom;
    enable_write(value[3:0]);
    reg_expect(ADDR_IRQ_ENABLE, value & 32'hF);
  end
  if (irq)
    fail("irq high with no status bit set");
  reg_write(ADDR_CTRL, 0);
  reg_expect(ADDR_CTRL, 0);
  $display("apb: read-write fields and ignored address bits");

  // derived values
  repeat (16) begin
    int width = $urandom_range(1, 2000);
    int bpp = $urandom_range(1, 1023);
    if ((width * bpp + 127) / 128 > 1023)
      bpp = 1023 * 128 / width;
    g = make_geometry(8, 0, 1, 0, 2, width, 2, bpp);
    reg_write(ADDR_SLICE_SIZE, width | 2 << 16);
    reg_write(ADDR_BPP, bpp);
    reg_expect(ADDR_DERIVED, {16'(groups_per_line(g)), 6'h0, 10'(chunk_bytes(g))});
  end
  $display("apb: DERIVED");

  // illegal commits
  g = make_geometry(8, 0, slices, 0, 4, 60, 2, 128);
  for (int k = 0; k < 14; k++) begin
    g2 = g;
    case (k)
      0: g2.bpc = 0;
      1: g2.bpc = 7;
      2: g2.bpc = 9;
      3: g2.bpc = 11;
      4: g2.bpc = 13;
      5: g2.bpc = 15;
      6: g2.slice_count = 0;
      7: g2.slice_count = slices + 1;
      8: g2.slice_width = 0;
      9: g2.slice_height = 0;
      10: g2.pic_height = 0;
      11: g2.bpp = 0;
      12: begin
        g2.slice_width = 513;
        g2.bpp = 128;
      end
      default: begin
        g2.slice_width = 16'hFFFF;
        g2.bpp = 1023;
      end
    endcase
    reg_write(ADDR_FORMAT, g2.bpc | g2.chroma << 4 | g2.slice_count << 8 | g2.vc << 12);
    reg_write(ADDR_PIC_SIZE, g2.pic_height);
    reg_write(ADDR_SLICE_SIZE, g2.slice_width | g2.slice_height << 16);
    reg_write(ADDR_BPP, g2.bpp);
    reg_write(ADDR_CTRL, 1, 1);
    reg_expect(ADDR_CTRL, 0);
  end
  status_settle();
  reg_expect(ADDR_STATUS, 0);
  reg_expect(ADDR_IRQ_STATUS, 0);
  $display("apb: illegal commits rejected");

  // commit, geometry locked while pending, a second request
  enable_write(4'h0);
  g = make_geometry(8, 0, slices, 0, 4, 60, 2, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 8);
  configure(g);
  status_settle();
  reg_expect(ADDR_STATUS, 32'h1, 32'h3);
  reg_write(ADDR_FORMAT, 32'h0A, 1);
  reg_write(ADDR_PIC_SIZE, 32'h8, 1);
  reg_write(ADDR_SLICE_SIZE, 32'h0001_0003, 1);
  reg_write(ADDR_BPP, 32'h1, 1);
  reg_expect(ADDR_FORMAT, g.bpc | g.chroma << 4 | g.slice_count << 8 | g.vc << 12);
  reg_expect(ADDR_PIC_SIZE, g.pic_height);
  reg_expect(ADDR_SLICE_SIZE, g.slice_width | g.slice_height << 16);
  reg_expect(ADDR_BPP, g.bpp);
  reg_write(ADDR_CTRL, 1);
  reg_expect(ADDR_CTRL, 1);
  run_prepared_frame(g, 300, 0);
  report_frame("apb commit");

  // geometry written across a frame start without the commit bit
  g2 = make_geometry(8, 2, slices, 2, 2, 90, 1, 0);
  prepare_frame(g2, CONTENT_WORKLOAD);
  g2 = fit_bpp(g2, 8);
  reg_write(ADDR_FORMAT, g2.bpc | g2.chroma << 4 | g2.slice_count << 8 | g2.vc << 12);
  prepare_frame(g, CONTENT_WORKLOAD);
  pace_free = 1;
  line_paced = 0;
  frame_start();
  launch_frame();
  fork
    pace_lines(g.pic_height, 300);
    wait_frame();
    begin
      reg_write(ADDR_PIC_SIZE, g2.pic_height);
      reg_write(ADDR_SLICE_SIZE, g2.slice_width | g2.slice_height << 16);
      reg_write(ADDR_BPP, g2.bpp);
    end
  join
  frame_status_check();
  report_frame("apb geometry without commit");

  // the same writes and a commit, across a frame start
  reg_write(ADDR_FORMAT, g.bpc | g.chroma << 4 | g.slice_count << 8 | g.vc << 12);
  prepare_frame(g, CONTENT_WORKLOAD);
  frame_start();
  launch_frame();
  fork
    pace_lines(g.pic_height, 300);
    wait_frame();
    begin
      reg_write(ADDR_FORMAT, g2.bpc | g2.chroma << 4 | g2.slice_count << 8 | g2.vc << 12);
      reg_write(ADDR_PIC_SIZE, g2.pic_height);
      reg_write(ADDR_SLICE_SIZE, g2.slice_width | g2.slice_height << 16);
      reg_write(ADDR_BPP, g2.bpp);
      reg_write(ADDR_CTRL, 1);
      pending_geometry = g2;
      commit_pending = 1;
    end
  join
  frame_status_check();
  report_frame("apb commit across a frame start, old geometry");
  prepare_frame(g2, CONTENT_WORKLOAD);
  run_prepared_frame(g2, 300, 0);
  report_frame("apb commit across a frame start, new geometry");

  // frame start while the frame is busy, with a commit pending that it must not take
  g3 = make_geometry(10, 1, slices, 1, 2, 60, 2, 0);
  prepare_frame(g3, CONTENT_RANDOM);
  g3 = fit_bpp(g3, 8);
  prepare_frame(g2, CONTENT_WORKLOAD);
  frame_start();
  launch_frame();
  feed_enable = 0;
  configure(g3);
  frame_start();
  status_settle();
  line_paced = 0;
  pace_free = 1;
  reg_expect(ADDR_STATUS, 32'h7, 32'h7);
  reg_read(ADDR_IRQ_STATUS, data);
  if (data[2:1] != 2'b10)
    fail($sformatf("frame start while busy gives IRQ_STATUS %h", data));

  // clear mid-frame, irq within four core cycles of completion
  enable_write(4'h4);
  repeat (5) @(posedge core_clk);
  if (!irq)
    fail("irq low with frame_error set and enabled");
  reg_write(ADDR_IRQ_STATUS, 32'h4);
  repeat (5) @(posedge core_clk);
  if (irq)
    fail("irq still high 4 core cycles after the clear completed");
  pulse_frame_start();
  repeat (8) @(posedge core_clk);
  if (!irq)
    fail("irq low after a second frame_error");
  enable_write(4'h0);
  repeat (5) @(posedge core_clk);
  if (irq)
    fail("irq still high 4 core cycles after the enable was cleared");
  enable_write(4'h4);
  repeat (5) @(posedge core_clk);
  if (!irq)
    fail("irq low 4 core cycles after the enable was set");
  $display("apb: frame_error while busy, pending commit kept, clear and enable timing");

  // an event in the cycle that the clear is applied wins
  outcomes = '{0, 0, 0};
  first_kept = -1;
  for (int offset = 0; offset < 100; offset += 2) begin
    int outcome;
    irq_race_trial(offset, outcome);
    outcomes[outcome]++;
    if (outcome != 0 && first_kept < 0)
      first_kept = offset;
  end
  if (first_kept < 0)
    fail("the clear removed every frame_error event up to 100 core cycles after it started");
  for (int trial = 0; trial < 40; trial++) begin
    int outcome;
    irq_race_trial(first_kept - 2 + trial % 4, outcome);
    outcomes[outcome]++;
  end
  if (outcomes[1] == 0)
    fail($sformatf("no event met its clear and won (%0d cleared, %0d set again)", outcomes[0], outcomes[2]));
  $display("apb: event against clear, %0d cleared, %0d kept, %0d set again", outcomes[0], outcomes[1], outcomes[2]);

  // the busy frame finishes, then the pending commit is taken
  enable_write(4'hF);
  finish_busy_frame();
  report_frame("apb busy frame");
  prepare_frame(g3, CONTENT_RANDOM);
  run_prepared_frame(g3, 300, 0);
  report_frame("apb pending commit taken");

  // a commit requested again while the frame start takes the previous one
  g = make_geometry(8, 0, slices, 1, 1, 6, 1, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 16);
  enable_write(4'h0);
  for (int offset = 0; offset < 12; offset++) begin
    prepare_frame(g, CONTENT_WORKLOAD);
    configure(g);
    frame_start();
    launch_frame();
    fork
      pace_lines(g.pic_height, 50);
      wait_frame();
      begin
        repeat (offset) @(posedge apb_clk);
        reg_write(ADDR_CTRL, 1);
      end
    join
    status_settle();
    reg_read(ADDR_CTRL, data);
    reg_expect(ADDR_STATUS, {30'h0, 1'b1, data[0]}, 32'h7);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("IRQ_STATUS %h after a frame that took a commit", data));
    reg_write(ADDR_IRQ_STATUS, data);
    reg_read(ADDR_CTRL, data);
    commit_pending = data[0];
    pending_geometry = g;
    again += data[0];
    prepare_frame(g, CONTENT_WORKLOAD);
    run_prepared_frame(g, 50, 0);
  end
  $display("apb: commit requested again across the one being taken, %0d of 12 taken at the next frame", again);

  // two clears and two enables back to back
  prepare_frame(g, CONTENT_WORKLOAD);
  frame_start();
  launch_frame();
  fork
    pace_lines(g.pic_height, 100);
    wait_frame();
  join
  frame_start();
  frame_start();
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  if (data[2:0] != 3'b101)
    fail($sformatf("IRQ_STATUS %h after a frame and a frame start", data));
  enable_write(4'h0);
  enable_write(4'h1);
  reg_expect(ADDR_IRQ_ENABLE, 32'h1);
  repeat (5) @(posedge core_clk);
  if (!irq)
    fail("irq low after two enable writes");
  reg_write(ADDR_IRQ_STATUS, 32'h1);
  reg_write(ADDR_IRQ_STATUS, 32'h4);
  repeat (5) @(posedge core_clk);
  if (irq)
    fail("irq high after two clears");
  status_settle();
  reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7);
  $display("apb: back-to-back clears and enables");

  // commit request swept over the end of a taken commit
  begin
    bit read_pending [12];
    bit write_pending;
    int ended = 0;
    for (int offset = 0; offset < 12; offset++) begin
      commit_end_trial(g, offset, 0, read_pending[offset]);
      if (offset > 0 && read_pending[offset] && !read_pending[offset - 1])
        fail($sformatf("CTRL.commit reads 1 again in apb cycle %0d after the frame start", offset));
      ended += !read_pending[offset];
    end
    if (read_pending[0] == 0 || ended < 3)
      fail("bench: the sweep misses the end of the commit");
    for (int offset = 0; offset < 12; offset++) begin
      commit_end_trial(g, offset, 1, write_pending);
      if (write_pending == read_pending[offset])
        fail($sformatf("CTRL.commit written in apb cycle %0d after the frame start, where it reads %0d, then reads %0d",
                       offset, read_pending[offset], write_pending));
    end
    $display("apb: commit request swept over the end of a commit, pending for %0d apb cycles", 12 - ended);
  end
  core_reset(64);
  core_reset_drain();
  run_frame(g, CONTENT_WORKLOAD, 50, 0);
  report_frame("apb after the commit sweep");
endtask

function automatic longint now_ps();
  return longint'($realtime * 1000.0);
endfunction

function automatic longint common_period_ps(longint a, longint b);
  longint x = a;
  longint y = b;
  while (y != 0) begin
    longint r = x % y;
    x = y;
    y = r;
  end
  return a / x * b;
endfunction

// commit taken at a frame start, CTRL accessed at an offset
longint commit_align_ps = -1;

task automatic commit_end_trial(geometry_t g, int offset, bit write, output bit pending);
  logic [31:0] data;
  longint period_ps = common_period_ps(longint'(core_period * 1000.0), longint'(apb_period * 1000.0));

  core_reset(64);
  core_reset_drain();
  configure(g);
  repeat (8) @(posedge apb_clk);

  // every trial starts at the same phase of core_clk against apb_clk, so that the commit ends in the same apb
  // cycle and a read in one trial shows what a write in the next one meets
  @(posedge apb_clk);
  if (commit_align_ps < 0)
    commit_align_ps = now_ps();
  while ((now_ps() - commit_align_ps) % period_ps != 0)
    @(posedge apb_clk);

  fork
    frame_start();
    begin
      repeat (offset) @(posedge apb_clk);
      if (write)
        reg_write(ADDR_CTRL, 1);
      else
        reg_read(ADDR_CTRL, data);
    end
  join
  if (write) begin
    repeat (24) @(posedge apb_clk);
    reg_read(ADDR_CTRL, data);
  end
  pending = data[0];
endtask

// a frame with one reset in it (when is 0 inside a burst, 1 between slice rows, 2 while groups flow)
task automatic frame_with_reset(geometry_t g, int strobe_spacing, int kind, int when, int length);
  prepare_frame(g, CONTENT_WORKLOAD);
  fork
    run_prepared_frame(g, strobe_spacing, 1);
    begin
      wait (!frame_finished && strobes_in_frame >= 2);
      case (when)
        0: wait (lane_hs[0] && lane_words[0].size() >= 3);
        1: begin
          wait (bursts_seen >= frame_bursts_base + g.slice_height && lanes_idle());
          @(posedge lane_clk);
        end
        default: wait (enc_valid != 0);
      endcase
      case (kind)
        0: begin
          wait (!apb_busy);
          apb_hold = 1;
          apb_reset(length);
          apb_hold = 0;
          reg_expect(ADDR_STATUS, 32'h6, 32'h7);
          reg_expect(ADDR_CTRL, 32'h0);
          reg_expect(ADDR_FORMAT, 32'h0);
          reg_expect(ADDR_IRQ_ENABLE, 32'h0);
        end
        default: lane_reset(length);
      endcase
    end
  join
endtask

// a frame whose groups are held, so that it stays busy, with frame_error set
task automatic busy_frame_with_error();
  prepare_frame(geometry, CONTENT_WORKLOAD);
  pace_free = 1;
  line_paced = 0;
  frame_start();
  launch_frame();
  feed_enable = 0;
  frame_start();
  status_settle();
endtask

task automatic finish_busy_frame();
  logic [31:0] data;
  feed_enable = 1;
  fork
    pace_lines(geometry.pic_height, 100);
    wait_frame();
  join
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  frame_error_expected = data[2];
  frame_status_check();
endtask

task automatic test_resets_alone();
  geometry_t g;
  int lost;

  bring_up();
  gap_percent = 0;
  g = make_geometry(8, 0, slices, 0, 4, 96, 2, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 32);
  enable_write(4'hF);

  // apb reset alone after one commit and after two, in traffic and between frames
  frame_with_reset(g, 600, 0, 2, 8 + $urandom_range(8));
  report_frame("resets_alone apb reset after one commit");
  run_frame(g, CONTENT_WORKLOAD, 600, 1);
  report_frame("resets_alone geometry kept after apb reset");
  wait (!apb_busy);
  apb_hold = 1;
  apb_reset(8 + $urandom_range(8));
  apb_hold = 0;
  reg_expect(ADDR_STATUS, 32'h2, 32'h7);
  reg_expect(ADDR_BPP, 32'h0);
  run_frame(g, CONTENT_WORKLOAD, 600, 1, 8, 0, 1);
  report_frame("resets_alone second commit");
  frame_with_reset(g, 600, 0, 0, 8 + $urandom_range(8));
  report_frame("resets_alone apb reset after two commits");
  run_frame(g, CONTENT_WORKLOAD, 600, 1);
  report_frame("resets_alone geometry kept after apb reset");
  enable_write(4'hF);

  // lane reset alone between slice rows and inside a burst
  lost = lines_lost;
  frame_with_reset(g, 600, 1, 1, 8 + $urandom_range(8));
  if (lines_lost != lost)
    fail("a lane reset between bursts lost a line");
  report_frame("resets_alone lane reset between bursts");
  lost = lines_lost;
  frame_with_reset(g, 600, 1, 0, 8 + $urandom_range(8));
  if (lines_lost == lost)
    fail("a lane reset inside a burst lost no line");
  report_frame($sformatf("resets_alone lane reset inside a burst, %0d lines lost", lines_lost - lost));

  // core reset alone in traffic, with the next frame's first group offered in the first cycle after it
  prepare_frame(g, CONTENT_WORKLOAD);
  pace_free = 0;
  line_paced = 1;
  frame_start();
  launch_frame();
  fork
    pace_lines(g.pic_height, 600);
    begin
      wait (lane_hs[0]);
      core_reset_assert();
      repeat (64 + $urandom_range(40)) @(posedge core_clk);
      core_enable = apb_enable;
      prepare_frame(g, CONTENT_WORKLOAD);
      for (int s = 0; s < g.slice_count; s++)
        foreach (frame_groups[s][i])
          send_queue[s].push_back(frame_groups[s][i]);
      pace_free = 1;
      feed_enable = 1;
      @(posedge core_clk);
      #(DRIVE);
      core_rst_n = 1;
    end
  join
  core_reset_drain();
  status_settle();
  reg_expect(ADDR_STATUS, 32'h0, 32'h7);
  reg_expect(ADDR_IRQ_STATUS, 32'h0);
  reg_expect(ADDR_IRQ_ENABLE, 32'hF);
  if (!enc_valid[0] || send_queue[0].size() != groups_per_row(g) * slice_rows(g))
    fail("bench: the held group is not on offer");
  run_prepared_frame(g, 300, 0, 0, 0, 0);
  report_frame("resets_alone core reset in traffic");

  // core reset alone with idle encoders and a commit pending
  configure(g);
  status_settle();
  reg_expect(ADDR_STATUS, 32'h3, 32'h7);
  idle_junk = 0;
  core_reset(64 + $urandom_range(40));
  reg_write(ADDR_IRQ_STATUS, 32'hF);
  core_reset_drain();
  status_settle();
  reg_expect(ADDR_STATUS, 32'h0, 32'h7);
  reg_expect(ADDR_CTRL, 32'h0);
  reg_expect(ADDR_IRQ_STATUS, 32'h0);
  idle_junk = 1;
  run_frame(g, CONTENT_WORKLOAD, 600, 1);
  report_frame("resets_alone core reset idle with a commit pending");

  // interrupt clear swept over the enable restore after a core reset
  for (int offset = 0; offset < 10; offset++) begin
    core_reset(64);
    repeat (offset) @(posedge apb_clk);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF);
    core_reset_drain();
    configure(g);
    frame_start();
    commit_check();
  end
  core_reset(64);
  core_reset_drain();
  run_frame(g, CONTENT_WORKLOAD, 600, 1);
  report_frame("resets_alone interrupt clear swept after a core reset");
  enable_reset_sweeps();
endtask

task automatic test_resets_min();
  geometry_t g;
  logic [31:0] data;
  bit error;
  int lost;

  bring_up(1);
  gap_percent = 0;
  g = make_geometry(8, 0, slices, 0, 3, 6, 1, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 16);
  enable_write(4'hF);
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  report_frame("resets_min from a random start");

  // all three together at their minimum lengths
  wait (!apb_busy);
  apb_hold = 1;
  fork
    core_reset(64);
    lane_reset(8);
    apb_reset(8);
  join
  apb_hold = 0;
  reg_expect(ADDR_FORMAT, 32'h0);
  core_reset_drain();
  status_settle();
  reg_expect(ADDR_STATUS, 32'h0, 32'h7);
  enable_write(4'hF);
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  report_frame("resets_min all resets together");

  // each alone at its minimum length
  frame_with_reset(g, 300, 1, 0, 8);
  report_frame("resets_min lane reset");
  frame_with_reset(g, 300, 0, 2, 8);
  report_frame("resets_min apb reset");
  enable_write(4'hF);
  busy_frame_with_error();
  core_reset(64);
  core_reset_drain();
  status_settle();
  reg_expect(ADDR_STATUS, 32'h0, 32'h7);
  reg_expect(ADDR_IRQ_STATUS, 32'h0);
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  report_frame("resets_min core reset");

  // core reset in each core cycle of a commit crossing
  for (int offset = 0; offset < 32; offset++) begin
    reg_write(ADDR_CTRL, 1);
    repeat (offset) @(posedge core_clk);
    core_reset(64);
    core_reset_drain();
    status_settle();
    reg_expect(ADDR_STATUS, 32'h0, 32'h7);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
  end
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  $display("resets_min: core reset swept over a commit crossing");

  // core reset around the frame start that takes a commit
  for (int offset = 0; offset < 12; offset++) begin
    configure(g);
    fork
      frame_start();
      begin
        repeat (offset) @(posedge core_clk);
        core_reset(64);
      end
    join
    core_configured = 0;
    commit_pending = 0;
    frame_finished = 1;
    frame_error_expected = 0;
    core_reset_drain();
    status_settle();
    reg_expect(ADDR_STATUS, 32'h0, 32'h7);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
  end
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  $display("resets_min: core reset swept over a commit taken at frame start");

  // apb reset in each apb cycle of a commit crossing, after which the core keeps its geometry
  for (int offset = 0; offset < 6; offset++) begin
    geometry_t other = geometry;
    other.vc = 3;
    reg_write(ADDR_FORMAT, other.bpc | other.chroma << 4 | other.slice_count << 8 | other.vc << 12);
    reg_write(ADDR_PIC_SIZE, other.pic_height);
    reg_write(ADDR_SLICE_SIZE, other.slice_width | other.slice_height << 16);
    reg_write(ADDR_BPP, other.bpp);
    reg_write(ADDR_CTRL, 1);
    apb_hold = 1;
    repeat (offset) @(posedge apb_clk);
    apb_reset(8);
    apb_hold = 0;
    reg_expect(ADDR_CTRL, 32'h0);
    status_settle();
    reg_expect(ADDR_STATUS, 32'h2, 32'h7);
    prepare_frame(geometry, CONTENT_WORKLOAD);
    run_prepared_frame(geometry, 300, 1);
  end
  enable_write(4'hF);
  $display("resets_min: apb reset swept over a commit crossing");

  // core reset in each core cycle of an interrupt clear, which must still complete
  for (int offset = 0; offset < 48; offset += 3) begin
    run_frame(g, CONTENT_WORKLOAD, 300, 1);
    busy_frame_with_error();
    @(posedge apb_clk);
    fork
      begin
        apb_transfer(1, ADDR_IRQ_STATUS, 32'h4, data, error);
        if (apb_aborted || error)
          fail("interrupt clear failed across a core reset");
      end
      begin
        repeat (offset) @(posedge core_clk);
        core_reset(64);
      end
    join
    core_reset_drain();
    status_settle();
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    if (irq)
      fail("irq high after a core reset");
  end
  $display("resets_min: core reset swept over an interrupt clear");

  // apb reset in each apb cycle of an interrupt clear
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  for (int offset = 0; offset < 7; offset++) begin
    busy_frame_with_error();
    @(posedge apb_clk);
    fork
      apb_transfer(1, ADDR_IRQ_STATUS, 32'h4, data, error);
      begin
        repeat (offset) @(posedge apb_clk);
        apb_reset(8);
      end
    join
    status_settle();
    reg_read(ADDR_IRQ_STATUS, data);
    repeat (5) @(posedge core_clk);
    if (irq != ((data[3:0] & core_enable) != 0))
      fail($sformatf("irq %b with IRQ_STATUS %h and core enables %h after an apb reset", irq, data, core_enable));
    finish_busy_frame();
  end
  enable_write(4'hF);
  $display("resets_min: apb reset swept over an interrupt clear");

  // lane reset in each lane cycle of a burst
  for (int offset = 0; offset < burst_bytes(geometry) / 8 + 3; offset++) begin
    prepare_frame(geometry, CONTENT_WORKLOAD);
    lost = lines_lost;
    fork
      run_prepared_frame(geometry, 400, 1);
      begin
        wait (!frame_finished && lane_hs[0]);
        repeat (offset) @(posedge lane_clk);
        lane_reset(8);
      end
    join
    if (lines_lost - lost > 1)
      fail($sformatf("lane reset %0d cycles into a burst lost %0d lines", offset, lines_lost - lost));
  end
  $display("resets_min: lane reset swept over a burst");

  // resets through test_mode
  wait (!apb_busy);
  apb_hold = 1;
  test_mode = 1;
  fork
    begin
      core_reset_assert();
      @(posedge core_clk);
      #(DRIVE);
      if (enc_ready != 0)
        fail("enc_ready high after the first core_clk edge of a core reset in test mode");
      repeat (63) @(posedge core_clk);
      #(DRIVE);
      core_rst_n = 1;
      core_enable = apb_enable;
    end
    begin
      #(real'($urandom_range(999)) / 1000.0 * lane_period);
      lane_rst_n = 0;
      @(posedge lane_clk);
      #(DRIVE);
      for (int n = 0; n < 4; n++)
        if (lane_hs[n] || lane_data[n] != 0)
          fail($sformatf("lane %0d active after the first lane_clk edge of a lane reset in test mode", n));
      repeat (7) @(posedge lane_clk);
      #(DRIVE);
      lane_rst_n = 1;
    end
    begin
      #(real'($urandom_range(999)) / 1000.0 * apb_period);
      apb_rst_n = 0;
      commit_pending = 0;
      @(posedge apb_clk);
      #(DRIVE);
      if (apb_pready)
        fail("apb_pready high after the first apb_clk edge of an APB reset in test mode");
      repeat (7) @(posedge apb_clk);
      #(DRIVE);
      apb_rst_n = 1;
      apb_enable = 0;
      apb_after_reset = 1;
    end
  join
  repeat (4) @(posedge apb_clk);
  test_mode = 0;
  apb_hold = 0;
  reg_expect(ADDR_FORMAT, 32'h0);
  core_reset_drain();
  status_settle();
  reg_expect(ADDR_STATUS, 32'h0, 32'h7);
  enable_write(4'hF);
  run_frame(g, CONTENT_WORKLOAD, 300, 1);
  report_frame("resets_min resets in test mode");
endtask

// vector files from the reference model
function automatic int hex_digit(byte c);
  if (c >= "0" && c <= "9")
    return c - "0";
  if (c >= "a" && c <= "f")
    return c - "a" + 10;
  if (c >= "A" && c <= "F")
    return c - "A" + 10;
  return -1;
endfunction

task automatic run_vector_file(string name);
  int fd;
  string line;
  string keyword;
  string hex;
  geometry_t g;
  int bursts = 0;
  int count;
  expect_t model_records [$];
  int file_lengths [$];
  logic [7:0] file_bytes [$];
  bit have_config = 0;

  fd = $fopen(name, "r");
  if (fd == 0)
    fd = $fopen({"tests/cases/", name}, "r");
  if (fd == 0)
    fail($sformatf("vector file %s cannot be opened", name));
  for (int s = 0; s < MAX_SLICES; s++)
    frame_groups[s].delete();

  while ($fgets(line, fd) > 0) begin
    if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
      continue;
    void'($sscanf(line, "%s", keyword));
    if (keyword == "config") begin
      count = $sscanf(line, "config %d %d %d %d %d %d %d %d", g.bpc, g.chroma, g.slice_count, g.vc, g.pic_height,
                      g.slice_width, g.slice_height, g.bpp);
      if (count != 8)
        fail($sformatf("%s: bad config line", name));
      have_config = 1;
    end else if (keyword == "group") begin
      int s;
      int size [4];
      logic [35:0] data [4];
      group_t grp;
      count = $sscanf(line, "group %d %d %h %d %h %d %h %d %h", s, size[0], data[0], size[1], data[1], size[2], data[2],
                      size[3], data[3]);
      if (count != 9 || s < 0 || s >= MAX_SLICES)
        fail($sformatf("%s: bad group line", name));
      for (int j = 0; j < 4; j++) begin
        grp.size[j] = 6'(size[j]);
        grp.data[j] = data[j];
      end
      frame_groups[s].push_back(grp);
    end else if (keyword == "burst") begin
      count = $sscanf(line, "burst %d %s", bursts, hex);
      if (count != 2 || hex.len() != 2 * bursts)
        fail($sformatf("%s: bad burst line", name));
      file_lengths.push_back(bursts);
      for (int i = 0; i < bursts; i++)
        file_bytes.push_back(8'(hex_digit(hex[2 * i]) * 16 + hex_digit(hex[2 * i + 1])));
    end else if (keyword == "end")
      break;
    else
      fail($sformatf("%s: unknown record %s", name, keyword));
  end
  $fclose(fd);

  if (!have_config)
    fail($sformatf("%s: no config line", name));
  if (g.slice_count > slices) begin
    $display("vectors: %s needs %0d slices and this block has %0d, not run", name, g.slice_count, slices);
    return;
  end
  for (int s = 0; s < g.slice_count; s++)
    if (frame_groups[s].size() != groups_per_row(g) * slice_rows(g))
      fail($sformatf("%s: slice %0d has %0d groups, the geometry needs %0d", name, s, frame_groups[s].size(),
                     groups_per_row(g) * slice_rows(g)));

  // the file and the bench model must agree before the lanes are compared
  if (file_lengths.size() != g.pic_height)
    fail($sformatf("%s: %0d bursts for %0d lines", name, file_lengths.size(), g.pic_height));
  model_overrun = 0;
  begin
    int offset = 0;
    int base = expect_bytes.size();
    model_frame(g, -1);
    for (int line_index = 0; line_index < g.pic_height; line_index++) begin
      expect_t record = expect_list[expect_list.size() - g.pic_height + line_index];
      if (record.length != file_lengths[line_index])
        fail($sformatf("%s: burst %0d has %0d bytes in the file and %0d in the bench model", name, line_index,
                       file_lengths[line_index], record.length));
      for (int i = 0; i < record.length; i++)
        if (file_bytes[offset + i] != expect_bytes[base + offset + i])
          fail($sformatf("%s: burst %0d byte %0d is %h in the file and %h in the bench model", name, line_index, i,
                         file_bytes[offset + i], expect_bytes[base + offset + i]));
      offset += record.length;
    end
    expect_clear();
  end

  run_prepared_frame(g, 200, 0);
  report_frame($sformatf("vectors %s", name));
endtask

task automatic test_vectors();
  int fd;
  string line;
  int files = 0;

  bring_up();
  gap_percent = 5;
  fd = $fopen("tests/cases/vectors.lst", "r");
  if (fd == 0)
    fail("tests/cases/vectors.lst is missing");
  while ($fgets(line, fd) > 0) begin
    string name;
    if ($sscanf(line, "%s", name) != 1 || name[0] == "#")
      continue;
    run_vector_file(name);
    files++;
  end
  $fclose(fd);
  if (files == 0)
    fail("tests/cases/vectors.lst names no file");
endtask

// frame start and each slice's first offer and first group after it
longint core_cycle = 0;
longint strobe_cycle = -1;
longint offer_cycle [MAX_SLICES] = '{default: -1};
longint take_cycle [MAX_SLICES] = '{default: -1};
longint last_take_cycle [MAX_SLICES] = '{default: -1};

always @(posedge core_clk) begin
  core_cycle++;
  if (disp_frame_start) begin
    strobe_cycle = core_cycle;
    for (int s = 0; s < MAX_SLICES; s++) begin
      offer_cycle[s] = -1;
      take_cycle[s] = -1;
    end
  end
  for (int s = 0; s < MAX_SLICES; s++) begin
    if (enc_valid[s] && offer_cycle[s] < 0)
      offer_cycle[s] = core_cycle;
    if (enc_valid[s] && enc_ready[s] && take_cycle[s] < 0)
      take_cycle[s] = core_cycle;
    if (enc_valid[s] && enc_ready[s])
      last_take_cycle[s] = core_cycle;
  end
end

task automatic first_group_check(string run);
  report_frame(run);
  for (int s = 0; s < geometry.slice_count; s++) begin
    if (offer_cycle[s] != strobe_cycle + 2)
      fail($sformatf("bench: slice %0d first offered %0d cycles after the frame start", s, offer_cycle[s] - strobe_cycle));
    if (take_cycle[s] != strobe_cycle + 2)
      fail($sformatf("%s: slice %0d took its first group in cycle c+%0d of frame %0d, expected c+2 (frame start in cycle c)",
                     run, s, take_cycle[s] - strobe_cycle, frame_number));
  end
endtask

// a core reset asserted on a core_clk edge races the bench's reset watchers, so it starts between edges
task automatic core_reset_between_edges(int cycles);
  @(posedge core_clk);
  #(DRIVE);
  core_reset(cycles);
endtask

task automatic first_group_frames();
  geometry_t g;
  geometry_t other;

  g = make_geometry(8, 0, slices, 0, 2, 30, 2, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 32);
  other = make_geometry(10, 2, slices, 1, 2, 21, 1, 0);
  prepare_frame(other, CONTENT_WORKLOAD);
  other = fit_bpp(other, 32);

  core_reset_between_edges(64 + $urandom_range(16));
  core_reset_drain();
  run_frame(g, CONTENT_WORKLOAD, 200, 0);
  first_group_check("fill first commit after a core reset");
  run_frame(g, CONTENT_WORKLOAD, 200, 0);
  first_group_check("fill frame without a commit");
  run_frame(g, CONTENT_WORKLOAD, 200, 0, 8, 0, 1);
  first_group_check("fill same geometry committed again");
  run_frame(other, CONTENT_WORKLOAD, 200, 0);
  first_group_check("fill new geometry");
endtask

// irq against the status bits set now and the enables the core should hold
task automatic irq_follows(logic [3:0] enable, string when);
  logic [31:0] data;
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  repeat (5) @(posedge core_clk);
  if (irq != ((data[3:0] & enable) != 0))
    fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", when, irq, data, enable));
endtask

task automatic enable_read_check(logic [3:0] written, string when);
  logic [31:0] data;
  reg_read(ADDR_IRQ_ENABLE, data);
  if (data != 32'(written))
    fail($sformatf("IRQ_ENABLE reads %h after %h was written %s", data, written, when));
endtask

// commit_done alone set, judged against the enables
task automatic commit_irq_check(geometry_t g, logic [3:0] enable, string when);
  configure(g);
  frame_start();
  irq_follows(enable, when);
  reg_write(ADDR_IRQ_STATUS, 32'h2);
endtask

// overrun alone set, judged against the enables
task automatic overrun_irq_check(geometry_t g, logic [3:0] enable, string when);
  logic [31:0] data;

  heavy_row = 0;
  prepare_frame(g, CONTENT_WORKLOAD);
  heavy_row = -1;
  configure(g);
  pace_free = 1;
  line_paced = 0;
  frame_start();
  launch_frame();
  if (!expected_overrun)
    fail("bench: overrun content fits its chunks");
  fork
    pace_lines(g.pic_height, 200);
    begin
      commit_check();
      wait_frame();
    end
  join
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  if (data[3:0] != 4'b1001)
    fail($sformatf("%s: IRQ_STATUS %h after an overrun frame", when, data));
  reg_write(ADDR_IRQ_STATUS, 32'h1);
  irq_follows(enable, when);
  reg_write(ADDR_IRQ_STATUS, 32'h8);
endtask

task automatic enable_reset_sweeps();
  geometry_t g;
  geometry_t heavy;
  logic [3:0] previous;
  logic [3:0] written;

  g = make_geometry(8, 0, slices, 0, 2, 6, 1, 0);
  prepare_frame(g, CONTENT_WORKLOAD);
  g = fit_bpp(g, 16);
  heavy = make_geometry(8, 0, slices, 0, 2, 60, 2, 170);

  // write two apb_clk cycles into a core reset
  enable_write(4'h0);
  fork
    core_reset_between_edges(64);
    begin
      wait (!core_rst_n);
      repeat (2) @(posedge apb_clk);
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
    end
  join
  apb_enable = 4'h2;
  core_enable = 4'h2;
  repeat (20) @(posedge apb_clk);
  enable_read_check(4'h2, "two apb_clk cycles into a core reset");
  core_reset_drain();
  commit_irq_check(g, 4'h2, "enable 2 written two apb_clk cycles into a core reset");
  run_frame(g, CONTENT_WORKLOAD, 200, 0);
  report_frame("resets_alone write in a core reset");

  // the same in each apb_clk cycle of the reset
  for (int offset = 0; offset < 8; offset++) begin
    previous = offset % 2 ? 4'h2 : 4'h0;
    written = previous ^ 4'h2;
    enable_write(previous);
    fork
      core_reset_between_edges(64);
      begin
        wait (!core_rst_n);
        repeat (offset) @(posedge apb_clk);
        reg_write(ADDR_IRQ_ENABLE, written);
      end
    join
    apb_enable = written;
    core_enable = written;
    repeat (20) @(posedge apb_clk);
    enable_read_check(written, $sformatf("%0d apb_clk cycles into a core reset", offset));
    core_reset_drain();
    commit_irq_check(g, written, $sformatf("enable %h written %0d apb_clk cycles into a core reset", written, offset));
  end
  $display("resets_alone: enable written in each apb_clk cycle of a core reset");

  // write in flight when the reset is asserted, its setup 0 to 60 ns before
  for (int offset = 0; offset <= 60; offset += 5) begin
    previous = offset % 10 ? 4'h2 : 4'h0;
    written = previous ^ 4'h2;
    enable_write(previous);
    @(posedge apb_clk);
    fork
      reg_write(ADDR_IRQ_ENABLE, written);
      begin
        #(DRIVE + offset);
        core_reset_between_edges(64);
      end
    join
    apb_enable = written;
    core_enable = written;
    repeat (20) @(posedge apb_clk);
    enable_read_check(written, $sformatf("with its setup about %0d ns before a core reset", offset));
    core_reset_drain();
    commit_irq_check(g, written, $sformatf("enable %h written with its setup about %0d ns before a core reset", written, offset));
  end
  $display("resets_alone: enable write in flight at a core reset");

  // two writes from the first apb_clk cycles after the release
  for (int offset = 0; offset < 8; offset++) begin
    enable_write(4'h0);
    core_reset_between_edges(64);
    repeat (offset) @(posedge apb_clk);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
    apb_enable = 4'h7;
    core_enable = 4'h7;
    enable_read_check(4'h7, $sformatf("after F, %0d apb_clk cycles after a core reset", offset));
    core_reset_drain();
    overrun_irq_check(heavy, 4'h7, $sformatf("enables F then 7 written %0d apb_clk cycles after a core reset", offset));
  end
  $display("resets_alone: enables written after a core reset");
  run_frame(g, CONTENT_WORKLOAD, 200, 0);
  report_frame("resets_alone after the sweeps");
endtask

task automatic single_group_frames();
  geometry_t wide;
  geometry_t single;
  int count;

  count = slices < 3 ? slices : 3;
  wide = make_geometry(8, 0, count, 0, 2, 30, 2, 128);
  single = make_geometry(8, 0, count, 0, 3, 3, 1, 1023);

  run_frame(wide, CONTENT_WORKLOAD, 200, 0);
  report_frame("slice_end 30-pixel slices");
  run_frame(single, CONTENT_RANDOM, 100, 0);
  report_frame("slice_end one group a slice after another geometry");
  run_frame(single, CONTENT_WORKLOAD, 100, 0);
  report_frame("slice_end one group a slice again");
  run_frame(wide, CONTENT_RANDOM, 200, 0);
  report_frame("slice_end 30-pixel slices again");
  run_frame(single, CONTENT_HEAVY, 100, 0);
  report_frame("slice_end one group a slice, heavy");
endtask

// largest legal element in every active substream
function automatic void largest_elements(geometry_t g);
  for (int s = 0; s < g.slice_count; s++)
    foreach (frame_groups[s][i])
      for (int j = 0; j < 4; j++)
        if (substream_active(g.chroma, j))
          frame_groups[s][i].size[j] = 6'(size_limit(g, j));
endfunction

// content that fits its chunks, so that any overrun flagged belongs to the frame before
function automatic void prepare_fitting(geometry_t g, int content);
  int attempt = 0;
  do begin
    if (++attempt > 20)
      fail("bench: no content found that fits its chunks");
    prepare_frame(g, content);
    model_overrun = 0;
    for (int s = 0; s < g.slice_count; s++)
      for (int row = 0; row < slice_rows(g); row++)
        if (row_mux_bytes(g, s, row) > g.slice_height * chunk_bytes(g))
          model_overrun = 1;
  end while (model_overrun);
endfunction

// slice 0 offers when its allowance allows, in percent of cycles or once every interval cycles
bit trickle = 0;

task automatic trickle_feed(int percent, int interval);
  int count = 0;
  while (trickle) begin
    @(posedge core_clk);
    count++;
    if (interval > 0 ? count % interval == 0 : $urandom_range(99) < percent)
      allowance[0] = 1;
  end
endtask

task automatic geometry_write(geometry_t g);
  reg_write(ADDR_FORMAT, g.bpc | g.chroma << 4 | g.slice_count << 8 | g.vc << 12);
  reg_write(ADDR_PIC_SIZE, g.pic_height);
  reg_write(ADDR_SLICE_SIZE, g.slice_width | g.slice_height << 16);
  reg_write(ADDR_BPP, g.bpp);
  reg_expect(ADDR_DERIVED, {16'(groups_per_line(g)), 6'h0, 10'(chunk_bytes(g))});
endtask

// frame_done and overrun of a frame whose slices still send groups
task automatic old_frame_status();
  logic [31:0] data;
  status_settle();
  reg_read(ADDR_IRQ_STATUS, data);
  if (data[3:0] != 4'b1001)
    fail($sformatf("frame %0d: IRQ_STATUS %h once its packets have left, expected frame_done and overrun", frame_number,
                   data));
  reg_write(ADDR_IRQ_STATUS, 32'h1);
endtask

task automatic commit_written(geometry_t next);
  reg_write(ADDR_CTRL, 1);
  reg_expect(ADDR_CTRL, 1, 1);
  pending_geometry = next;
  commit_pending = 1;
  repeat (3) @(posedge apb_clk);
endtask

// one slice, one group every 41 cycles, both packets long before the last group
int last_group_gap = 0;

task automatic slow_slice_commit(int count, int delay);
  geometry_t old;
  geometry_t next;

  old = make_geometry(10, 2, 1, 0, 2, 300, 2, 16);
  next = make_geometry(12, 1, count, 0, 3, 255, 3, 186);
  prepare_frame(old, CONTENT_RANDOM);
  largest_elements(old);
  configure(old);
  pace_free = 0;
  line_paced = 0;
  frame_start();
  launch_frame(1);
  if (!expected_overrun)
    fail("bench: the first frame fits its chunks");
  trickle = 1;
  fork
    trickle_feed(0, 41);
  join_none
  fork
    begin
      repeat (16) @(posedge core_clk);
      pace_lines(old.pic_height, 4);
    end
    begin
      commit_check();
      geometry_write(next);
      wait (expect_list.size() == 0);
      if (send_queue[0].size() < groups_per_row(old) / 4)
        fail($sformatf("bench: the packets left with only %0d groups to go", send_queue[0].size()));
      old_frame_status();
      wait_frame();
    end
  join
  trickle = 0;
  report_frame("backpressure one slice, 41 cycles a group");

  // the commit a while after the last group
  repeat (delay) @(posedge core_clk);
  prepare_fitting(next, CONTENT_WORKLOAD);
  commit_written(next);
  pace_free = 1;
  frame_start();
  last_group_gap = int'(strobe_cycle - last_take_cycle[0]);
  launch_frame(1);
  fork
    begin
      repeat (16) @(posedge core_clk);
      pace_lines(next.pic_height, 300);
    end
    begin
      commit_check();
      wait_frame();
    end
  join
  expected_overrun = 1;
  frame_status_check();
  report_frame($sformatf("backpressure geometry committed %0d cycles after the last group", last_group_gap));
  prepare_fitting(next, CONTENT_WORKLOAD);
  run_prepared_frame(next, 300, 0);
  report_frame("backpressure next frame");
endtask

task automatic overrun_commit_frames();
  geometry_t old;
  geometry_t next;
  int left;
  int count;

  count = slices < 3 ? slices : 3;

  for (int k = 0; k < 4; k++)
    slow_slice_commit(count, k == 0 ? 440 : 300 - 100 * k);

  // three slices, slice 0 slow, so that the frame ends by its packets while slice 0 still has groups
  old = make_geometry(8, 0, count, 0, 2, 300, 2, 16);
  prepare_frame(old, CONTENT_RANDOM);
  largest_elements(old);
  configure(old);
  pace_free = 0;
  line_paced = 0;
  frame_start();
  launch_frame(1);
  for (int s = 1; s < count; s++)
    allowance[s] = 1 << 30;
  trickle = 1;
  next = make_geometry(10, 1, count, 0, 2, 45, 1, 128);
  fork
    trickle_feed(20, 0);
  join_none
  fork
    begin
      repeat (16) @(posedge core_clk);
      pace_lines(old.pic_height, 4);
    end
    begin
      commit_check();
      geometry_write(next);
      wait (expect_list.size() == 0);
      old_frame_status();
    end
  join
  frame_finished = 1;
  left = send_queue[0].size();
  if (left == 0)
    fail("bench: slice 0 sent its last group before the packets left");

  // commit and the next frame while slice 0 still offers the old one
  commit_written(next);
  prepare_fitting(next, CONTENT_CHROMA1);
  frame_start();
  left = send_queue[0].size();
  taken_in_frame[0] = -left;
  for (int s = 1; s < count; s++)
    allowance[s] = 1 << 30;
  launch_frame(1);
  $display("backpressure: frame %0d starts with %0d groups of frame %0d left on slice 0", frame_number, left,
           frame_number - 1);
  fork
    begin
      repeat (16) @(posedge core_clk);
      pace_lines(next.pic_height, 100);
    end
    begin
      commit_check();
      wait_frame(5000);
    end
  join
  trickle = 0;

  // the old frame's overrun stays set until it is cleared
  expected_overrun = 1;
  frame_status_check();
  report_frame("backpressure geometry committed while slice 0 sends the old frame");
  prepare_fitting(next, CONTENT_CHROMA1);
  run_prepared_frame(next, 100, 0);
  report_frame("backpressure next frame");
endtask
