// lane receiver state
logic [15:0] lane_words [4][$];
bit          lane_in_burst [4] = '{default: 0};
bit          lane_finished [4] = '{default: 0};
longint      lane_start [4] = '{default: 0};
longint      lane_end [4] = '{default: 0};
longint      lane_cycle = 0;
bit          checking = 0;
bit          clock_checks = 0;
bit          timing_checks = 0;
bit          lost_allowed = 0;
bit          cut_allowed = 0;
int          lane_reset_cycles = 0;
bit          hs_history [4][3] = '{default: '{default: 0}};
bit          clock_history [4] = '{default: 0};
bit          clock_seen [4] = '{default: 0};

// figures and counts
longint      hs_cycles = 0;
longint      lane_bits = 0;
int          bursts_seen = 0;
int          lines_lost = 0;

// state at the first word of the burst in flight
int          start_frame = 0;
int          start_strobes = 0;
int          start_taken [MAX_SLICES] = '{default: 0};

wire [15:0]  lane_data [4];
wire         lane_hs [4];
wire         lane_clock [4];

always @(posedge lane_clk)
  lane_cycle <= lane_cycle + 1;

// sample the lanes the way the PHY does
for (genvar n = 0; n < 4; n++) begin : gen_receiver
  always @(negedge lane_clock[n])
    if (checking && lane_rst_n)
      lane_sample(n);
end

