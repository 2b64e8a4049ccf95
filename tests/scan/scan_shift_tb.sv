// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int LANES = 3,
  parameter int CHAINS = 16,
  parameter real SCAN_PERIOD = 40.0
);

  localparam int MARKER_SPAN = CHAINS + 4;
  localparam int TOGGLE_SPAN = 32;
  localparam int PATTERN_LENGTH = 256;

  // Scan clock on clk_fast
  logic clk_fast = 0;
  always #(SCAN_PERIOD / 2.0) clk_fast = ~clk_fast;

  // Design
  logic                rst_n = 0;
  logic                ahb_hresetn = 0;
  logic                test_mode = 1;
  logic                scan_en = 1;
  logic [CHAINS-1:0]   scan_in = 0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [LANES-1:0]    lane_ready;
  wire                 res_valid;
  wire  [63:0]         res_data;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_irq;

  marmot_fbc dut (
    .clk_fast      (clk_fast),
    .rst_n         (rst_n),
    .lane_valid    ({LANES{1'b0}}),
    .lane_data     ({64 * LANES{1'b0}}),
    .lane_ready    (lane_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b0),
    .hclk          (1'b0),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  chain_length [CHAINS];
  bit  pattern [CHAINS][PATTERN_LENGTH];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];
  int  measured_length [CHAINS];
  int  longest;
  int  failed_chains;
  bit  missing_length;
  bit  shifting = 0;
  bit  shift_done = 0;

  // Build one pattern a chain
  // Each chain gets its marker at its own place and its own pseudo-random tail, so that links
  // crossed between two chains of equal length still change what comes out.
  task automatic build_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      if (lfsr == 0) lfsr = 16'h0001;
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        if (index < MARKER_SPAN) begin
          pattern[chain][index] = (index == chain + 2);
        end else if (index < MARKER_SPAN + TOGGLE_SPAN) begin
          pattern[chain][index] = index[0];
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Read the expected chain lengths
  task automatic read_lengths();
    string name;
    longest = 0;
    missing_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
        $display("ERROR no length for chain %0d (+chain_length_%0d)", chain, chain);
        missing_length = 1;
        chain_length[chain] = 1;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
  endtask

  // Watchdog
  initial begin
    wait (longest > 0);
    #(SCAN_PERIOD * (2 * (2 * longest + PATTERN_LENGTH) + 100));
    $display("ERROR watchdog: the shift did not finish");
    $display("SCAN SHIFT FAIL");
    $fatal(1, "scan shift watchdog");
  end

  initial begin
    int total;
    int offset;
    logic seen;
    logic expected;

    build_patterns();
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured_length[chain] = -1;
    end
    total = longest + PATTERN_LENGTH;
    $display("[%0t] scan shift: %0d chains, longest %0d, %0d flush and %0d pattern cycles at %0.1f ns", $time,
             CHAINS, longest, longest, total, SCAN_PERIOD);

    // Reset every flop with the clocks running
    // test_mode bypasses the reset synchronizer, so rst_n clears the core flops directly.
    repeat (4) @(negedge clk_fast);
    rst_n = 1;
    ahb_hresetn = 1;
    repeat (2) @(negedge clk_fast);

    // Flush zeros through every chain
    // Flops without a reset start unknown, so each chain must show zeros before the pattern arrives.
    $display("[%0t] scan shift: flushing zeros", $time);
    repeat (longest) @(negedge clk_fast);

    // Shift and compare
    // At the k-th falling edge after the start, chain c shows the bit that entered k - length cycles ago.
    shifting = 1;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain];
        if (measured_length[chain] < 0 && seen === 1'b1) begin
          measured_length[chain] = cycle - (chain + 2);
        end
        offset = cycle - chain_length[chain];
        expected = offset < 0 ? 1'b0 : pattern[chain][offset];
        if (offset < PATTERN_LENGTH && seen !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("ERROR [%0t] chain %0d: shift %0d (bit %0d of the pattern) came out as %b, expected %b", $time,
                     chain, cycle, offset, seen, expected);
          end
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) begin
        $display("[%0t] scan shift: cycle %0d of %0d", $time, cycle, total);
      end
      @(negedge clk_fast);
    end
    shifting = 0;

    // Let a probe of the chains report first
    shift_done = 1;
    #1;

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || measured_length[chain] != chain_length[chain]) begin
        failed_chains++;
        $display("chain %2d: length %0d, measured %0d, %0d of %0d bits wrong from shift %0d, FAIL", chain,
                 chain_length[chain], measured_length[chain], mismatches[chain], chain_length[chain] + PATTERN_LENGTH,
                 first_mismatch[chain]);
      end else begin
        $display("chain %2d: length %0d, measured %0d, PASS", chain, chain_length[chain], measured_length[chain]);
      end
    end

    if (failed_chains > 0 || missing_length) begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
