`timescale 1ns/1ps

module scan_shift_tb;

  localparam int SLICES = 3;
  localparam int CHAINS = 10;
  localparam real PERIOD = 10.0;
  // the random tail is short, because run time grows with the toggles in the chains
  localparam int RANDOM_BITS = 256;

  logic                   core_clk = 1'b0;
  logic                   lane_clk = 1'b0;
  logic                   apb_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   lane_rst_n = 1'b1;
  logic                   apb_rst_n = 1'b1;
  logic [SLICES-1:0]      enc_valid = '0;
  wire  [SLICES-1:0]      enc_ready;
  logic [SLICES*144-1:0]  enc_data = '0;
  logic [SLICES*24-1:0]   enc_size = '0;
  logic                   disp_frame_start = 1'b0;
  logic                   disp_line_start = 1'b0;
  wire                    irq;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire  [15:0]            lane_data [4];
  wire  [3:0]             lane_hs_req;
  wire  [3:0]             lane_clk_out;
  logic                   scan_en = 1'b1;
  logic                   test_mode = 1'b1;
  logic [CHAINS-1:0]      scan_in = 'x;
  wire  [CHAINS-1:0]      scan_out;

  whanganui_ssm dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .enc_valid        (enc_valid),
    .enc_ready        (enc_ready),
    .enc_data         (enc_data),
    .enc_size         (enc_size),
    .disp_frame_start (disp_frame_start),
    .disp_line_start  (disp_line_start),
    .irq              (irq),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .phy_lane0_data   (lane_data[0]),
    .phy_lane0_hs_req (lane_hs_req[0]),
    .phy_lane0_clk    (lane_clk_out[0]),
    .phy_lane1_data   (lane_data[1]),
    .phy_lane1_hs_req (lane_hs_req[1]),
    .phy_lane1_clk    (lane_clk_out[1]),
    .phy_lane2_data   (lane_data[2]),
    .phy_lane2_hs_req (lane_hs_req[2]),
    .phy_lane2_clk    (lane_clk_out[2]),
    .phy_lane3_data   (lane_data[3]),
    .phy_lane3_hs_req (lane_hs_req[3]),
    .phy_lane3_clk    (lane_clk_out[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // scan clocks at 100 MHz on unrelated phases
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #2.1;
    forever #(PERIOD / 2) lane_clk = ~lane_clk;
  end
  initial begin
    #3.7;
    forever #(PERIOD / 2) apb_clk = ~apb_clk;
  end

  // chain file
  int length [CHAINS];
  bit last_flag [CHAINS];
  bit file_read = 1'b0;
  int file_errors = 0;

  initial begin
    string path;
    string cell_name;
    int file;
    int chain;
    int position;
    int flag;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: no chain file given (+chains=FILE)");
      file_errors++;
    end else begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("scan_shift: cannot open %s", path);
        file_errors++;
      end else begin
        while ($fscanf(file, "%d %d %d %s\n", chain, position, flag, cell_name) == 4) begin
          if (chain < 0 || chain >= CHAINS) begin
            $display("scan_shift: chain file names chain %0d, beyond the %0d chains", chain, CHAINS);
            file_errors++;
          end else if (position != length[chain]) begin
            $display("scan_shift: chain file gives position %0d of chain %0d where %0d was due", position, chain, length[chain]);
            file_errors++;
          end else begin
            length[chain]++;
            last_flag[chain] = flag[0];
          end
        end
        if (!$feof(file)) begin
          $display("scan_shift: chain file %s has a line that does not read as chain, position, flag, instance", path);
          file_errors++;
        end
        $fclose(file);
      end
    end
    file_read = 1'b1;
  end

  // shift every chain
  bit done [CHAINS];
  bit passed [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire clock = c < 8 ? core_clk : c == 8 ? lane_clk : apb_clk;
    string domain = c < 8 ? "core_clk" : c == 8 ? "lane_clk" : "apb_clk";

    initial begin
      bit pattern [];
      bit [30:0] prbs;
      bit inverted;
      int bits;
      int mismatches;
      int unknowns;
      int first_error;
      int first_known;
      logic expected;
      logic observed;
      logic seen_at_error;

      wait (file_read);

      // walking one through a chain of zeros, then PRBS31
      bits = length[c] + RANDOM_BITS;
      pattern = new[bits];
      prbs = 31'h2A3B4C5D ^ 31'(c);
      for (int index = 0; index < bits; index++) begin
        if (index < length[c]) begin
          pattern[index] = index == 0;
        end else begin
          pattern[index] = prbs[30];
          prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        end
      end

      // the chain file gives the polarity at each SI, and the last SDFH inverts once more
      inverted = !last_flag[c];

      // strobe, then drive, on each falling edge
      mismatches = 0;
      unknowns = 0;
      first_error = -1;
      first_known = -1;
      for (int cycle = 0; cycle < length[c] + bits; cycle++) begin
        @(negedge clock);
        observed = scan_out[c];
        if (first_known < 0 && !$isunknown(observed)) begin
          first_known = cycle;
        end
        if (cycle >= length[c]) begin
          expected = pattern[cycle - length[c]] ^ inverted;
          if (observed !== expected) begin
            if (first_error < 0) begin
              first_error = cycle - length[c];
              seen_at_error = observed;
            end
            mismatches++;
            if ($isunknown(observed)) begin
              unknowns++;
            end
          end
        end
        scan_in[c] = cycle < bits ? pattern[cycle] : 1'b0;
      end

      if (length[c] == 0) begin
        $display("scan_shift: chain %0d on %s, not in the chain file, FAIL", c, domain);
      end else if (mismatches == 0) begin
        passed[c] = 1'b1;
        $display("scan_shift: chain %0d on %s, %0d flops, inverting %0d, %0d bits, pass", c, domain, length[c], inverted, bits);
      end else begin
        $display("scan_shift: chain %0d on %s, %0d flops, inverting %0d, %0d bits, FAIL", c, domain, length[c], inverted, bits);
        $display("scan_shift:   %0d bits wrong, %0d of them x or z, first at bit %0d (expected %b, got %b)", mismatches, unknowns, first_error, pattern[first_error] ^ inverted, seen_at_error);
        if (first_known < 0) begin
          $display("scan_shift:   scan_out[%0d] never known, where an intact chain is known from cycle %0d", c, length[c]);
        end else begin
          $display("scan_shift:   scan_out[%0d] known from cycle %0d, where an intact chain is known from cycle %0d", c, first_known, length[c]);
        end
      end
      done[c] = 1'b1;
    end
  end

  // verdict
  initial begin
    int failed;

    wait (file_read);
    for (int c = 0; c < CHAINS; c++) begin
      wait (done[c]);
    end
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      failed += !passed[c];
    end
    if (failed == 0 && file_errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL, %0d chains failed, %0d chain file errors", failed, file_errors);
    end
    $finish;
  end

endmodule