function automatic void lane_sample(int n);
  if (lane_hs[n]) begin
    if (!lane_in_burst[n]) begin
      if (lane_finished[n])
        fail($sformatf("lane %0d starts a burst before the other lanes end theirs", n));
      lane_in_burst[n] = 1;
      lane_start[n] = lane_cycle;
      lane_words[n].delete();
      if (n == 0) begin
        start_frame = frame_number;
        start_strobes = strobes_in_frame;
        for (int s = 0; s < MAX_SLICES; s++)
          start_taken[s] = taken_in_frame[s];
      end
    end
    lane_words[n].push_back(lane_data[n]);
    if (n == 0)
      hs_cycles++;
  end else begin
    if (lane_data[n] != 16'h0)
      fail($sformatf("lane %0d data %h outside a burst", n, lane_data[n]));
    if (lane_in_burst[n]) begin
      lane_in_burst[n] = 0;
      lane_finished[n] = 1;
      lane_end[n] = lane_cycle;
      if (lane_finished[0] && lane_finished[1] && lane_finished[2] && lane_finished[3])
        lane_merge();
    end
  end
endfunction

function automatic void lane_merge();
  logic [7:0] bytes [$];
  int words = lane_words[0].size();

  for (int n = 1; n < 4; n++)
    if (lane_start[n] != lane_start[0] || lane_end[n] != lane_end[0] || lane_words[n].size() != words)
      fail($sformatf("lane %0d burst (cycles %0d to %0d) differs from lane 0 (%0d to %0d)",
                     n, lane_start[n], lane_end[n], lane_start[0], lane_end[0]));

  for (int k = 0; k < words; k++) begin
    for (int n = 0; n < 4; n++)
      bytes.push_back(lane_words[n][k][7:0]);
    for (int n = 0; n < 4; n++)
      bytes.push_back(lane_words[n][k][15:8]);
  end
  for (int n = 0; n < 4; n++) begin
    lane_finished[n] = 0;
    lane_words[n].delete();
  end

  lane_bits += 8 * bytes.size();
  bursts_seen++;
  burst_check(bytes);
endfunction

function automatic bit burst_matches(expect_t record, logic [7:0] bytes [$], bit prefix);
  if (bytes.size() > record.length || (!prefix && bytes.size() != record.length))
    return 0;
  for (int i = 0; i < bytes.size(); i++)
    if (bytes[i] != expected_byte(record, i))
      return 0;
  return 1;
endfunction

// packet structure alone, for messages that say what is wrong
function automatic string burst_structure(logic [7:0] bytes [$]);
  int index = 0;
  logic [15:0] crc;
  int count;

  if (bytes.size() % 8 != 0)
    return $sformatf("length %0d is not whole lane words", bytes.size());
  for (int packet = 0; packet < 3; packet++) begin
    logic [5:0] kind = packet == 0 ? 6'h0B : packet == 1 ? 6'h09 : 6'h08;
    if (index + 4 > bytes.size())
      return $sformatf("ends inside packet %0d", packet);
    if (bytes[index][5:0] != kind)
      return $sformatf("packet %0d data identifier %h", packet, bytes[index]);
    if (header_ecc(bytes[index], bytes[index + 1], bytes[index + 2]) != bytes[index + 3])
      return $sformatf("packet %0d ECC %h, expected %h", packet, bytes[index + 3],
                       header_ecc(bytes[index], bytes[index + 1], bytes[index + 2]));
    count = {bytes[index + 2], bytes[index + 1]};
    index += 4;
    if (packet == 2) begin
      if (count != 16'h0F0F)
        return "end of transmission packet content";
    end else begin
      if (index + count + 2 > bytes.size())
        return $sformatf("packet %0d word count %0d runs past the burst", packet, count);
      crc = 16'hFFFF;
      for (int i = 0; i < count; i++)
        crc = crc16_step(crc, bytes[index + i]);
      index += count;
      if ({bytes[index + 1], bytes[index]} != crc)
        return $sformatf("packet %0d CRC %h, expected %h", packet, {bytes[index + 1], bytes[index]}, crc);
      index += 2;
    end
  end
  if (index != bytes.size())
    return $sformatf("%0d bytes after the end of transmission packet", bytes.size() - index);
  return "";
endfunction

function automatic void burst_check(logic [7:0] bytes [$]);
  expect_t record;
  string problem;

  // a burst cut short by a core reset only has to agree as far as it goes
  if (cut_allowed) begin
    if (expect_list.size() != 0 && !burst_matches(expect_list[0], bytes, 1))
      fail($sformatf("burst of %0d bytes at lane cycle %0d during core reset is not a prefix of line %0d",
                     bytes.size(), lane_start[0], expect_list[0].line));
    if (expect_list.size() != 0)
      expect_pop();
    return;
  end

  if (expect_list.size() == 0)
    fail($sformatf("unexpected burst of %0d bytes at lane cycle %0d", bytes.size(), lane_start[0]));

  problem = burst_structure(bytes);

  // lines lost in a lane reset are skipped, once
  if (lost_allowed && !burst_matches(expect_list[0], bytes, 0)) begin
    int found = -1;
    for (int r = 1; r < expect_list.size() && found < 0; r++)
      if (burst_matches(expect_list[r], bytes, 0))
        found = r;
    if (found < 0)
      fail($sformatf("burst at lane cycle %0d after lane reset matches no line still due (%s)",
                     lane_start[0], problem == "" ? "well formed" : problem));
    for (int r = 0; r < found; r++) begin
      expect_pop();
      lines_lost++;
    end
  end
  lost_allowed = 0;

  record = expect_list[0];
  if (problem != "")
    fail($sformatf("frame %0d line %0d burst at lane cycle %0d: %s", record.frame, record.line, lane_start[0], problem));
  if (bytes.size() != record.length)
    fail($sformatf("frame %0d line %0d burst has %0d bytes, expected %0d", record.frame, record.line,
                   bytes.size(), record.length));
  for (int i = 0; i < bytes.size(); i++)
    if (bytes[i] != expected_byte(record, i))
      fail($sformatf("frame %0d line %0d burst byte %0d is %h, expected %h", record.frame, record.line, i,
                     bytes[i], expected_byte(record, i)));

  // the burst may not start before its credit and its groups
  if (timing_checks) begin
    if (start_frame != record.frame)
      fail($sformatf("line %0d of frame %0d started during frame %0d", record.line, record.frame, start_frame));
    if (start_strobes < record.line + 1)
      fail($sformatf("line %0d started after only %0d line strobes", record.line, start_strobes));
    for (int s = 0; s < geometry.slice_count; s++)
      if (start_taken[s] < int'(record.need[s]))
        fail($sformatf("line %0d started when slice %0d had taken %0d groups, its chunk needs %0d",
                       record.line, s, start_taken[s], record.need[s]));
  end
  expect_pop();
endfunction

// forwarded clock, request and idle data, a quarter period after each rising edge
always @(posedge lane_clk) begin
  bit running;
  #(lane_period / 4.0);
  if (!lane_rst_n) begin
    lane_reset_cycles++;
    for (int n = 0; n < 4; n++) begin
      lane_in_burst[n] = 0;
      lane_finished[n] = 0;
      lane_words[n].delete();
      hs_history[n][0] = 0;
      hs_history[n][1] = 0;
      hs_history[n][2] = 0;
      clock_seen[n] = 0;
    end
    if (checking)
      lost_allowed = 1;
    if (checking && lane_reset_cycles > 2)
      for (int n = 0; n < 4; n++)
        if (lane_hs[n] || lane_data[n] != 16'h0 || lane_clock[n])
          fail($sformatf("lane %0d active in lane reset (request %b, data %h, clock %b)", n, lane_hs[n],
                         lane_data[n], lane_clock[n]));
  end else begin
    lane_reset_cycles = 0;
    if (checking)
      for (int n = 0; n < 4; n++) begin
        // the clock of the previous cycle is judged once this cycle's request is known, since it runs in the
        // cycle before a burst. a core reset may leave that pulse with no burst after it
        running = lane_hs[n] || hs_history[n][0] || hs_history[n][1] || hs_history[n][2];
        if (clock_checks && clock_seen[n] && clock_history[n] != running && !(clock_history[n] && cut_allowed))
          fail($sformatf("lane %0d forwarded clock %s at lane cycle %0d (request %b, then %b %b %b before)", n,
                         clock_history[n] ? "runs" : "stopped", lane_cycle - 1, lane_hs[n], hs_history[n][0],
                         hs_history[n][1], hs_history[n][2]));
        if (!lane_hs[n] && lane_data[n] != 16'h0)
          fail($sformatf("lane %0d data %h with the request low", n, lane_data[n]));
        clock_history[n] = lane_clock[n];
        clock_seen[n] = 1;
        hs_history[n][2] = hs_history[n][1];
        hs_history[n][1] = hs_history[n][0];
        hs_history[n][0] = lane_hs[n];
      end
  end
end

function automatic bit lanes_idle();
  for (int n = 0; n < 4; n++)
    if (lane_hs[n] || lane_in_burst[n] || lane_finished[n])
      return 0;
  return 1;
endfunction
