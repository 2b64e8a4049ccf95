// Reset value testbench

`timescale 1ns/1ps

module reset_check_tb #(
  parameter int LANES = 3,
  parameter bit CHECK_SCAN_OUT = 0,
  parameter bit START_LOW = 0,
  parameter bit TEST_MODE_START = 0,
  parameter int TEST_MODE_CHANGES = 0
);

  localparam real FAST_PERIOD = 4.629;
  localparam real HCLK_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real WINDOW_US = 25.0;
  localparam int READY_EDGES = 2060;
  localparam real TEST_MODE_STEP_NS = 40.0;

  // Clocks from time 0
  logic clk_fast = 0;
  logic hclk = 0;
  always #(FAST_PERIOD / 2.0) clk_fast = ~clk_fast;
  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Start with both resets low when START_LOW is set
  // The declarations give the value before any process runs, so the bench itself makes no falling edge.
  logic                rst_n = !START_LOW;
  logic                ahb_hresetn = !START_LOW;
  logic                test_mode = TEST_MODE_START;
  wire  [LANES-1:0]    lane_ready;
  wire                 res_valid;
  wire  [63:0]         res_data;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_irq;
  wire  [15:0]         scan_out;

  marmot_fbc dut (
    .clk_fast      (clk_fast),
    .rst_n         (rst_n),
    .lane_valid    ({LANES{1'b0}}),
    .lane_data     ({64 * LANES{1'b0}}),
    .lane_ready    (lane_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b0),
    .hclk          (hclk),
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
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  bit    checking = 0;
  int    unknowns = 0;
  int    unknown_count [6];
  int    samples = 0;
  real   ready_at = -1.0;
  int    fast_edges = 0;
  int    rise_edges = 0;
  int    ready_edge = -1;

  // Sample the control outputs at both clocks' falling edges
  task automatic sample(input string clock_name);
    logic [15:0] scan_view;
    scan_view = CHECK_SCAN_OUT ? scan_out : 16'b0;
    samples++;
    unknown_count[0] += $isunknown(lane_ready);
    unknown_count[1] += $isunknown(res_valid);
    unknown_count[2] += $isunknown(ahb_hreadyout);
    unknown_count[3] += $isunknown(ahb_hresp);
    unknown_count[4] += $isunknown(ahb_irq);
    unknown_count[5] += $isunknown(scan_view);
    if ($isunknown({lane_ready, res_valid, ahb_hreadyout, ahb_hresp, ahb_irq, scan_view})) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("ERROR [%0t] unknown at %s: lane_ready %b res_valid %b ahb_hreadyout %b ahb_hresp %b ahb_irq %b scan_out %b",
                 $time, clock_name, lane_ready, res_valid, ahb_hreadyout, ahb_hresp, ahb_irq, scan_view);
      end
    end
    if (ready_at < 0 && lane_ready === {LANES{1'b1}}) begin
      ready_at = $realtime;
      ready_edge = fast_edges - rise_edges;
    end
  endtask

  always @(posedge clk_fast) fast_edges++;

  always @(negedge clk_fast) if (checking) sample("clk_fast");
  always @(negedge hclk) if (checking) sample("hclk");

  initial begin
    real released_at;

    $display("[%0t] reset check: resets %s at time 0, %0d lanes, scan_out %s", $time, START_LOW ? "low" : "high",
             LANES, CHECK_SCAN_OUT ? "checked" : "not checked");
    if ((TEST_MODE_START ^ TEST_MODE_CHANGES[0]) != 0) begin
      $fatal(1, "reset check: test_mode must end low before the release");
    end

    // Assert both resets after a first spell high
    if (!START_LOW) begin
      repeat (3) @(posedge hclk);
      #1;
      rst_n = 0;
      ahb_hresetn = 0;
    end

    // Change test_mode while both resets are asserted
    // Both resets then stay asserted for their minimum times, counted from the last change.
    repeat (TEST_MODE_CHANGES) begin
      #(TEST_MODE_STEP_NS);
      test_mode = !test_mode;
      $display("[%0t] reset check: test_mode %b with both resets asserted", $time, test_mode);
    end

    // Release the fabric reset after its minimum length, just after an hclk edge
    // From time 0 the first hclk edge comes late, so that case waits the whole length first.
    fork
      begin
        if (START_LOW) #(FABRIC_RESET_CYCLES * HCLK_PERIOD);
        else repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
        @(posedge hclk);
        #1;
        ahb_hresetn = 1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1;
        rise_edges = fast_edges;
      end
    join
    released_at = $realtime;
    $display("[%0t] reset check: both resets released", $time);

    // Check through the clear sweep and the reload
    checking = 1;
    #(WINDOW_US * 1000.0);
    checking = 0;

    if (ready_at < 0) begin
      $display("ERROR lane_ready did not rise within %0.1f us of the release", WINDOW_US);
    end else begin
      $display("[%0t] reset check: lane_ready rose %0.2f us after the release, after fast edge %0d of rst_n",
               $time, (ready_at - released_at) / 1000.0, ready_edge);
    end

    // Hold lane_ready to the edge count of the Marmot-FBC interface, Resets
    if (ready_at >= 0 && ready_edge != READY_EDGES) begin
      $display("ERROR lane_ready rose after fast edge %0d of rst_n, not %0d", ready_edge, READY_EDGES);
    end
    $display("reset check: %0d samples, %0d with an unknown control output", samples, unknowns);
    $display("reset check: unknown in lane_ready %0d, res_valid %0d, ahb_hreadyout %0d, ahb_hresp %0d, ahb_irq %0d, scan_out %0d",
             unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3], unknown_count[4], unknown_count[5]);
    if (unknowns > 0 || ready_at < 0 || ready_edge != READY_EDGES || samples == 0) begin
      $display("RESET CHECK FAIL");
      $fatal(1, "reset check failed");
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
