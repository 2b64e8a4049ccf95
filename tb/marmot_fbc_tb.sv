// Marmot-FBC testbench

`timescale 1ns/1ps

module marmot_fbc_tb;
  import fbc_model_pkg::*;

  // Clocks
  real fast_period = 4.629;
  real hclk_period = 20.0;
  logic clk_fast = 0;
  logic hclk_free = 0;
  bit   hclk_from_fast = 0;
  bit   fast_clock_held = 0;
  wire  hclk;

  // Hold clk_fast low while fast_clock_held is set
  initial begin
    void'($value$plusargs("period_ns=%f", fast_period));
    forever begin
      #(fast_period / 2.0);
      if (clk_fast || !fast_clock_held)
        clk_fast = ~clk_fast;
    end
  end

  initial begin
    #3.1;
    forever #(hclk_period / 2.0) hclk_free = ~hclk_free;
  end

  // In test mode the fabric runs on clk_fast, so the bench's AHB master follows it there
  assign hclk = hclk_from_fast ? clk_fast : hclk_free;

  // Design
  logic                rst_n = 0;
  logic [LANES-1:0]    lane_valid = 0;
  logic [64*LANES-1:0] lane_data = 0;
  wire  [LANES-1:0]    lane_ready;
  wire                 res_valid;
  wire  [63:0]         res_data;
  logic                res_ready = 1;
  logic                ahb_hresetn = 1;
  logic                ahb_hsel = 0;
  logic [15:0]         ahb_haddr = 0;
  logic [1:0]          ahb_htrans = 0;
  logic                ahb_hwrite = 0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [31:0]         ahb_hwdata = 0;
  wire                 ahb_hready;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_irq;
  logic                test_mode = 0;
  logic                scan_en = 0;
  logic [15:0]         scan_in = 0;
  wire  [15:0]         scan_out;

  assign ahb_hready = ahb_hreadyout;

  marmot_fbc dut (
    .clk_fast      (clk_fast),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_ready    (lane_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic armed = 0;

  fbc_ahb_checker u_checker (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .armed     (armed),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .clk_fast  (clk_fast),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  fbc_scoreboard sb = new();
  fbc_config     host = new();
  string         test_name = "random";
  int            seed = 1;

  // Fast-clock bench state
  longint    fast_cycle = 0;
  // Keyed by lane rather than sized by LANES, because Verilator 5.046 loses a queue method's change on an
  // element of a fixed array whose size is not a power of two
  bit [63:0] lane_queue[int][$];
  bit        offer[LANES];
  bit        lane_hold = 0;
  int        lane_gap_pct = 0;
  longint    accepted_total = 0;
  longint    lane_accepted[LANES];
  longint    offered_cycles = 0;
  longint    stalled_cycles = 0;
  longint    results_total = 0;
  int        res_mode = 0;
  int        res_ready_pct = 50;
  bit        window_open = 0;
  longint    window_accepted = 0;
  longint    window_cycles = 0;
  longint    quiet_until = 0;
  int        rst_low_samples = 0;
  bit        held_pending = 0;
  bit [63:0] held_data = 0;
  int        quiet_cycles = 2048;
  longint    last_accept_cycle[LANES];
  bit [63:0] results_seen[$];

  logic [LANES-1:0] lane_ready_seen = 0;
  logic             irq_seen = 0;

  // Class code reads these copies, because it can see a stale value of a design output
  always @(negedge hclk) begin
    #(hclk_period * 0.1);
    irq_seen = ahb_irq;
  end

  // Times of the last rise and fall of ahb_irq, which the interrupt tests compare with fabric edges
  real irq_rise_time = -1.0;
  real irq_fall_time = -1.0;
  always @(posedge ahb_irq) irq_rise_time = $realtime;
  always @(negedge ahb_irq) irq_fall_time = $realtime;

  // IRQ_STATUS and IRQ_ENABLE bit 2, CORE_RESET_RISE
  localparam bit [31:0] RESET_RISE = 32'h1 << IRQ_CORE_RESET_RISE;

  localparam int RES_ALWAYS = 0;
  localparam int RES_TOGGLE = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_HOLD   = 3;

  always @(posedge clk_fast)
    fast_cycle <= fast_cycle + 1;

  // Drive at the falling edge, then sample what the next rising edge will see
  always @(negedge clk_fast) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_hold)
        offer[k] = 0;
      else if (!offer[k] && lane_queue[k].size() > 0 && (lane_gap_pct == 0 || $urandom_range(99) >= lane_gap_pct)) begin
        offer[k] = 1;
        lane_data[64*k +: 64] = lane_queue[k][0];
      end
      lane_valid[k] = offer[k];
    end

    case (res_mode)
      RES_ALWAYS: res_ready = 1;
      RES_TOGGLE: res_ready = ~res_ready;
      RES_RANDOM: res_ready = ($urandom_range(99) < res_ready_pct);
      default:    res_ready = 0;
    endcase

    #(fast_period * 0.1);

    lane_ready_seen = lane_ready;
    if (!rst_n)
      rst_low_samples++;
    else if (rst_low_samples > 0 && !armed)
      armed = 1;

    // Quiet through the core reset and the clear sweep
    if (armed && ((!rst_n && rst_low_samples > 1) || fast_cycle < quiet_until)) begin
      if (lane_ready !== '0)
        sb.error($sformatf("lane_ready %b during the core reset or the clear sweep", lane_ready));
      if (res_valid !== 1'b0)
        sb.error("res_valid high during the core reset or the clear sweep");
    end

    if (armed && rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (offer[k]) begin
          offered_cycles++;
          if (lane_ready[k] === 1'b1) begin
            sb.accept(k, lane_queue[k].pop_front(), fast_cycle);
            last_accept_cycle[k] = fast_cycle;
            offer[k] = 0;
            accepted_total++;
            lane_accepted[k]++;
            if (window_open)
              window_accepted++;
          end else begin
            stalled_cycles++;
          end
        end
      end
      if (window_open)
        window_cycles++;

      // Result port
      if (held_pending && (res_valid !== 1'b1 || res_data !== held_data))
        sb.error($sformatf("result record %h withdrawn or changed before it was taken", held_data));
      held_pending = 0;
      if (res_valid === 1'b1) begin
        if (res_ready) begin
          sb.result(res_data);
          results_seen.push_back(res_data);
          results_total++;
        end else begin
          held_pending = 1;
          held_data = res_data;
        end
      end else if (res_valid !== 1'b0) begin
        sb.error("res_valid unknown");
      end
    end else begin
      held_pending = 0;
    end
  end

  // AHB-Lite master
  typedef struct {
    bit [15:0] addr;
    bit        write;
    bit [31:0] wdata;
    int        idle_after;
    bit [31:0] rdata;
    bit        error;
    int        waits;
  } ahb_xfer_t;

  bit release_fabric_reset = 0;

  // One master process serves every caller, so its loop is built only once
  ahb_xfer_t ahb_batch[$];
  int        ahb_batch_posted = 0;
  int        ahb_batch_done = 0;

  task automatic ahb_execute(ref ahb_xfer_t xs[$]);
    int next = 0;
    int address = -1;
    int data = -1;
    int idle_left = 0;
    while (next < xs.size() || address >= 0 || data >= 0) begin
      @(negedge hclk);
      if (address < 0 && data >= 0 && idle_left == 0 && next < xs.size())
        address = next++;
      else if (address < 0 && data < 0 && idle_left == 0 && next < xs.size())
        address = next++;
      if (release_fabric_reset) begin
        ahb_hresetn = 1;
        release_fabric_reset = 0;
      end
      if (address >= 0) begin
        ahb_hsel   = 1;
        ahb_htrans = 2'b10;
        ahb_haddr  = xs[address].addr;
        ahb_hwrite = xs[address].write;
        ahb_hsize  = 3'($urandom_range(2));
      end else begin
        ahb_hsel   = $urandom_range(1);
        ahb_htrans = ahb_hsel ? 2'b00 : 2'($urandom_range(3));
        ahb_haddr  = 16'($urandom);
        ahb_hwrite = $urandom_range(1);
        if (idle_left > 0)
          idle_left--;
      end
      ahb_hwdata = (data >= 0 && xs[data].write) ? xs[data].wdata : $urandom;

      #(hclk_period * 0.1);
      if (data >= 0) begin
        if (ahb_hresp === 1'b1)
          xs[data].error = 1;
        if (ahb_hreadyout === 1'b1) begin
          if (!xs[data].write)
            xs[data].rdata = ahb_hrdata;
          if (^ahb_hrdata === 1'bx && !xs[data].write && ahb_hresp === 1'b0)
            sb.error($sformatf("AHB read of %h returned unknown bits", xs[data].addr));
          data = -1;
        end else begin
          xs[data].waits++;
          if (xs[data].waits > 2000) begin
            sb.error($sformatf("AHB transfer to %h never completed", xs[data].addr));
            return;
          end
        end
      end
      if (ahb_hreadyout === 1'b1 && address >= 0) begin
        data = address;
        idle_left = xs[address].idle_after;
        address = -1;
      end
    end
  endtask

  // Test-mode pins
  // The test-mode section of test=resets sets rst_n and test_mode through this process. In test mode
  // those two pins alone drive the reset bypass of a netlist, and Verilator updates such logic after a
  // write from a module process but not after one from class code.
  bit   test_pin_mode = 0;
  bit   test_pin_rst_n = 0;
  event test_pins_set;

  always @(test_pins_set) begin
    test_mode = test_pin_mode;
    rst_n = test_pin_rst_n;
  end

  // Bench procedures. A class keeps each one a function of its own in the simulator.
  class fbc_bench;

    task automatic fail(string text);
      sb.error(text);
    endtask

    task automatic fast_cycles(int n);
      repeat (n) @(negedge clk_fast);
    endtask

    task automatic hclk_cycles(int n);
      repeat (n) @(negedge hclk);
    endtask

    function automatic int queued();
      int n = 0;
      for (int k = 0; k < LANES; k++)
        n += lane_queue[k].size();
      return n;
    endfunction

    // Check that lanes with equal traffic on one bank share it, and that none finishes while another holds half of its own
    task automatic wait_lanes_fair(int limit_cycles, string where);
      int start_size[LANES];
      bit judged = 0;
      foreach (start_size[k])
        start_size[k] = lane_queue[k].size();
      for (int waited = 0; queued() > 0 || offer.or() != 0; waited++) begin
        @(negedge clk_fast);
        if (waited > limit_cycles) begin
          fail($sformatf("%s: lanes still hold %0d records after %0d cycles", where, queued(), limit_cycles));
          return;
        end
        for (int k = 0; k < LANES && !judged; k++)
          if (lane_queue[k].size() == 0 && !offer[k]) begin
            judged = 1;
            for (int j = 0; j < LANES; j++)
              if (2 * lane_queue[j].size() > start_size[j])
                fail($sformatf("%s: lane %0d finished while lane %0d still held %0d of its %0d records",
                               where, k, j, lane_queue[j].size(), start_size[j]));
          end
      end
    endtask

    task automatic wait_lanes_empty(int limit_cycles, string where);
      int waited = 0;
      while (queued() > 0 || offer.or() != 0) begin
        @(negedge clk_fast);
        waited++;
        if (waited > limit_cycles) begin
          fail($sformatf("%s: lanes still hold %0d records after %0d cycles", where, queued(), limit_cycles));
          return;
        end
      end
    endtask

    task automatic ahb_run(ref ahb_xfer_t xs[$]);
      int ticket;
      wait (ahb_batch_done == ahb_batch_posted);
      ahb_batch = xs;
      ticket = ++ahb_batch_posted;
      wait (ahb_batch_done == ticket);
      xs = ahb_batch;
    endtask

    function automatic ahb_xfer_t xfer(bit [15:0] addr, bit write, bit [31:0] wdata = 0, int idle_after = 0);
      ahb_xfer_t x;
      x.addr = addr;
      x.write = write;
      x.wdata = wdata;
      x.idle_after = idle_after;
      x.rdata = 0;
      x.error = 0;
      x.waits = 0;
      return x;
    endfunction

    task automatic ahb_read(bit [15:0] addr, output bit [31:0] data, output bit error, output int waits);
      ahb_xfer_t xs[$];
      xs.push_back(xfer(addr, 0));
      ahb_run(xs);
      data  = xs[0].rdata;
      error = xs[0].error;
      waits = xs[0].waits;
    endtask

    task automatic ahb_write(bit [15:0] addr, bit [31:0] data);
      ahb_xfer_t xs[$];
      xs.push_back(xfer(addr, 1, data));
      ahb_run(xs);
      if (xs[0].error)
        fail($sformatf("ERROR response to a write of %h at %h", data, addr));
      if (xs[0].waits != 0 && (addr < 16'h4000))
        fail($sformatf("write to local register %h took %0d wait states", addr, xs[0].waits));
    endtask

    task automatic read_reg(bit [15:0] addr, output bit [31:0] data);
      bit error;
      int waits;
      ahb_read(addr, data, error, waits);
      if (error)
        fail($sformatf("ERROR response to a read of %h", addr));
      if (addr < 16'h4000 && waits != 0)
        fail($sformatf("read of local register %h took %0d wait states", addr, waits));
      if (addr >= ADDR_COUNTERS && waits > 18)
        fail($sformatf("counter readback at %h took %0d wait states, beyond the bound of under 20 cycles", addr, waits));
    endtask

    task automatic expect_reg(bit [15:0] addr, bit [31:0] expected, string where, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h read %h, expected %h (mask %h)", where, addr, data, expected, mask));
    endtask

    task automatic configure(bit [15:0] addr, bit [31:0] data);
      ahb_write(addr, data);
      host.write(addr, data);
      sb.set_config(addr, data);

      // The transfer into the core has no status bit, so give it time to land before traffic relies on it
      hclk_cycles(16);
    endtask

    task automatic wait_status(int bit_number, bit level, int limit_hclk, string where);
      bit [31:0] data;
      int start = 0;
      forever begin
        read_reg(ADDR_STATUS, data);
        if (data[bit_number] == level)
          return;
        start += 3;
        if (start > limit_hclk) begin
          fail($sformatf("%s: STATUS bit %0d not %0d after %0d hclk cycles (STATUS %h)", where, bit_number, level,
                         limit_hclk, data));
          return;
        end
      end
    endtask

    task automatic wait_core_ready(string where);
      bit [31:0] data;
      int polls = 0;
      forever begin
        read_reg(ADDR_STATUS, data);
        if (data[STATUS_CORE_READY] && !data[STATUS_RELOAD_BUSY] && !data[STATUS_CORE_RESET])
          break;
        polls++;
        if (polls > 1500) begin
          fail($sformatf("%s: core not ready, STATUS %h", where, data));
          return;
        end
      end
      for (int waited = 0; queued() == 0 && offer.or() == 0 && lane_ready_seen !== '1; waited++) begin
        @(negedge clk_fast);
        if (waited > 2000) begin
          fail($sformatf("%s: lane_ready %b with the core ready", where, lane_ready_seen));
          return;
        end
      end
    endtask

    task automatic core_reset_pulse(real low_ns);
      rst_n = 0;
      sb.core_reset();
      #(low_ns);
      rst_n = 1;
      quiet_until = fast_cycle + quiet_cycles;
    endtask

    task automatic fabric_reset_pulse(int cycles);
      @(negedge hclk);
      ahb_hresetn = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
      host.reset();
      hclk_cycles(cycles);
      ahb_hresetn = 1;
    endtask

    function automatic void reload_model();
      sb.set_config(ADDR_ROW_THRESH,    host.read(ADDR_ROW_THRESH));
      sb.set_config(ADDR_COL_THRESH,    host.read(ADDR_COL_THRESH));
      sb.set_config(ADDR_CLUSTER,       host.read(ADDR_CLUSTER));
      sb.set_config(ADDR_AGE,           host.read(ADDR_AGE));
      sb.set_config(ADDR_LINE_MIN,      host.read(ADDR_LINE_MIN));
      sb.set_config(ADDR_LIST_TIMEOUT,  host.read(ADDR_LIST_TIMEOUT));
      sb.set_config(ADDR_RECORD_ENABLE, host.read(ADDR_RECORD_ENABLE));
    endfunction

    task automatic start_block();
      // Let the reset synchronizers fill with ones first, so that the assertion below is an edge inside
      rst_n = 1;
      #60;
      rst_n = 0;
      ahb_hresetn = 0;
      sb.core_reset();
      host.reset();
      #300;
      @(negedge hclk);
      ahb_hresetn = 1;
      #7.3;
      rst_n = 1;
      quiet_until = fast_cycle + 2048;
      wait_core_ready("start");
      clear_irq();
    endtask

    // Hold rst_n low from time zero, so that no falling edge resets the core's flops
    task automatic power_on_block();
      bit [31:0] data;
      bit error;
      int waits;
      $display("[%0t] %s: power-on reset", $time, test_name);
      ahb_hresetn = 0;
      sb.core_reset();
      host.reset();
      #100;
      @(negedge hclk);
      ahb_hresetn = 1;
      hclk_cycles(4);
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_CORE_READY] || !data[STATUS_CORE_RESET])
        fail($sformatf("STATUS %h during the power-on core reset", data));
      ahb_read(ADDR_STAT_ACCEPTED, data, error, waits);
      if (!error)
        fail("STAT_ACCEPTED read during the power-on core reset did not end with ERROR");
      hclk_cycles(4);
      rst_n = 1;
      quiet_until = fast_cycle + quiet_cycles;
      wait_core_ready("power-on");
      clear_irq();
    endtask

    task automatic clear_irq();
      ahb_write(ADDR_IRQ_STATUS, IRQ_ALL);
    endtask

    task automatic check_stats(string where);
      bit [31:0] data;
      read_reg(ADDR_STAT_ACCEPTED, data);
      if (data != sb.stat_accepted)
        fail($sformatf("%s: STAT_ACCEPTED %0d, expected %0d", where, data, sb.stat_accepted));
      read_reg(ADDR_STAT_FAULTS, data);
      if (data != sb.stat_faults)
        fail($sformatf("%s: STAT_FAULTS %0d, expected %0d", where, data, sb.stat_faults));
      read_reg(ADDR_STAT_SPILLS, data);
      if (data != sb.stat_spills)
        fail($sformatf("%s: STAT_SPILLS %0d, expected %0d", where, data, sb.stat_spills));
      read_reg(ADDR_STAT_DROPPED, data);
      if (data < sb.stat_dropped_lo || data > sb.stat_dropped_hi)
        fail($sformatf("%s: STAT_DROPPED %0d, expected %0d to %0d", where, data, sb.stat_dropped_lo,
                       sb.stat_dropped_hi));
      else begin
        sb.stat_dropped_lo = data;
        sb.stat_dropped_hi = data;
      end
    endtask

    task automatic flush_and_check(string where, bit hold_on_busy = 0, int limit_hclk = 40000);
      bit [31:0] data;
      int polls = 0;
      ahb_write(ADDR_CTRL, 32'h1);
      sb.note_flush(fast_cycle, 400);
      read_reg(ADDR_CTRL, data);
      if (data[0] !== 1'b1)
        fail($sformatf("%s: CTRL.FLUSH reads %h right after the write", where, data));
      if (hold_on_busy) begin
        wait_status(STATUS_FLUSH_BUSY, 1, 400, where);
        lane_hold = 1;
      end
      forever begin
        read_reg(ADDR_CTRL, data);
        if (data[0] == 0)
          break;
        polls++;
        if (polls * 3 > limit_hclk) begin
          fail($sformatf("%s: flush did not end", where));
          break;
        end
      end
      lane_hold = 0;
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_FLUSH_BUSY])
        fail($sformatf("%s: STATUS.FLUSH_BUSY high after CTRL.FLUSH fell", where));
      read_reg(ADDR_IRQ_STATUS, data);
      if (!data[IRQ_FLUSH_DONE])
        fail($sformatf("%s: IRQ_STATUS.FLUSH_DONE not set after the flush (%h)", where, data));
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      expect_reg(ADDR_IRQ_STATUS, 0, {where, " FLUSH_DONE cleared"}, 32'h1);
      sb.check_epoch(where);
      check_stats(where);
    endtask

    function automatic bit [31:0] mask_of(int bits, int offset = 0);
      bit [31:0] m = 0;
      for (int i = 0; i < bits && i < 32; i++)
        m[(i + offset) % 32] = 1;
      return m;
    endfunction

    function automatic bit [31:0] random_mask(int bits);
      bit [31:0] m = 0;
      while ($countones(m) < bits)
        m[$urandom_range(31)] = 1;
      return m;
    endfunction

    function automatic void push(int lane, bit [7:0] die, bit [15:0] row, bit [7:0] col, bit [31:0] mask);
      if (lane >= LANES) begin
        sb.error($sformatf("bench fault: record pushed to lane %0d of %0d", lane, LANES));
        return;
      end
      lane_queue[lane].push_back(fail_record(die, row, col, mask));
    endfunction

    function automatic bit [63:0] cell_record(bit [3:0] kind, int lane, bit [7:0] die, bit [15:0] row, bit [7:0] col,
                                              bit [4:0] bit_index, int count = 0);
      return {kind, 4'(lane), die, row, col, 3'b0, bit_index, 4'b0, 12'(count)};
    endfunction

    // Compare cell records with an exact list
    function automatic void expect_cell_records(int first, bit [63:0] expected[$], string where);
      int wanted[bit [63:0]];
      int unexpected = 0;
      int missing = 0;
      foreach (expected[i])
        wanted[expected[i]]++;
      for (int i = first; i < results_seen.size(); i++) begin
        bit [63:0] r = results_seen[i];
        if (r[63:60] != TYPE_SINGLE && r[63:60] != TYPE_CLUSTER)
          continue;
        if (wanted.exists(r) && wanted[r] > 0) begin
          wanted[r]--;
        end else begin
          unexpected++;
          if (unexpected <= 8)
            sb.error($sformatf("%s: unexpected cell record %s", where, record_text(r)));
        end
      end
      foreach (wanted[r])
        if (wanted[r] > 0) begin
          missing++;
          if (missing <= 8)
            sb.error($sformatf("%s: missing cell record %s", where, record_text(r)));
        end
      $display("[%0t] %s: %0d cell records expected, %0d unexpected, %0d missing", $time, where, expected.size(),
               unexpected, missing);
    endfunction

    // List the cell records of one cell since result first, in their order on the port
    function automatic string cell_history(int first, int lane, bit [7:0] die, bit [15:0] row, bit [7:0] col,
                                           bit [4:0] bit_index);
      string text = "";
      for (int i = first; i < results_seen.size(); i++) begin
        bit [63:0] r = results_seen[i];
        if ((r[63:60] != TYPE_SINGLE && r[63:60] != TYPE_CLUSTER) || r[59:56] != 4'(lane) || r[55:48] != die ||
            r[47:32] != row || r[31:24] != col || r[20:16] != bit_index)
          continue;
        if (text != "")
          text = {text, ", "};
        text = {text, (r[63:60] == TYPE_SINGLE) ? "SINGLE" : $sformatf("CLUSTER count %0d", r[11:0])};
      end
      return (text == "") ? "nothing" : text;
    endfunction

    // Fail each given lane that sent a record for a cell that a line covered, the lane's die being die_base + lane
    task automatic expect_cells_dropped(int first, bit [LANES-1:0] lanes, bit [7:0] die_base, bit [15:0] row,
                                        bit [7:0] col, bit [4:0] bit_index, string name, string reason,
                                        string where);
      for (int k = 0; k < LANES; k++) begin
        string history;
        if (!lanes[k])
          continue;
        history = cell_history(first, k, die_base + 8'(k), row, col, bit_index);
        if (history != "nothing")
          fail($sformatf("%s: lane %0d's %s left as %s, though %s", where, k, name, history, reason));
      end
    endtask

    // Offer one timed record per lane
    task automatic offer_lanes(longint cycle, bit [63:0] records[LANES], output longint taken[LANES]);
      while (fast_cycle < cycle - 1)
        @(negedge clk_fast);
      #(fast_period * 0.3);
      for (int k = 0; k < LANES; k++)
        lane_queue[k].push_back(records[k]);
      wait_lanes_empty(400, "timed record");
      for (int k = 0; k < LANES; k++)
        taken[k] = last_accept_cycle[k];
    endtask

    function automatic void row_at(int bank, int index, int tag, output bit [7:0] die, output bit [15:0] row);
      row_from_word(bank, index, 12'(tag), die, row);
    endfunction

    function automatic bit [15:0] row_in_bank(int bank, int index);
      return 16'(index * 4 + bank);
    endfunction

    function automatic void workload_traffic(int lane, int visits, int cell_every, int replace_every, bit boost);
      int generation[256];
      int phase = 11 * lane;
      bit [7:0] die = 8'(lane);
      foreach (generation[j])
        generation[j] = 0;

      // Stagger the first threshold crossings, one row in every 32 slots per round
      if (boost) begin
        for (int j = 0; j < 256; j++) begin
          bit [7:0] d;
          bit [15:0] row;
          int extra = 4 * (32 - (j + phase) % 32);
          row_from_word(lane, j, {die, 4'(0)}, d, row);
          while (extra > 0) begin
            int bits = (extra > 32) ? 32 : extra;
            push(lane, d, row, 8'((j % 64) * 4 + lane), mask_of(bits));
            extra -= bits;
          end
        end
      end

      for (int v = 0; v < visits; v++) begin
        int slot = v % 256;
        int round = v / 256;
        bit [7:0] d;
        bit [15:0] row;
        bit [7:0] col = 8'((v % 64) * 4 + lane);

        // Replace lines spread evenly over each round, so that spills never come in bursts
        if (round > 0 && (slot + round + phase) % replace_every == 0)
          generation[slot] = (generation[slot] + 1) % 16;
        row_from_word(lane, slot, {die, 4'(generation[slot])}, d, row);

        // Send two records per visit on one row and one column, so that half of them coalesce
        if ((v + phase) % cell_every == 0)
          push(lane, d, row, col, 32'h1 << ((v / cell_every) % 32));
        else
          push(lane, d, row, col, mask_of(2, v % 32));
        push(lane, d, row, col, mask_of(2, (v + 7) % 32));
      end
    endfunction

    task automatic test_lines();
      bit [7:0] die;
      bit [15:0] row;
      bit [15:0] fill;
      longint start_cycle;
      longint start_accepted;
      int rate;

      configure(ADDR_AGE, 0);
      configure(ADDR_ROW_THRESH, 2048);

      // Full row of 256 records with every mask bit
      $display("[%0t] lines: full row", $time);
      for (int i = 0; i < 256; i++)
        push(0, 1, 300, 8'(10 + (i % 8) * 4), 32'hFFFF_FFFF);
      for (int i = 0; i < 100; i++)
        push(1, 2, 16'(i * 3), 77, mask_of(3, i));
      wait_lanes_empty(5000, "full row");
      flush_and_check("full row and column lines");

      // Back-to-back updates on one line in every bank
      $display("[%0t] lines: back-to-back updates", $time);
      configure(ADDR_ROW_THRESH, 4095);
      configure(ADDR_COL_THRESH, 4095);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 40; i++)
          for (int k = 0; k < LANES; k++)
            push(k, 0, row_in_bank(p, 20 + p), 8'(p + 4 * 9), 32'hFFFF_FFFF);
      start_cycle = fast_cycle;
      start_accepted = accepted_total;
      wait_lanes_empty(5000, "back-to-back");
      rate = int'(100.0 * (accepted_total - start_accepted) / (real'(LANES) * (fast_cycle - start_cycle)));
      $display("[%0t] lines: back-to-back lane rate %0d%%", $time, rate);
      if (rate < 95)
        fail($sformatf("back-to-back updates to one line ran the lanes at %0d%%, the banks must issue every cycle", rate));
      flush_and_check("back-to-back updates");

      // Tag misses: A resident, B allocates over it at the threshold, C spills B
      $display("[%0t] lines: tag misses and spills", $time);
      configure(ADDR_ROW_THRESH, 20);
      configure(ADDR_COL_THRESH, 0);
      row_at(2, 100, 1, die, row);
      for (int i = 0; i < 3; i++)
        push(2, die, row, 5, mask_of(10, i));
      for (int i = 0; i < 16; i++)
        push(2, 0, row_in_bank(i % 2, 200 + i), 6, mask_of(2));
      row_at(2, 100, 2, die, row);
      push(2, die, row, 5, 32'hFFFF_FFFF);
      for (int i = 0; i < 16; i++)
        push(2, 0, row_in_bank(i % 2, 300 + i), 6, mask_of(2));
      row_at(2, 100, 3, die, row);
      push(2, die, row, 5, mask_of(5));
      for (int i = 0; i < 16; i++)
        push(2, 0, row_in_bank(3, 400 + i), 6, mask_of(2));

      // Same pattern in a column bank
      for (int t = 1; t <= 3; t++) begin
        bit [7:0] col;
        col_from_word(5, 33, 4'(t), die, col);
        push(1, die, 1000, col, (t == 2) ? 32'hFFFF_FFFF : mask_of(10));
        for (int i = 0; i < 16; i++)
          push(1, die, 1000, 8'(i * 4 + 2), mask_of(1, i));
      end
      wait_lanes_empty(5000, "tag misses");
      flush_and_check("tag misses and spills");

      // Take every merge entry past 255
      $display("[%0t] lines: every merge entry past 255", $time);
      configure(ADDR_ROW_THRESH, 4095);
      configure(ADDR_COL_THRESH, 4095);
      for (int round = 0; round < 9; round++)
        for (int c = 0; c < 16; c++)
          for (int k = 0; k < LANES; k++)
            push(k, 8'(k), 16'(600 + 16 * k + c), 8'(40 + 16 * k + c), 32'hFFFF_FFFF);
      wait_lanes_empty(5000, "entries past 255");
      flush_and_check("every merge entry past 255");

      // Age out entries in the cycles of hits that may overflow
      // A hit near 255 must hold back the age eviction, or the two updates meet in one cycle.
      $display("[%0t] lines: age evictions beside overflowing hits", $time);
      configure(ADDR_AGE, 40);
      for (int k = 0; k < LANES; k++) begin
        int fresh = 0;
        for (int i = 0; i < 2000; i++) begin
          if ($urandom_range(3) == 0) begin
            push(k, 8'(k), 16'(700 + fresh % 50), 8'(100 + fresh % 60), mask_of(2, fresh));
            fresh++;
          end else begin
            push(k, 8'(k), 16'(800 + i % 4), 8'd90, 32'hFFFF_FFFF);
          end
        end
      end
      wait_lanes_empty(20000, "age evictions beside overflows");
      sb.age_can_act();
      flush_and_check("age evictions beside overflowing hits");

      // Hold an old tail back with misses, then send a hit that overflows
      // Each round allocates 15 entries, so over 16 rounds the hot entry sits once in every slot.
      $display("[%0t] lines: age eviction against an overflowing hit in every slot", $time);
      configure(ADDR_AGE, 12);
      for (int k = 0; k < LANES; k++)
        for (int round = 0; round < 16; round++) begin
          bit [7:0] die = 8'(50 + k);
          bit [15:0] row = 16'(1200 + 16 * k + round);
          bit [7:0] first = 8'(15 * round);
          push(k, die, row, first, mask_of(2));
          for (int i = 0; i < 7; i++)
            push(k, die, row, first + 8'd1, 32'hFFFF_FFFF);
          for (int i = 2; i < 15; i++)
            push(k, die, row, first + 8'(i), mask_of(2));
          push(k, die, row, first + 8'd1, 32'hFFFF_FFFF);
          wait_lanes_empty(1000, "overflowing hit against an age eviction");
          fast_cycles(80);
        end
      sb.age_can_act();
      flush_and_check("age eviction against an overflowing hit");
      configure(ADDR_AGE, 0);
    endtask

    task automatic test_cells();
      int first_result;
      bit [63:0] expected[$];

      // Send compact clusters on every lane with AGE on, soon after the core reset
      $display("[%0t] cells: clusters with AGE on", $time);
      // Space a chain of 20 cells, each a neighbour of the next, so that one that ages out too early misses it
      configure(ADDR_AGE, 3000);
      configure(ADDR_LINE_MIN, 255);
      for (int i = 0; i < 20; i++) begin
        for (int k = 0; k < LANES; k++)
          push(k, 8'(5 + k), 16'(10 + i % 2), 8'(20 + 2 * i), 32'h8);
        fast_cycles(20);
      end

      // Add cells at the top row and column, whose neighbour bounds clip
      for (int k = 0; k < LANES; k++) begin
        push(k, 8'(5 + k), 16'hFFFF, 8'hFF, 32'h1);
        push(k, 8'(5 + k), 16'hFFFE, 8'hFE, 32'h1);
      end
      wait_lanes_empty(1000, "clusters with AGE on");
      flush_and_check("clusters with AGE on");

      // Repeat every cell of a full window, in both orders
      $display("[%0t] cells: repeats of every window slot", $time);
      configure(ADDR_AGE, 0);
      configure(ADDR_LINE_MIN, 255);
      for (int k = 0; k < LANES; k++)
        for (int pass = 0; pass < 3; pass++)
          for (int i = 0; i < 16; i++)
            push(k, 8'(20 + k), 16'd900, 8'd50, 32'h1 << ((pass == 2) ? 15 - i : i));
      wait_lanes_empty(2000, "window repeats");
      flush_and_check("repeats of every window slot");

      // Take every neighbour count past 15, with the cells offered back to back and then 12 fast cycles apart
      // Twenty distinct cells on each lane lie within one row and one column of each other. The 17th to
      // 20th push out the first four, and the other sixteen leave at the flush. The first cell has 15
      // neighbours and the last enters with 15; each other cell has 16 or more, counted when it entered and
      // when later cells entered, so its count reaches 15 and is then raised again. Every cell must leave as
      // CLUSTER with the count held at 15.
      configure(ADDR_CLUSTER, 32'h0002_0202);
      for (int spaced = 0; spaced < 2; spaced++) begin
        $display("[%0t] cells: neighbour counts past 15, %0d fast cycles apart", $time, spaced ? 12 : 0);
        first_result = results_seen.size();
        expected.delete();
        for (int i = 0; i < 20; i++) begin
          for (int k = 0; k < LANES; k++) begin
            bit [15:0] row = 16'(700 + i % 2);
            bit [7:0] col = 8'(60 + (i / 2) % 2);
            push(k, 8'(30 + k), row, col, 32'h1 << i);
            expected.push_back(cell_record(TYPE_CLUSTER, k, 8'(30 + k), row, col, 5'(i), 15));
          end
          if (spaced)
            fast_cycles(12);
        end
        wait_lanes_empty(2000, "neighbour counts past 15");
        flush_and_check("neighbour counts past 15");
        expect_cell_records(first_result, expected, "neighbour counts past 15");
      end
      configure(ADDR_LINE_MIN, 4);

      // Compact cluster on an empty lane
      // LINE_MIN is set before any record is queued, so that the epoch stays exact.
      $display("[%0t] cells: compact cluster", $time);
      configure(ADDR_LINE_MIN, 10);
      first_result = results_seen.size();
      push(0, 5, 10, 20, 32'h8);
      push(0, 5, 10, 21, 32'h8);
      push(0, 5, 11, 20, 32'h8);
      push(0, 5, 11, 21, 32'h8);

      // First cell of a 200-fail row is covered by its line when it leaves
      push(1, 6, 500, 3, 32'h1);
      for (int i = 0; i < 6; i++)
        push(1, 6, 500, 3, 32'hFFFF_FFFF);
      push(1, 6, 500, 3, mask_of(7, 4));
      for (int i = 0; i < 16; i++)
        push(1, 7, 16'(1000 + 100 * (i % 2)), 8'(10 * i), 32'h1 << i);
      wait_lanes_empty(3000, "cells");
      flush_and_check("compact cluster and covered cell");

      // Expect the exact cell records
      expected.delete();
      for (int r = 10; r <= 11; r++)
        for (int c = 20; c <= 21; c++)
          expected.push_back(cell_record(TYPE_CLUSTER, 0, 5, 16'(r), 8'(c), 3, 3));
      for (int i = 0; i < 16; i++)
        expected.push_back(cell_record(TYPE_SINGLE, 1, 7, 16'(1000 + 100 * (i % 2)), 8'(10 * i), 5'(i)));
      expect_cell_records(first_result, expected, "compact cluster and covered cell");

      // Allocation hazards in the row buffer (lane 2) and column buffer (lane 0)
      $display("[%0t] cells: back-to-back allocation hazards", $time);
      configure(ADDR_ROW_THRESH, 40);
      configure(ADDR_COL_THRESH, 40);
      configure(ADDR_LINE_MIN, 255);
      // Row buffer: victim repeated right behind its eviction
      push(2, 9, 100, 1, mask_of(30));
      for (int i = 0; i < 15; i++)
        push(2, 9, 16'(110 + i * 5), 1, mask_of(2));
      push(2, 9, 200, 1, mask_of(3));
      push(2, 9, 100, 1, mask_of(10));
      // Row buffer: allocated line repeated right behind its allocation
      push(2, 9, 300, 1, mask_of(25));
      push(2, 9, 300, 1, mask_of(25));
      push(2, 9, 115, 1, mask_of(25, 3));
      push(2, 9, 115, 1, mask_of(25, 3));
      for (int i = 0; i < 20; i++)
        push(2, 9, 115, 1, mask_of(3, i));
      // Column buffer, the same two sequences
      push(0, 9, 700, 100, mask_of(30));
      for (int i = 0; i < 15; i++)
        push(0, 9, 700, 8'(110 + i * 5), mask_of(2));
      push(0, 9, 700, 200, mask_of(3));
      push(0, 9, 700, 100, mask_of(10));
      push(0, 9, 700, 30, mask_of(25));
      push(0, 9, 700, 30, mask_of(25));
      push(0, 9, 700, 115, mask_of(25, 3));
      push(0, 9, 700, 115, mask_of(25, 3));
      for (int i = 0; i < 20; i++)
        push(0, 9, 700, 115, mask_of(3, i));

      // Window: victim cell repeated right behind its eviction, and a new cell repeated
      for (int i = 0; i < 16; i++)
        push(1, 4, 16'(100 * i), 8'(7 * i), 32'h1 << (i % 32));
      push(1, 4, 5000, 250, 32'h2);
      push(1, 4, 0, 0, 32'h1);
      push(1, 4, 5100, 251, 32'h4);
      push(1, 4, 5100, 251, 32'h4);
      for (int i = 0; i < 20; i++)
        push(1, 4, 16'(6000 + 10 * i), 8'(5 * i), 32'h1 << ((i + 3) % 32));
      wait_lanes_empty(3000, "allocation hazards");
      flush_and_check("allocation hazards");

      // Random cells around a few centres on every lane
      $display("[%0t] cells: random cells", $time);
      configure(ADDR_CLUSTER, 32'h0001_0103);
      configure(ADDR_LINE_MIN, 3);
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 150; i++) begin
          bit [15:0] row = 16'(40 * ($urandom_range(5)) + $urandom_range(3));
          bit [7:0] col = 8'(30 * ($urandom_range(5)) + $urandom_range(3));
          push(k, 8'($urandom_range(1)), row, col, ($urandom_range(9) == 0) ? random_mask(2) : (32'h1 << $urandom_range(3)));
        end
      wait_lanes_empty(8000, "random cells");
      flush_and_check("random cells");

      test_age_exact();
      test_queue_full_covered_cell(1);
      test_queue_full_covered_cell(0);
      test_queue_full_second_cell(3);
      test_queue_full_second_cell(0);
      test_queue_full_repeat(2);
      test_queue_full_repeat(0);
      test_age_wrap();
    endtask

    // The age compare is registered in two stages, so an entry or a cell leaves two fast cycles after it
    // reaches AGE. Both rules below carry this lag.
    localparam int AGE_LAG = 2;

    // Time cell exits and row evictions against AGE
    // A cell that leaves by age is covered when its row opens at most AGE + AGE_LAG cycles after the cell.
    // A cell that a 17th cell pushes out is covered while its row is younger than AGE + AGE_LAG cycles.
    // Each trial sits one cycle inside or outside the bound.
    task automatic test_age_exact();
      int age_values[3] = '{32, 211, 1000};
      int window_trials[3] = '{32, 2, 2};
      int merge_trials[3] = '{64, 2, 2};
      int window_index = 0;
      int merge_index = 0;
      configure(ADDR_LINE_MIN, 20);
      configure(ADDR_ROW_THRESH, 4095);
      configure(ADDR_COL_THRESH, 4095);
      foreach (age_values[a]) begin
        int age = age_values[a];
        int first_result = results_seen.size();
        bit [63:0] expected[$];
        int covered = 0;
        longint next_start;
        $display("[%0t] cells: exact age %0d, %0d window and %0d merge trials", $time, age, window_trials[a],
                 merge_trials[a]);
        configure(ADDR_AGE, age);
        next_start = fast_cycle + 8;

        // Window: P opens the row, C is the cell on it, and Q reopens the row near C's exit
        // One cell enters per trial, so 16 trials in a row place C in every window slot.
        for (int i = 0; i < window_trials[a]; i++) begin
          bit outside = (i >= window_trials[a] / 2);
          bit [15:0] row = 16'(1000 + 8 * window_index);
          bit [4:0] bit_index = 5'(window_index % 32);
          bit [63:0] records[LANES];
          longint opened[LANES];
          longint entered[LANES];
          longint reopened[LANES];
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), row, 100, mask_of(2));
          offer_lanes(next_start, records, opened);
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), row, 10, 32'h1 << bit_index);
          offer_lanes(opened[0] + 5, records, entered);
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), row, 200, mask_of(24));
          offer_lanes(entered[0] + age + AGE_LAG + outside, records, reopened);
          for (int k = 0; k < LANES; k++) begin
            if (reopened[k] - entered[k] != age + AGE_LAG + outside)
              fail($sformatf("exact age: lane %0d reopened its row %0d cycles after the cell, not %0d", k,
                             reopened[k] - entered[k], age + AGE_LAG + outside));
            if (reopened[k] - entered[k] <= age + AGE_LAG)
              covered++;
            else
              expected.push_back(cell_record(TYPE_SINGLE, k, 8'(100 + k), row, 10, bit_index));
          end
          next_start = reopened[0] + age + 20;
          window_index++;
        end

        // Merge: R opens the row, C is the cell on it, 15 cells of one far word fill the window, and X pushes C out
        // Three rows are allocated per trial, so 16 trials in a row place R in every row entry. The
        // allocation cycle takes two phases 2 apart, so that bit 1 of its time is seen both ways.
        for (int j = 0; j < merge_trials[a]; j++) begin
          bit outside = ((j / 16) % 2 == 1) || (merge_trials[a] < 16 && j >= merge_trials[a] / 2);
          int phase = 2 * ((j / 32) % 2);
          bit [15:0] row = 16'(3000 + 8 * merge_index);
          bit [15:0] far_row = 16'(6000 + 8 * merge_index);
          bit [4:0] bit_index = 5'(merge_index % 32);
          bit [63:0] records[LANES];
          longint opened[LANES];
          longint entered[LANES];
          longint pushed[LANES];
          while (next_start % 4 != phase)
            next_start++;
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), row, 200, mask_of(24));
          offer_lanes(next_start, records, opened);
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), row, 40, 32'h1 << bit_index);
          offer_lanes(opened[0] + 10, records, entered);
          for (int m = 0; m < 15; m++)
            for (int k = 0; k < LANES; k++)
              push(k, 8'(100 + k), far_row, 60, 32'h1 << m);
          wait_lanes_empty(400, "window fill");
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), far_row, 60, 32'h1 << 15);
          offer_lanes(opened[0] + age + AGE_LAG - 1 + outside, records, pushed);
          for (int k = 0; k < LANES; k++) begin
            if (pushed[k] - opened[k] != age + AGE_LAG - 1 + outside)
              fail($sformatf("exact age: lane %0d sent its 17th cell %0d cycles after the row, not %0d", k,
                             pushed[k] - opened[k], age + AGE_LAG - 1 + outside));
            if (pushed[k] - opened[k] <= age + AGE_LAG - 1)
              covered++;
            else
              expected.push_back(cell_record(TYPE_SINGLE, k, 8'(100 + k), row, 40, bit_index));
            for (int m = 0; m < 16; m++)
              expected.push_back(cell_record(TYPE_CLUSTER, k, 8'(100 + k), far_row, 60, 5'(m), 15));
          end
          foreach (records[k])
            records[k] = fail_record(8'(100 + k), 16'(9000 + 8 * merge_index), 250, mask_of(2));
          offer_lanes(pushed[0] + 5, records, pushed);

          // Let the 17 cell events of every lane pass the classifier, which takes one a list cycle
          next_start = pushed[0] + age + 17 * 4 * LANES + 60;
          merge_index++;
        end

        fast_cycles(int'(next_start - fast_cycle) + 40);
        sb.age_can_act();
        flush_and_check($sformatf("exact age %0d", age));
        $display("[%0t] cells: exact age %0d, %0d cells covered, %0d left alone", $time, age, covered,
                 expected.size() - 16 * LANES * merge_trials[a]);
        expect_cell_records(first_result, expected, $sformatf("exact age %0d", age));
      end
      configure(ADDR_AGE, 0);
      configure(ADDR_LINE_MIN, 4);
      configure(ADDR_ROW_THRESH, 64);
      configure(ADDR_COL_THRESH, 64);
    endtask

    // Fill both list banks from one lane with the result port held, until the classifier stops
    // The stopping lane's cells sit three rows apart on rows of their own, so each one leaves as SINGLE.
    task automatic stop_classifier(string where, int stopper, ref bit [63:0] expected[$]);
      longint last_count = lane_accepted[stopper];
      int still = 0;
      res_mode = RES_HOLD;
      for (int i = 0; i < 1100; i++) begin
        push(stopper, 8'h71, 16'(3 * i), 8'(i), 32'h1 << (i % 32));
        expected.push_back(cell_record(TYPE_SINGLE, stopper, 8'h71, 16'(3 * i), 8'(i), 5'(i % 32)));
      end
      for (int waited = 0; still < 300; waited++) begin
        @(negedge clk_fast);
        if (lane_accepted[stopper] != last_count) begin
          last_count = lane_accepted[stopper];
          still = 0;
        end else begin
          still++;
        end
        if (waited > 30000) begin
          fail($sformatf("%s: lane %0d still taking records after %0d cycles", where, stopper, waited));
          return;
        end
      end
      if (lane_queue[stopper].size() == 0)
        fail($sformatf("%s: bench fault, lane %0d took all its records, so the classifier did not stop", where,
                       stopper));
      $display("[%0t] %s: classifier stopped, lane %0d holds %0d of its 1100 records", $time, where, stopper,
               lane_queue[stopper].size());
    endtask

    // Wait until the given lanes have taken every record queued for them
    task automatic wait_lanes_taken(bit [LANES-1:0] lanes, int limit_cycles, string where);
      for (int k = 0; k < LANES; k++)
        for (int waited = 0; lanes[k] && (lane_queue[k].size() > 0 || offer[k]); waited++) begin
          @(negedge clk_fast);
          if (waited > limit_cycles) begin
            fail($sformatf("%s: lane %0d still holds %0d records after %0d cycles", where, k, lane_queue[k].size(),
                           limit_cycles));
            return;
          end
        end
    endtask

    // Configure a case on AGE and LINE_MIN: no line records, so that an open line entry only covers cells
    task automatic age_case_config(int age, int line_min, bit [31:0] cluster, int list_timeout = 0);
      configure(ADDR_AGE, age);
      configure(ADDR_LINE_MIN, line_min);
      configure(ADDR_CLUSTER, cluster);
      configure(ADDR_ROW_THRESH, 4095);
      configure(ADDR_COL_THRESH, 4095);
      configure(ADDR_LIST_TIMEOUT, list_timeout);
    endtask

    // Put back the configuration that the tests after such a case expect
    task automatic age_case_restore();
      configure(ADDR_AGE, 0);
      configure(ADDR_LINE_MIN, 4);
      configure(ADDR_CLUSTER, fbc_config::reset_of(ADDR_CLUSTER));
      configure(ADDR_ROW_THRESH, 64);
      configure(ADDR_COL_THRESH, 64);
      configure(ADDR_LIST_TIMEOUT, 4096);
    endtask

    // Hold the result port until the given fast cycle, then release it, flush and check the epoch
    task automatic drain_queue_test(longint hold_until, string where);
      while (fast_cycle < hold_until)
        @(negedge clk_fast);
      res_mode = RES_ALWAYS;
      wait_lanes_empty(30000, where);
      sb.age_can_act();
      flush_and_check(where);
    endtask

    // A cell past its age waits for room in a full cell-event queue while a line that covers it ages out
    // Every lane but the stopping one runs the case at once, each on a die of its own. Four isolated cells
    // fill the lane's queue at their age, and X comes due four cycles later. The 30 two-fail records push X's
    // own row and column entries out, so the 20 fails on X's row open a new entry, some 40 cycles younger
    // than X.
    task automatic test_queue_full_covered_cell(int stopper);
      string where = $sformatf("cells: full cell queue, cell on an open row line, lane %0d stopped", stopper);
      int age = 2500;
      int first_result = results_seen.size();
      bit [LANES-1:0] lanes = ~(LANES'(1) << stopper);
      bit [63:0] expected[$];
      longint x_taken;
      longint line_taken;
      $display("[%0t] %s", $time, where);
      age_case_config(age, 17, 32'h0000_000F);
      stop_classifier(where, stopper, expected);

      // Send each lane's records back to back
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h40 + k);
        if (!lanes[k])
          continue;
        for (int i = 0; i < 4; i++) begin
          push(k, die, 16'(3400 + 40 * i), 8'(10 + 20 * i), 32'h1 << i);
          expected.push_back(cell_record(TYPE_SINGLE, k, die, 16'(3400 + 40 * i), 8'(10 + 20 * i), 5'(i)));
        end
        push(k, die, 3600, 100, 32'h1 << 4);
        for (int j = 0; j < 30; j++)
          push(k, die, 16'(3700 + 4 * j), 8'(130 + 2 * j), mask_of(2, j));
        push(k, die, 3600, 220, mask_of(20));
      end
      for (int k = 0; k < LANES; k++)
        while (lanes[k] && lane_queue[k].size() > 31)
          @(negedge clk_fast);
      x_taken = fast_cycle;
      wait_lanes_taken(lanes, 1000, where);
      line_taken = fast_cycle;
      $display("[%0t] %s: X taken by cycle %0d, the row lines opened by %0d cycles later", $time, where, x_taken,
               line_taken - x_taken);

      // Hold the result port until well past the ages of X and its line
      drain_queue_test(line_taken + age + 600, where);
      expect_cells_dropped(first_result, lanes, 8'h40, 3600, 100, 4, "X",
                           "its row line held 20 fails (LINE_MIN 17) when X reached its age", where);
      expect_cell_records(first_result, expected, where);
    endtask

    // The cell right behind a waiting cell must still meet the line that covers it
    // Every lane but the stopping one runs the case at once, with its records nine fast cycles apart. Four
    // isolated cells fill the lane's queue. P opens the row and column of C1 and ages out before C1 is due,
    // C1 then waits, and C2 opens column 60, which L makes a line of 9 fails. Column 60 reaches its age while
    // C1 waits, and must stay open until C2 is decided.
    task automatic test_queue_full_second_cell(int stopper);
      string where = $sformatf("cells: full cell queue, second waiting cell on a line, lane %0d stopped", stopper);
      int age = 64;
      int first_result = results_seen.size();
      bit [LANES-1:0] lanes = ~(LANES'(1) << stopper);
      bit [63:0] expected[$];
      bit [63:0] records[$];
      longint taken;
      $display("[%0t] %s", $time, where);
      age_case_config(age, 4, 32'h0000_000F);
      stop_classifier(where, stopper, expected);

      // Send each lane's records nine fast cycles apart
      for (int i = 0; i < 4; i++)
        records.push_back({8'd0, 16'(100 + i), 8'(100 + i), 32'h1});
      records.push_back({8'd0, 16'd10, 8'd30, 32'h3});
      records.push_back({8'd0, 16'd10, 8'd30, 32'h1});
      records.push_back({8'd0, 16'd50, 8'd60, 32'h1});
      records.push_back({8'd0, 16'd51, 8'd60, 32'hFF});
      foreach (records[r]) begin
        for (int k = 0; k < LANES; k++)
          if (lanes[k])
            push(k, 8'(8'h50 + k), records[r][55:40], records[r][39:32], records[r][31:0]);
        wait_lanes_taken(lanes, 400, where);
        repeat (8)
          @(negedge clk_fast);
      end
      for (int k = 0; k < LANES; k++) begin
        if (!lanes[k])
          continue;
        for (int i = 0; i < 4; i++)
          expected.push_back(cell_record(TYPE_SINGLE, k, 8'(8'h50 + k), 16'(100 + i), 8'(100 + i), 0));
        expected.push_back(cell_record(TYPE_SINGLE, k, 8'(8'h50 + k), 10, 30, 0));
      end
      taken = fast_cycle;

      // Hold the result port until well past the ages of the cells and the line
      drain_queue_test(taken + age + 600, where);
      expect_cells_dropped(first_result, lanes, 8'h50, 50, 60, 0, "C2",
                           "its column line held 9 fails (LINE_MIN 4) when C2 reached its age", where);
      expect_cell_records(first_result, expected, where);
    endtask

    // A cell past its age that waits for a full cell-event queue must leave before a later record enters
    // Every lane but the stopping one runs the case at once. Z, a neighbour of Y, and then Y again are taken
    // 50 cycles after Y is due to leave. Y must leave first, as SINGLE, so that Y again enters anew and counts
    // Z.
    task automatic test_queue_full_repeat(int stopper);
      string where = $sformatf("cells: full cell queue, repeat of a cell past its age, lane %0d stopped", stopper);
      int age = 2500;
      int first_result = results_seen.size();
      bit [LANES-1:0] lanes = ~(LANES'(1) << stopper);
      bit [63:0] expected[$];
      string history;
      longint y_taken;
      longint z_taken;
      $display("[%0t] %s", $time, where);
      age_case_config(age, 255, 32'h0002_0201);
      stop_classifier(where, stopper, expected);

      // Four isolated cells, then Y
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h40 + k);
        if (!lanes[k])
          continue;
        for (int i = 0; i < 4; i++) begin
          push(k, die, 16'(3400 + 40 * i), 8'(10 + 20 * i), 32'h1 << i);
          expected.push_back(cell_record(TYPE_SINGLE, k, die, 16'(3400 + 40 * i), 8'(10 + 20 * i), 5'(i)));
        end
        push(k, die, 3600, 100, 32'h1 << 3);
      end
      wait_lanes_taken(lanes, 400, where);
      y_taken = fast_cycle;

      // Z and Y again after Y is due
      while (fast_cycle < y_taken + age + AGE_LAG + 50)
        @(negedge clk_fast);
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h40 + k);
        if (!lanes[k])
          continue;
        push(k, die, 3601, 100, 32'h1 << 5);
        push(k, die, 3600, 100, 32'h1 << 3);
        expected.push_back(cell_record(TYPE_SINGLE, k, die, 3600, 100, 3));
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3600, 100, 3, 1));
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3601, 100, 5, 1));
      end
      wait_lanes_taken(lanes, 400, where);
      z_taken = fast_cycle;
      $display("[%0t] %s: Z and Y again taken by %0d cycles after Y", $time, where, z_taken - y_taken);

      drain_queue_test(z_taken + 600, where);
      for (int k = 0; k < LANES; k++) begin
        if (!lanes[k])
          continue;
        history = cell_history(first_result, k, 8'(8'h40 + k), 3600, 100, 3);
        if (history != "SINGLE, CLUSTER count 1")
          fail($sformatf("%s: lane %0d's Y left as %s, expected SINGLE at its age and then CLUSTER count 1 for its repeat",
                         where, k, history));
        history = cell_history(first_result, k, 8'(8'h40 + k), 3601, 100, 5);
        if (history != "CLUSTER count 1")
          fail($sformatf("%s: lane %0d's Z left as %s, expected CLUSTER count 1", where, k, history));
      end
      expect_cell_records(first_result, expected, where);
      age_case_restore();
    endtask

    // Cells and line entries that wait behind a due cell for longer than the age count takes to wrap
    // Every lane but lane 1, which stops the classifier, runs the case at once, each on a die of its own. C1 to
    // C4 and Y1 to Y12 fill the window, E1 to E8 (20 fails each) open rows and columns, and Y13 to Y16 push the
    // C cells out into the cell-event queue, so that waiting cells fill every window slot and waiting entries
    // every merge slot, with the E entries youngest. The result port rises wait_cycles after the last of them.
    // 5000 cycles later L (20 fails) and P are taken into the emptied buffers, and 20 cycles after that P2 (a
    // neighbour of P), cells on L's row and column, Z (a neighbour of Y2), Y2 again, a neighbour of every other
    // Y cell and cells on every E row and column. CTRL.FLUSH is written 3000 cycles later. Every Y cell has been
    // due since long before the port rose, so it leaves as SINGLE before its neighbour arrives, and every E
    // entry leaves by age once no cell is due, so no later cell is covered, while L and P stay, since they are
    // young beside slots that have aged. A wait of 66,000 cycles passes the 16-bit age count's wrap
    // (65,536 - AGE) for every waiting cell and entry but the first of each buffer, whose flag is held.
    task automatic age_wrap_trial(int wait_cycles);
      string where = $sformatf("cells: age count wrap, result port held %0d cycles", wait_cycles);
      int age = 20000;
      int stopper = 1;
      int first_result = results_seen.size();
      bit [LANES-1:0] lanes = ~(LANES'(1) << stopper);
      bit [63:0] expected[$];
      bit [63:0] later[$];
      bit [15:0] y_row[17];
      bit [7:0] y_col[17];
      bit [4:0] y_bit[17];
      bit [15:0] e_row[9];
      bit [7:0] e_col[9];
      longint e_taken;
      longint p_taken;
      longint z_taken;
      $display("[%0t] %s", $time, where);
      age_case_config(age, 17, 32'h0002_0201);
      stop_classifier(where, stopper, expected);

      // Place the cells and lines, no two cells neighbours, Y3 to Y16 on two rows 3 apart
      y_row[1] = 3200;
      y_col[1] = 80;
      y_bit[1] = 4;
      y_row[2] = 3000;
      y_col[2] = 20;
      y_bit[2] = 5;
      for (int j = 3; j <= 16; j++) begin
        y_row[j] = (j < 10) ? 16'd3400 : 16'd3403;
        y_col[j] = 8'(100 + 3 * ((j < 10) ? j - 3 : j - 10));
        y_bit[j] = 10;
      end
      e_row[1] = 3300;
      e_col[1] = 90;
      for (int j = 2; j <= 8; j++) begin
        e_row[j] = 16'(3600 + 10 * j);
        e_col[j] = 8'(150 + 5 * j);
      end

      // C1 to C4, Y1 to Y12, E1 to E8 and Y13 to Y16, one a cycle
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h60 + k);
        if (!lanes[k])
          continue;
        for (int i = 0; i < 4; i++) begin
          push(k, die, 16'(3100 + 3 * i), 70, 32'h1 << i);
          expected.push_back(cell_record(TYPE_SINGLE, k, die, 16'(3100 + 3 * i), 70, 5'(i)));
        end
        for (int j = 1; j <= 16; j++) begin
          if (j == 13)
            for (int e = 1; e <= 8; e++)
              push(k, die, e_row[e], e_col[e], 32'h000F_FFFF);
          push(k, die, y_row[j], y_col[j], 32'h1 << y_bit[j]);
          expected.push_back(cell_record(TYPE_SINGLE, k, die, y_row[j], y_col[j], y_bit[j]));
        end
      end
      wait_lanes_taken(lanes, 400, where);
      e_taken = fast_cycle;

      // Hold the port, then take L and P 5000 cycles after it rose, and the other cells 20 cycles later
      while (fast_cycle < e_taken + wait_cycles)
        @(negedge clk_fast);
      res_mode = RES_ALWAYS;
      while (fast_cycle < e_taken + wait_cycles + 5000)
        @(negedge clk_fast);
      for (int k = 0; k < LANES; k++)
        if (lanes[k]) begin
          push(k, 8'(8'h60 + k), 3800, 240, 32'h000F_FFFF);
          push(k, 8'(8'h60 + k), 3850, 200, 32'h1 << 14);
        end
      wait_lanes_taken(lanes, 400, where);
      p_taken = fast_cycle;
      while (fast_cycle < p_taken + 20)
        @(negedge clk_fast);
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h60 + k);
        if (!lanes[k])
          continue;
        push(k, die, 3851, 200, 32'h1 << 15);
        push(k, die, 3800, 245, 32'h1 << 16);
        push(k, die, 3805, 240, 32'h1 << 17);
        push(k, die, 3001, 20, 32'h1 << 6);
        push(k, die, 3000, 20, 32'h1 << 5);
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3850, 200, 14, 1));
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3851, 200, 15, 1));
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3001, 20, 6, 1));
        expected.push_back(cell_record(TYPE_CLUSTER, k, die, 3000, 20, 5, 1));
        later.push_back(cell_record(TYPE_SINGLE, k, die, 3300, 100, 7));
        later.push_back(cell_record(TYPE_SINGLE, k, die, 3310, 90, 8));
        for (int j = 3; j <= 16; j++)
          later.push_back(cell_record(TYPE_SINGLE, k, die, y_row[j] + 16'd1, y_col[j], 11));
        for (int j = 2; j <= 8; j++) begin
          later.push_back(cell_record(TYPE_SINGLE, k, die, e_row[j], e_col[j] + 8'd3, 12));
          later.push_back(cell_record(TYPE_SINGLE, k, die, e_row[j] + 16'd5, e_col[j], 13));
        end
      end
      foreach (later[r]) begin
        push(int'(later[r][59:56]), later[r][55:48], later[r][47:32], later[r][31:24], 32'h1 << later[r][20:16]);
        expected.push_back(later[r]);
      end
      wait_lanes_taken(lanes, 2000, where);
      z_taken = fast_cycle;
      while (fast_cycle < z_taken + 3000)
        @(negedge clk_fast);
      sb.age_can_act();
      flush_and_check(where);

      // Name the first cells that broke the rule, then compare every cell record
      expect_cells_dropped(first_result, lanes, 8'h60, 3800, 245, 16, "L's row cell",
                           "L's row entry held 20 fails (LINE_MIN 17) and was younger than AGE", where);
      expect_cells_dropped(first_result, lanes, 8'h60, 3805, 240, 17, "L's column cell",
                           "L's column entry held 20 fails (LINE_MIN 17) and was younger than AGE", where);
      for (int k = 0; k < LANES; k++) begin
        bit [7:0] die = 8'(8'h60 + k);
        string history;
        if (!lanes[k])
          continue;
        history = cell_history(first_result, k, die, 3000, 20, 5);
        if (history != "SINGLE, CLUSTER count 1")
          fail($sformatf("%s: lane %0d's Y2 left as %s, expected SINGLE once the queue had room, then CLUSTER count 1 for its repeat",
                         where, k, history));
        history = cell_history(first_result, k, die, 3300, 100, 7);
        if (history != "SINGLE")
          fail($sformatf("%s: lane %0d's cell on E1's row left as %s, expected SINGLE, since the entry was past its age",
                         where, k, history));
        history = cell_history(first_result, k, die, 3310, 90, 8);
        if (history != "SINGLE")
          fail($sformatf("%s: lane %0d's cell on E1's column left as %s, expected SINGLE, since the entry was past its age",
                         where, k, history));
        history = cell_history(first_result, k, die, 3850, 200, 14);
        if (history != "CLUSTER count 1")
          fail($sformatf("%s: lane %0d's P left as %s, expected CLUSTER count 1, since it was younger than AGE when P2 came",
                         where, k, history));
      end
      expect_cell_records(first_result, expected, where);
      age_case_restore();
    endtask

    // Run the case twice, so that the cell and the entries that reach their age before the wrap, whose flags
    // are held, sit in other slots the second time
    task automatic test_age_wrap();
      age_wrap_trial(66000);
      age_wrap_trial(66000);
    endtask

    task automatic test_conflicts();
      longint start_stalled;
      configure(ADDR_AGE, 0);
      $display("[%0t] conflicts: every lane on row bank 1", $time);
      start_stalled = stalled_cycles;
      for (int i = 0; i < 300; i++)
        for (int k = 0; k < LANES; k++)
          push(k, 0, row_in_bank(1, (i % 20) * 4 + k), 8'(k * 4 + (i % 4) * 16), random_mask(1 + $urandom_range(4)));
      wait_lanes_fair(20000, "row bank conflicts");
      if (stalled_cycles == start_stalled)
        fail("every lane on one bank and lane_ready never went low");
      $display("[%0t] conflicts: stalled %0d of %0d offered lane cycles", $time, stalled_cycles - start_stalled,
               offered_cycles);
      flush_and_check("row bank conflicts");

      $display("[%0t] conflicts: every lane on one line and on column bank 6", $time);
      for (int i = 0; i < 200; i++)
        for (int k = 0; k < LANES; k++) begin
          push(k, 3, 16'(5000 + (i % 3)), 8'(6 + 4 * (i % 24)), random_mask(1 + $urandom_range(3)));
        end
      wait_lanes_fair(20000, "column bank conflicts");
      flush_and_check("column bank conflicts");
    endtask

    task automatic test_pingpong();
      longint taken_before;
      bit [31:0] data;
      bit error;
      int waits;

      // Both list banks fill with the result port blocked
      $display("[%0t] pingpong: list banks full", $time);
      configure(ADDR_AGE, 0);
      configure(ADDR_LIST_TIMEOUT, 0);
      res_mode = RES_HOLD;
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 320; i++)
          push(k, 8'(k), 16'(i * 4), 8'(i), 32'h1 << (i % 32));
      fast_cycles(9000);
      taken_before = accepted_total;
      fast_cycles(1500);
      if (accepted_total != taken_before || queued() == 0)
        fail($sformatf("lanes kept taking records with both list banks closed (%0d taken, %0d left)",
                       accepted_total - taken_before, queued()));

      // Counter readback with the result port blocked
      ahb_read(ADDR_COUNTERS + 16'h1000 + 16'd40, data, error, waits);
      $display("[%0t] pingpong: blocked readback took %0d wait states", $time, waits);
      if (error || waits > 18)
        fail($sformatf("readback with the result port blocked: error %0b, %0d wait states", error, waits));
      ahb_read(ADDR_STAT_ACCEPTED, data, error, waits);
      if (error)
        fail("STAT_ACCEPTED read with the result port blocked gave ERROR");

      // Drain with res_ready toggling every cycle
      res_mode = RES_TOGGLE;
      wait_lanes_empty(30000, "list banks full");
      flush_and_check("list banks full");

      // Spill buffer full: every update lands on a valid word of another line
      $display("[%0t] pingpong: spill buffer full", $time);
      configure(ADDR_LIST_TIMEOUT, 16);
      res_mode = RES_HOLD;
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 700; i++) begin
          bit [7:0] die;
          bit [15:0] row;
          row_at(k, i % 8, 16 * k + (i / 8) % 16 + 1, die, row);
          push(k, die, row, 8'(k * 4 + 1), mask_of(2, i));
        end
      fast_cycles(8000);
      taken_before = accepted_total;
      fast_cycles(1500);
      if (accepted_total != taken_before || queued() == 0)
        fail($sformatf("lanes kept taking records with the spill buffer full (%0d taken, %0d left)",
                       accepted_total - taken_before, queued()));
      ahb_read(ADDR_COUNTERS + 16'd4, data, error, waits);
      if (error || waits > 18)
        fail($sformatf("readback with the spill buffer full: error %0b, %0d wait states", error, waits));
      res_mode = RES_TOGGLE;
      wait_lanes_empty(40000, "spill buffer full");
      res_mode = RES_RANDOM;
      res_ready_pct = 30;
      flush_and_check("spill buffer full");

      // Close each list bank after one list cycle with a slow result port, so the classifier backs up often
      $display("[%0t] pingpong: list timeout of one cycle", $time);
      configure(ADDR_LIST_TIMEOUT, 1);
      configure(ADDR_ROW_THRESH, 20);
      configure(ADDR_COL_THRESH, 4095);
      res_mode = RES_RANDOM;
      res_ready_pct = 15;
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 300; i++) begin
          if (i % 3 == 0)
            push(k, 8'(k), 16'(3000 + i), 8'(k), 32'hFFFF_FFFF);
          else
            push(k, 8'(k), 16'(4000 + i), 8'(i), 32'h1 << (i % 32));
        end
      wait_lanes_empty(40000, "list timeout of one cycle");
      flush_and_check("list timeout of one cycle");
      configure(ADDR_LIST_TIMEOUT, 4096);
      res_mode = RES_ALWAYS;
    endtask

    task automatic test_flush();
      bit [31:0] data;
      bit error;
      int waits;
      bit [31:0] word;

      // Open lines still in the merge buffer at the flush
      $display("[%0t] flush: open lines", $time);
      configure(ADDR_AGE, 2000);
      for (int i = 0; i < 10; i++)
        push(0, 3, 77, 8'(i * 3), mask_of(4, i));
      wait_lanes_empty(1000, "open lines");
      flush_and_check("open lines at the flush");
      read_reg(ADDR_COUNTERS + 16'h1000 * line_bank(0, 3, 77) + 16'(4 * line_index(0, 3, 77)), word);
      if (word != 0)
        fail($sformatf("bank word of the flushed row still reads %h", word));
      push(0, 3, 77, 1, mask_of(5));
      wait_lanes_empty(1000, "after the flush");
      flush_and_check("row after the flush");

      // Flush during traffic, with a second write ignored and a readback served
      $display("[%0t] flush: during traffic", $time);
      configure(ADDR_AGE, 0);
      configure(ADDR_IRQ_ENABLE, 32'h1);
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 3000; i++)
          push(k, 8'(k + 1), 16'($urandom_range(60)), 8'($urandom_range(40)), random_mask($urandom_range(1, 3)));
      fast_cycles(300);
      ahb_write(ADDR_CTRL, 32'h1);
      sb.note_flush(fast_cycle, 400);
      wait_status(STATUS_FLUSH_BUSY, 1, 400, "flush during traffic");
      lane_hold = 1;
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_read(ADDR_COUNTERS + 16'h2000, data, error, waits);
      if (error)
        fail("counter read during a flush gave ERROR");
      if (irq_seen)
        fail("ahb_irq high during the flush");
      for (int polls = 0; polls < 20000; polls++) begin
        read_reg(ADDR_CTRL, data);
        if (data[0] == 0)
          break;
      end
      if (data[0])
        fail("flush during traffic did not end");
      hclk_cycles(3);
      if (irq_seen !== 1'b1)
        fail("ahb_irq low with FLUSH_DONE set and enabled");
      sb.check_epoch("flush during traffic");
      check_stats("flush during traffic");
      hclk_cycles(40);
      expect_reg(ADDR_STATUS, 0, "second flush write ignored", 32'h2);
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail("ahb_irq still high after FLUSH_DONE was cleared");
      lane_hold = 0;

      // The flush waits for the result port
      $display("[%0t] flush: result port held", $time);
      wait_lanes_empty(30000, "rest of the traffic");
      res_mode = RES_HOLD;
      ahb_write(ADDR_CTRL, 32'h1);
      sb.note_flush(fast_cycle, 400);
      fast_cycles(6000);
      expect_reg(ADDR_CTRL, 1, "flush held by the result port", 32'h1);
      res_mode = RES_ALWAYS;
      for (int polls = 0; polls < 20000; polls++) begin
        read_reg(ADDR_CTRL, data);
        if (data[0] == 0)
          break;
      end
      sb.check_epoch("flush held by the result port");
      check_stats("flush held by the result port");
      configure(ADDR_IRQ_ENABLE, 0);
      clear_irq();

      test_flush_covered_cell();
    endtask

    // A cell decided in a flush against a column line that reaches its age during the flush
    // X is the 16th and last cell of lane 0's window, and its column line (die 0x60, column 77) reaches
    // AGE + 2 while the flush drains the windows.
    task automatic test_flush_covered_cell();
      string where = "flush: cell on a column line open at the flush";
      bit [7:0] die = 8'h60;
      bit [7:0] column = 8'd77;
      int age = 300;
      int first_result = results_seen.size();
      bit [63:0] expected[$];
      longint opened;
      longint written;
      longint stopped = -1;
      $display("[%0t] %s", $time, where);
      age_case_config(age, 17, 32'h0000_000F, 1);
      res_mode = RES_ALWAYS;

      // Open a column line with 20 fails in every lane
      for (int k = 0; k < LANES; k++)
        push(k, die + 8'(k), 1000, column, 32'h000F_FFFF);
      wait_lanes_empty(400, where);
      opened = last_accept_cycle[0];

      // Fill every window with 15 cells, then add each lane's X as its 16th
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 15; i++) begin
          push(k, die + 8'(k), 16'(2000 + 4 * i), 8'(100 + 4 * i), 32'h1 << i);
          expected.push_back(cell_record(TYPE_SINGLE, k, die + 8'(k), 16'(2000 + 4 * i), 8'(100 + 4 * i), 5'(i)));
        end
      for (int k = 0; k < LANES; k++)
        push(k, die + 8'(k), 3000, column, 32'h1 << 4);
      wait_lanes_empty(400, where);

      // Write CTRL.FLUSH about 252 fast cycles after the line opened
      // The write lands at the first fabric edge after ahb_write returns, some 7 to 11 fast cycles after the call.
      while (fast_cycle < opened + 252 - 8)
        @(negedge clk_fast);
      written = fast_cycle;
      fork
        flush_and_check(where);
        begin
          while (lane_ready_seen !== '0)
            @(negedge clk_fast);
          stopped = fast_cycle;
        end
      join
      $display("[%0t] %s: flush called %0d and lane_ready low %0d fast cycles after the line was taken", $time, where,
               written - opened, stopped - opened);
      if (stopped - opened >= age)
        fail($sformatf("%s: bench fault, lane_ready fell %0d fast cycles after the line was taken, not before AGE",
                       where, stopped - opened));

      // Every X must be dropped, and every other cell is isolated
      expect_cells_dropped(first_result, '1, die, 3000, column, 4, "X",
                           "its column line held 21 fails (LINE_MIN 17) when the flush began", where);
      expect_cell_records(first_result, expected, where);
      age_case_restore();
    endtask

    task automatic test_ahb();
      ahb_xfer_t xs[$];
      bit [15:0] config_addresses[7] = '{ADDR_ROW_THRESH, ADDR_COL_THRESH, ADDR_CLUSTER, ADDR_AGE, ADDR_LINE_MIN,
                                         ADDR_LIST_TIMEOUT, ADDR_RECORD_ENABLE};
      bit [15:0] unlisted[8] = '{16'h0014, 16'h001C, 16'h003C, 16'h0040, 16'h0100, 16'h3FFC, 16'h4010, 16'h7FFC};
      bit [31:0] data;
      bit [31:0] last_count[int];

      // Reset values
      $display("[%0t] ahb: reset values", $time);
      expect_reg(ADDR_ID, ID_VALUE, "ID");
      expect_reg(ADDR_CTRL, 0, "CTRL reset");
      expect_reg(ADDR_STATUS, 32'h1, "STATUS ready");
      expect_reg(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clear");
      expect_reg(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
      foreach (config_addresses[i])
        expect_reg(config_addresses[i], host.read(config_addresses[i]), "configuration reset");
      foreach (unlisted[i])
        expect_reg(unlisted[i], 0, "unlisted address");
      expect_reg(ADDR_STAT_ACCEPTED, 0, "STAT_ACCEPTED reset");
      expect_reg(ADDR_COUNTERS + 16'h7FFC, 0, "counter word after the clear sweep");

      // Every writable bit, then read-only and unlisted writes
      $display("[%0t] ahb: register writes", $time);
      foreach (config_addresses[i]) begin
        configure(config_addresses[i], 32'hFFFF_FFFF);
        expect_reg(config_addresses[i], fbc_config::write_mask(config_addresses[i]), "all ones");
        configure(config_addresses[i], 32'h5A5A_A5A5);
        expect_reg(config_addresses[i], 32'h5A5A_A5A5 & fbc_config::write_mask(config_addresses[i]), "pattern");
      end
      ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_reg(ADDR_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE");
      ahb_write(ADDR_ID, 32'h0);
      ahb_write(ADDR_STATUS, 32'hF);
      ahb_write(ADDR_STAT_ACCEPTED, 32'h1234);
      ahb_write(ADDR_COUNTERS + 16'h3008, 32'hFFFF_FFFF);
      foreach (unlisted[i])
        ahb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after a write");
      expect_reg(ADDR_STAT_ACCEPTED, 0, "STAT_ACCEPTED after a write");
      expect_reg(ADDR_COUNTERS + 16'h3008, 0, "counter after a write");
      foreach (unlisted[i])
        expect_reg(unlisted[i], 0, "unlisted address after a write");
      if (irq_seen)
        fail("ahb_irq high with IRQ_STATUS clear");

      // Back-to-back transfers, then IDLE cycles between them
      $display("[%0t] ahb: back-to-back", $time);
      for (int idle = 0; idle < 3; idle++) begin
        xs.delete();
        xs.push_back(xfer(ADDR_ROW_THRESH, 1, 32'h0AB, idle));
        xs.push_back(xfer(ADDR_ROW_THRESH, 0, 0, idle));
        xs.push_back(xfer(ADDR_COL_THRESH, 1, 32'h0CD + idle, idle));
        xs.push_back(xfer(ADDR_STAT_FAULTS, 0, 0, idle));
        xs.push_back(xfer(ADDR_COL_THRESH, 0, 0, idle));
        xs.push_back(xfer(ADDR_ID, 0, 0, idle));
        xs.push_back(xfer(ADDR_COUNTERS + 16'h5010, 0, 0, idle));
        xs.push_back(xfer(ADDR_CTRL, 0, 0, idle));
        xs.push_back(xfer(ADDR_LINE_MIN, 1, 32'h4, idle));
        xs.push_back(xfer(ADDR_LINE_MIN, 0, 0, idle));
        ahb_run(xs);
        host.write(ADDR_ROW_THRESH, 32'h0AB);
        host.write(ADDR_COL_THRESH, 32'h0CD + idle);
        host.write(ADDR_LINE_MIN, 32'h4);
        sb.set_config(ADDR_ROW_THRESH, 32'h0AB);
        sb.set_config(ADDR_COL_THRESH, 32'h0CD + idle);
        sb.set_config(ADDR_LINE_MIN, 32'h4);
        if (xs[1].rdata != 32'h0AB || xs[4].rdata != 32'h0CD + idle || xs[5].rdata != ID_VALUE ||
            xs[3].rdata != sb.stat_faults || xs[6].rdata != 0 || xs[7].rdata != 0 || xs[9].rdata != 4)
          fail($sformatf("back-to-back with %0d idle cycles read %h %h %h %h %h %h %h", idle, xs[1].rdata,
                         xs[4].rdata, xs[5].rdata, xs[3].rdata, xs[6].rdata, xs[7].rdata, xs[9].rdata));
        foreach (xs[i])
          if (xs[i].error || (xs[i].addr < 16'h4000 && xs[i].waits != 0))
            fail($sformatf("back-to-back transfer %0d to %h: error %0b, %0d waits", i, xs[i].addr, xs[i].error,
                           xs[i].waits));
      end
      foreach (config_addresses[i])
        configure(config_addresses[i], fbc_config::reset_of(config_addresses[i]));

      // Readback during traffic, then exact after AGE has evicted everything
      $display("[%0t] ahb: readback during traffic", $time);
      configure(ADDR_AGE, 24);
      configure(ADDR_ROW_THRESH, 300);
      for (int i = 0; i < 1500; i++)
        for (int k = 0; k < LANES; k++)
          push(k, 0, row_in_bank(k, i % 40), 8'(k + 4 * (i % 8)), random_mask($urandom_range(1, 4)));
      while (queued() > 0) begin
        for (int k = 0; k < LANES; k++) begin
          int index = $urandom_range(39);
          bit [15:0] addr = ADDR_COUNTERS + 16'(16'h1000 * k + 4 * index);
          read_reg(addr, data);
          if (data[31]) begin
            if (data[30:19] != 0 || data[5:0] != 0)
              fail($sformatf("readback %h of a row word shows tag or low bits %h", addr, data));
            if (last_count.exists(addr) && data[18:7] < last_count[addr])
              fail($sformatf("readback %h count fell from %0d to %0d", addr, last_count[addr], data[18:7]));
            last_count[addr] = data[18:7];
            if (data[6] != (data[18:7] >= 300))
              fail($sformatf("readback %h reported flag %0b with count %0d", addr, data[6], data[18:7]));
          end
        end
      end
      wait_lanes_empty(20000, "readback traffic");
      fast_cycles(400);
      for (int b = 0; b < 8; b++)
        for (int index = 0; index < 42; index += 3) begin
          bit [31:0] expected;
          if (sb.expected_word(b, index, expected)) begin
            read_reg(ADDR_COUNTERS + 16'(16'h1000 * b + 4 * index), data);
            if (data != expected)
              fail($sformatf("readback of bank %0d word %0d: %h, expected %h", b, index, data, expected));
          end
        end
      sb.age_can_act();
      flush_and_check("readback traffic");

      // Fabric reset with a transfer in its first cycle
      $display("[%0t] ahb: access in the first cycle after the fabric reset", $time);
      @(negedge hclk);
      ahb_hresetn = 0;
      host.reset();
      hclk_cycles(4);
      release_fabric_reset = 1;
      xs.delete();
      xs.push_back(xfer(ADDR_ROW_THRESH, 1, 32'd100));
      xs.push_back(xfer(ADDR_ROW_THRESH, 0));
      xs.push_back(xfer(ADDR_AGE, 0));
      ahb_run(xs);
      host.write(ADDR_ROW_THRESH, 100);
      if (xs[1].rdata != 100 || xs[0].error)
        fail($sformatf("write in the first cycle after the fabric reset lost: reads %0d", xs[1].rdata));
      if (xs[2].rdata != 2048)
        fail($sformatf("AGE reads %0d after the fabric reset", xs[2].rdata));
      reload_model();
      wait_core_ready("after the fabric reset");
      fabric_reset_pulse(4);
      release_fabric_reset = 0;
      xs.delete();
      @(negedge hclk);
      expect_reg(ADDR_ID, ID_VALUE, "ID right after the fabric reset");
      reload_model();
      wait_core_ready("after the second fabric reset");
      for (int i = 0; i < 64; i++)
        push(2, 0, row_in_bank(2, 9), 3, 32'h1 << (i % 32));
      wait_lanes_empty(2000, "threshold after the fabric reset");
      flush_and_check("after the fabric reset");

      test_reset_rise_enable("ahb");
    endtask

    task automatic probe_row_thresh(int thresh, string where, int base);
      bit [31:0] word;
      bit [31:0] expected;
      for (int step = 0; step < 2; step++) begin
        int fails = thresh - 1 + step;
        int index = base + step;
        while (fails > 0) begin
          int bits = (fails > 32) ? 32 : fails;
          push(step, 0, row_in_bank(step, index), 8'(100 + 4 * step), mask_of(bits));
          fails -= bits;
        end
      end
      wait_lanes_empty(2000, where);
      fast_cycles(int'(sb.cfg.age) + 200);
      for (int step = 0; step < 2; step++) begin
        if (!sb.expected_word(step, base + step, expected))
          fail($sformatf("%s: model word unknown", where));
        read_reg(ADDR_COUNTERS + 16'(16'h1000 * step + 4 * (base + step)), word);
        if (word != expected)
          fail($sformatf("%s: threshold probe word %h, expected %h (threshold %0d)", where, word, expected, thresh));
      end
    endtask

    task automatic test_core_reset();
      bit [31:0] data;
      bit error;
      int waits;
      ahb_xfer_t xs[$];

      configure(ADDR_AGE, 0);
      configure(ADDR_ROW_THRESH, 20);
      configure(ADDR_COL_THRESH, 30);
      configure(ADDR_CLUSTER, 32'h0001_0103);
      configure(ADDR_LINE_MIN, 6);

      // Core reset in mid-traffic with records offered through it
      $display("[%0t] core_reset: in mid-traffic", $time);
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 4000; i++)
          push(k, 8'(k), 16'($urandom_range(30) * 3), 8'($urandom_range(20) * 3), random_mask($urandom_range(1, 3)));
      fast_cycles(400);
      fork
        core_reset_pulse(200.0);
        begin
          #60;
          read_reg(ADDR_STATUS, data);
          ahb_read(ADDR_STAT_ACCEPTED, data, error, waits);
          if (!error)
            fail("STAT_ACCEPTED read during the core reset did not end with ERROR");
        end
      join
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_CORE_READY])
        fail($sformatf("STATUS.CORE_READY set right after the core reset (%h)", data));
      ahb_read(ADDR_COUNTERS + 16'h10, data, error, waits);
      if (!error)
        fail("counter read during the clear sweep did not end with ERROR");
      reload_model();
      wait_core_ready("after the core reset");
      expect_reg(ADDR_IRQ_STATUS, RESET_RISE | 32'h2, "CORE_RESET_RISE and CORE_READY_RISE after the core reset",
                 RESET_RISE | 32'h2);
      expect_reg(ADDR_ROW_THRESH, 20, "fabric copy after the core reset");
      expect_reg(ADDR_COUNTERS + 16'h6000, 0, "counter after the core reset");
      clear_irq();
      wait_lanes_empty(40000, "traffic after the core reset");
      flush_and_check("classification after the core reset");

      // A core read that a core reset interrupts
      $display("[%0t] core_reset: interrupted core read", $time);
      for (int d = 0; d < 3; d++) begin
        xs.delete();
        xs.push_back(xfer(ADDR_COUNTERS + 16'h2004, 0));
        fork
          ahb_run(xs);
          begin
            @(posedge hclk);
            #(hclk_period * (0.3 + d * 0.5));
            core_reset_pulse(200.0);
          end
        join
        if (!xs[0].error)
          fail($sformatf("core read interrupted %0d half cycles in did not end with ERROR", d));
        reload_model();
        wait_core_ready("after an interrupted read");
      end

      // Core reset in each cycle of a configuration transfer
      $display("[%0t] core_reset: during configuration transfers", $time);
      configure(ADDR_AGE, 16);
      for (int d = 0; d < 8; d++) begin
        configure(ADDR_ROW_THRESH, (d % 2) ? 32'h0C8 : 32'h0B0);
        hclk_cycles(d);
        core_reset_pulse(200.0);
        reload_model();
        wait_core_ready("after a reset during a transfer");
        expect_reg(ADDR_ROW_THRESH, host.row_thresh, "threshold after the reset");
        probe_row_thresh(host.row_thresh, $sformatf("core reset %0d cycles into a transfer", d), 10 + 2 * d);
      end
      sb.age_can_act();
      clear_irq();
      flush_and_check("resets during transfers");

      // Reset the core with records held at the blocked result port
      $display("[%0t] core_reset: result port blocked", $time);
      configure(ADDR_AGE, 0);
      configure(ADDR_ROW_THRESH, 20);
      configure(ADDR_COL_THRESH, 30);
      configure(ADDR_LIST_TIMEOUT, 4);
      res_mode = RES_HOLD;
      for (int i = 0; i < 96; i++)
        push(i % LANES, 8'(30 + i % LANES), 16'(2000 + 4 * i), 8'(i), 32'hFFFF_FFFF);
      fast_cycles(4000);
      if (res_valid !== 1'b1)
        fail("no record waiting at the blocked result port before the core reset");
      core_reset_pulse(200.0);
      res_mode = RES_ALWAYS;
      reload_model();
      wait_core_ready("after a reset with the result port blocked");
      clear_irq();
      configure(ADDR_LIST_TIMEOUT, 4096);
      for (int i = 0; i < 12; i++)
        push(i % LANES, 8'(40 + i % LANES), 16'(3000 + 4 * i), 8'(i), 32'h0000_FFFF);
      wait_lanes_empty(4000, "after a reset with the result port blocked");
      flush_and_check("after a reset with the result port blocked");

      sweep_transfer_resets(1, 0);

      test_reset_rise_once(0, "core_reset");
      test_reset_rise_clear_race("core_reset");
      test_flush_reset();
    endtask

    // A core reset while the FLUSH word crosses to the core gives one flush outcome for the one write
    // rst_n falls 0 to 7.75 fabric cycles after the end of the write's data phase, a quarter cycle apart, and
    // stays low for 250 ns, each trial with the core ready and idle, AGE 0. For 28 us after the fall IRQ_STATUS
    // and CTRL are read in turn, and FLUSH_DONE is cleared by a write of 1 each time that it reads 1. The
    // flush may end at the reset or run once the core is ready, but FLUSH_DONE must be set once, and CTRL.FLUSH,
    // once it has read 0, must not read 1 again without a write.
    task automatic flush_reset_trial(int quarter, ref int outcomes[2]);
      string where = $sformatf("core_reset: FLUSH word at a core reset, rst_n falls %0.2f fabric cycles after the write", 0.25 * quarter);
      ahb_xfer_t xs[$];
      real first_edge;
      real fall_after = 1.0 + 0.25 * quarter;
      real fall_time;
      int done_count = 0;
      bit done_held = 0;
      bit ctrl_fell = 0;
      bit ctrl_rose_again = 0;
      bit ctrl_after_reset = 0;
      bit settled = 0;
      bit [31:0] data;

      // The write, then reads of IRQ_STATUS and CTRL in turn through the reset
      xs.push_back(xfer(ADDR_CTRL, 1, 32'h1));
      for (int i = 0; i < 12; i++) begin
        xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
        xs.push_back(xfer(ADDR_CTRL, 0));
      end
      run_timed(xs, fall_after, 250.0, 0, where, first_edge);
      fall_time = first_edge + fall_after * hclk_period;
      for (int i = 1; i < xs.size(); i++) begin
        if (xs[i].addr == ADDR_IRQ_STATUS) begin
          if (xs[i].rdata[IRQ_FLUSH_DONE] && !done_held)
            done_count++;
          done_held = xs[i].rdata[IRQ_FLUSH_DONE];
        end else if (xs[i].rdata[0]) begin
          ctrl_rose_again |= ctrl_fell;
        end else begin
          ctrl_fell = 1;
        end
      end

      // Go on reading until 28 us after the fall, clearing FLUSH_DONE when it reads 1
      // A trial ends early, after one more IRQ_STATUS read, once the flush has ended and the core is ready,
      // since no flush can start after that.
      while ($realtime < fall_time + 28000.0) begin
        read_reg(ADDR_IRQ_STATUS, data);
        if (data[IRQ_FLUSH_DONE]) begin
          if (!done_held)
            done_count++;
          ahb_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_FLUSH_DONE);
        end
        done_held = 0;
        if (settled)
          break;
        read_reg(ADDR_CTRL, data);
        if (data[0]) begin
          ctrl_rose_again |= ctrl_fell;
          ctrl_after_reset = 1;
        end else begin
          ctrl_fell = 1;
          if (done_count > 0) begin
            read_reg(ADDR_STATUS, data);
            settled = data[STATUS_CORE_READY];
          end
        end
      end

      if (done_count != 1)
        fail($sformatf("%s: FLUSH_DONE set %0d times for one write of CTRL.FLUSH", where, done_count));
      if (ctrl_rose_again)
        fail($sformatf("%s: CTRL.FLUSH read 1 again after it had read 0, with no second write", where));
      if (!ctrl_fell)
        fail($sformatf("%s: CTRL.FLUSH still 1 28 us after the core reset", where));
      outcomes[ctrl_after_reset]++;
      reload_model();
      wait_core_ready(where);
      clear_irq();
    endtask

    task automatic test_flush_reset();
      int outcomes[2] = '{0, 0};
      configure(ADDR_AGE, 0);
      $display("[%0t] core_reset: core reset while the FLUSH word crosses to the core", $time);
      for (int quarter = 0; quarter < 32; quarter++)
        flush_reset_trial(quarter, outcomes);
      $display("[%0t] core_reset: %0d flushes ended at the reset, %0d ran once the core was ready", $time,
               outcomes[0], outcomes[1]);
    endtask

    task automatic test_fabric_reset();
      // Threshold of 8 gone after a fabric reset
      $display("[%0t] fabric_reset: threshold back to its reset value", $time);
      configure(ADDR_ROW_THRESH, 8);
      fabric_reset_pulse(4);
      expect_reg(ADDR_ROW_THRESH, 64, "ROW_LINE_THRESH after the fabric reset");
      reload_model();
      wait_core_ready("after the fabric reset");
      for (int i = 0; i < 4; i++)
        push(0, 1, 16'(40 + i * 4), 2, mask_of(8 + 16 * i));
      push(1, 1, 300, 9, 32'hFFFF_FFFF);
      push(1, 1, 300, 9, 32'hFFFF_FFFF);
      wait_lanes_empty(2000, "threshold after the fabric reset");
      flush_and_check("threshold after the fabric reset");

      // Fabric reset alone in mid-traffic
      $display("[%0t] fabric_reset: in mid-traffic", $time);
      configure(ADDR_AGE, 0);
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < 1500; i++)
          push(k, 8'(k + 2), 16'($urandom_range(40) * 2), 8'($urandom_range(30)), random_mask($urandom_range(1, 3)));
      fast_cycles(200);
      configure(ADDR_AGE, 0);
      fabric_reset_pulse(4);
      configure(ADDR_AGE, 0);
      reload_model();
      wait_lanes_empty(20000, "traffic through the fabric reset");
      flush_and_check("traffic through the fabric reset");

      // Fabric reset in each cycle of a configuration transfer
      $display("[%0t] fabric_reset: during configuration transfers", $time);
      for (int d = 0; d < 12; d++) begin
        configure(ADDR_ROW_THRESH, 32'h0C8);
        hclk_cycles(d);
        fabric_reset_pulse(4);
        expect_reg(ADDR_ROW_THRESH, 64, "threshold after a fabric reset during a transfer");
        reload_model();
        wait_core_ready("after a fabric reset during a transfer");
        configure(ADDR_AGE, 16);
        probe_row_thresh(64, $sformatf("fabric reset %0d cycles into a transfer", d), 100 + 2 * d);
      end
      sb.age_can_act();
      flush_and_check("fabric reset during transfers");

      sweep_transfer_resets(0, 1);

      test_reset_rise_fabric_reset("fabric_reset");
      test_reset_rise_inside_fabric_reset("fabric_reset");
      test_reload_ready("fabric_reset");
    endtask

    // Drive test_mode and rst_n from the module's test-pin process
    task automatic set_test_pins(bit mode, bit reset);
      test_pin_mode = mode;
      test_pin_rst_n = reset;
      -> test_pins_set;
    endtask

    task automatic test_resets();
      longint results_before;

      sweep_transfer_resets(1, 1);

      $display("[%0t] resets: core reset of 200 ns in mid-traffic", $time);
      configure(ADDR_AGE, 0);
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < LANES; k++)
          for (int i = 0; i < 1200; i++)
            push(k, 8'(k), 16'($urandom_range(50) * 3), 8'($urandom_range(40) * 2), random_mask($urandom_range(1, 3)));
        fast_cycles(300 + 100 * round);
        case (round)
          0: core_reset_pulse(200.0);
          1: begin
            $display("[%0t] resets: fabric reset of 4 cycles in mid-traffic", $time);
            fabric_reset_pulse(4);
            configure(ADDR_AGE, 0);
          end
          default: begin
            $display("[%0t] resets: both together in mid-traffic", $time);
            fork
              core_reset_pulse(200.0);
              begin
                #23;
                fabric_reset_pulse(4);
              end
            join
          end
        endcase
        reload_model();
        wait_core_ready("after the reset");
        if (round != 1)
          configure(ADDR_AGE, 0);
        clear_irq();
        wait_lanes_empty(30000, "after the reset");
        flush_and_check($sformatf("reset round %0d", round));
      end

      // Enter test mode under both resets, so that every clock then runs from clk_fast
      $display("[%0t] resets: test mode", $time);
      rst_n = 0;
      ahb_hresetn = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
      sb.core_reset();
      host.reset();
      #100;
      set_test_pins(1, 0);
      hclk_period = fast_period;
      hclk_from_fast = 1;
      quiet_cycles = 1024;
      #300;
      @(negedge hclk);
      ahb_hresetn = 1;
      #7.3;
      set_test_pins(1, 1);
      quiet_until = fast_cycle + quiet_cycles;
      wait_core_ready("test mode");
      expect_reg(ADDR_ID, ID_VALUE, "ID in test mode");
      expect_reg(ADDR_IRQ_STATUS, 32'h2, "CORE_READY_RISE in test mode", 32'h2);
      clear_irq();
      configure(ADDR_ROW_THRESH, 77);
      expect_reg(ADDR_ROW_THRESH, 77, "ROW_LINE_THRESH in test mode");

      // Reset the core alone in test mode, where rst_n acts directly
      $display("[%0t] resets: core reset in test mode", $time);
      set_test_pins(1, 0);
      sb.core_reset();
      #200;
      set_test_pins(1, 1);
      quiet_until = fast_cycle + quiet_cycles;
      expect_reg(ADDR_STATUS, 0, "STATUS right after a core reset in test mode", 32'h1);
      reload_model();
      wait_core_ready("after a core reset in test mode");
      expect_reg(ADDR_ROW_THRESH, 77, "ROW_LINE_THRESH after a core reset in test mode");
      clear_irq();

      // Reset the core in test mode with clk_fast stopped and records held at the blocked result port.
      // With the synchronizer bypassed no clock edge falls inside this reset, so every flop that the
      // reset clears must clear without one.
      $display("[%0t] resets: core reset in test mode with clk_fast stopped", $time);
      configure(ADDR_AGE, 64);
      configure(ADDR_LIST_TIMEOUT, 4);
      res_mode = RES_HOLD;
      for (int i = 0; i < 8; i++)
        push(i % LANES, 8'(50 + i % LANES), 16'(4000 + 64 * i), 8'(8 * i), 32'h1 << i);
      wait_lanes_empty(2000, "cells before the stopped-clock reset");
      fast_cycles(1000);
      if (res_valid !== 1'b1)
        fail("no record waiting at the blocked result port before the stopped-clock reset");

      results_before = results_total;
      @(negedge clk_fast);
      stopped_clock_reset();
      res_mode = RES_ALWAYS;

      // Check that nothing from before the reset leaves the core
      reload_model();
      wait_core_ready("after the stopped-clock reset");
      expect_reg(ADDR_AGE, 64, "AGE after the stopped-clock reset");
      fast_cycles(2000);
      if (results_total != results_before)
        fail($sformatf("%0d records left the core after the stopped-clock reset", results_total - results_before));
      check_stats("after the stopped-clock reset");
      clear_irq();

      // Reset the core with clk_fast stopped in each cycle of a configuration transfer.
      // Counts are not probed here, because the bank clock runs at every fast edge in test mode.
      $display("[%0t] resets: stopped-clock resets during configuration transfers in test mode", $time);
      for (int d = 0; d < 14; d++) begin
        ahb_write(ADDR_ROW_THRESH, 32'(40 + d));
        host.write(ADDR_ROW_THRESH, 32'(40 + d));
        fast_cycles(d);
        stopped_clock_reset();
        reload_model();
        wait_core_ready($sformatf("stopped-clock reset %0d cycles into a transfer", d));
        expect_reg(ADDR_ROW_THRESH, 40 + d, "threshold after a stopped-clock reset");
      end
      clear_irq();

      test_reset_rise_once(1, "resets: test mode");
    endtask

    // Stop clk_fast low after a falling edge, then pulse rst_n for its minimum time in test mode.
    // The port checks are disarmed over the reset, because Verilator judges the held-record assertion
    // at the next clock edge as if the reset between had never been. The first falling edge arms them.
    task automatic stopped_clock_reset();
      fast_clock_held = 1;
      #(fast_period);
      armed = 0;
      set_test_pins(1, 0);
      sb.core_reset();
      #200;
      set_test_pins(1, 1);
      held_pending = 0;
      #(fast_period);
      fast_clock_held = 0;
      quiet_until = fast_cycle + quiet_cycles;
    endtask

    // Words read back by the sweeps
    bit sweep_words[int];
    int sweep_probe = 0;
    int reload_read_errors = 0;
    int reload_reads = 0;
    int outcomes[string];

    function automatic void reserve_word(int bank, int index);
      sweep_words[bank * 1024 + index] = 1;
    endfunction

    function automatic bit reserved(bit is_col, bit [7:0] die, bit [15:0] line);
      return sweep_words.exists(line_bank(is_col, die, line) * 1024 + line_index(is_col, die, line));
    endfunction

    function automatic void push_fails(int lane, bit [7:0] die, bit [15:0] row, bit [7:0] col, int count);
      while (count > 0) begin
        int bits = (count > 32) ? 32 : count;
        push(lane, die, row, col, mask_of(bits));
        count -= bits;
      end
    endfunction

    function automatic void sweep_traffic(int records);
      for (int i = 0; i < records; i++) begin
        bit [7:0] die = 8'($urandom_range(200, 255));
        bit [15:0] row = 16'($urandom);
        bit [7:0] col = 8'($urandom);
        if (!reserved(0, die, row) && !reserved(1, die, {8'b0, col}))
          push($urandom_range(LANES - 1), die, row, col, random_mask($urandom_range(1, 4)));
      end
    endfunction

    // Plant known counts in words A and B
    // Their records also load one column line on die 0, which no check reads.
    task automatic plant_known_words();
      bit [31:0] word;
      if (sb.expected_word(2, 300, word) && word == 0)
        push_fails(0, 0, row_in_bank(2, 300), 8'hFF, 77);
      if (sb.expected_word(3, 301, word) && word == 0)
        push_fails(1, 0, row_in_bank(3, 301), 8'hFF, 150);
      wait_lanes_empty(4000, "known words");
      fast_cycles(int'(sb.cfg.age) + 300);
    endtask

    // Probe the core's thresholds
    // Threshold - 1 and threshold fails on two words show the threshold through their reported flags.
    task automatic probe_thresholds(string where);
      int m = sweep_probe % 64;
      bit [31:0] word;
      bit [31:0] expected;
      sweep_probe++;
      for (int s = 0; s < 2; s++) begin
        push_fails(0, 0, row_in_bank(s, 200 + m), 8'hFF, sb.cfg.thresh_of(0) - 1 + s);
        push_fails(1, 1, 16'hFFFC, 8'(4 * m + s), sb.cfg.thresh_of(1) - 1 + s);
      end
      wait_lanes_empty(8000, where);
      fast_cycles(int'(sb.cfg.age) + 200);
      for (int s = 0; s < 2; s++) begin
        if (!sb.expected_word(s, 200 + m, expected))
          fail($sformatf("%s: bench fault, row probe word %0d shared", where, 200 + m));
        read_reg(ADDR_COUNTERS + 16'(16'h1000 * s + 4 * (200 + m)), word);
        if (word != expected)
          fail($sformatf("%s: row threshold probe word %h, expected %h (ROW_LINE_THRESH %0d)", where, word,
                         expected, sb.cfg.row_thresh));
        if (!sb.expected_word(4 + s, 64 + m, expected))
          fail($sformatf("%s: bench fault, column probe word %0d shared", where, 64 + m));
        read_reg(ADDR_COUNTERS + 16'(16'h1000 * (4 + s) + 4 * (64 + m)), word);
        if (word != expected)
          fail($sformatf("%s: column threshold probe word %h, expected %h (COL_LINE_THRESH %0d)", where, word,
                         expected, sb.cfg.col_thresh));
      end
    endtask

    // Check the planned address phase
    task automatic expect_address_now(bit [15:0] addr, string where);
      #0.5;
      if (ahb_hsel !== 1'b1 || ahb_htrans !== 2'b10 || ahb_haddr !== addr)
        fail($sformatf("%s: bench fault, transfer to %h not driven in the planned cycle", where, addr));
    endtask

    // Reset one transfer `delay` fabric cycles after its address phase
    // The transfer is a ROW_LINE_THRESH write or a readback of word A. With `clearing` the readback meets
    // the clear sweep of an earlier core reset.
    task automatic reset_in_transfer(bit core, bit fabric, bit write, bit clearing, int delay, string kind,
                                     bit [31:0] col_value, output int completed);
      ahb_xfer_t xs[$];
      ahb_xfer_t during[$];
      ahb_xfer_t after_fabric[$];
      ahb_xfer_t after_core[$];
      bit [15:0] target = write ? ADDR_ROW_THRESH : ADDR_COUNTERS + 16'h2000 + 16'(4 * 300);
      bit [31:0] value = 32'($urandom_range(20, 200));
      bit [31:0] cluster_value = $urandom & 32'h000F_0F0F;
      bit [31:0] word_a = 0;
      bit [31:0] word_b = 0;
      real offset = $urandom_range(0, 19000) / 1000.0;
      real address_time;
      real core_time = -1.0;
      real fabric_time = -1.0;
      real done_time;
      string where = $sformatf("%s %0d cycles into a ", kind, delay);
      string what;

      if (write)
        what = "configuration write";
      else if (clearing)
        what = "counter readback in the clear sweep";
      else
        what = "counter readback";
      where = {where, what};
      $display("[%0t] %s", $time, where);

      // Start from traffic in flight and a random result port
      sweep_traffic($urandom_range(0, 300));
      res_mode = RES_RANDOM;
      res_ready_pct = $urandom_range(20, 100);
      if (clearing) begin
        core_reset_pulse(200.0);
        hclk_cycles($urandom_range(4, 200));
      end
      void'(sb.expected_word(2, 300, word_a));
      void'(sb.expected_word(3, 301, word_b));
      while (write && value == host.row_thresh)
        value = 32'($urandom_range(20, 200));
      xs.push_back(xfer(target, write, value));
      if (write)
        host.write(ADDR_ROW_THRESH, value);

      // Post the transfer just after an edge, so that its address phase starts at the next one
      @(negedge hclk);
      #1;
      fork
        ahb_run(xs);
        begin
          @(negedge hclk);
          address_time = $realtime;
          fork
            expect_address_now(target, where);
          join_none
          hclk_cycles(delay);
          fork
            if (fabric) begin
              ahb_hresetn = 0;
              fabric_time = $realtime;
              host.reset();

              // A write while the fabric is in reset must not be taken
              #1;
              during.push_back(xfer(ADDR_CLUSTER, 1, cluster_value));
              ahb_run(during);
              while ($realtime < fabric_time + 2.5 * hclk_period)
                @(negedge hclk);
              #1;

              // Release after exactly four cycles, with a write in the first cycle after it
              release_fabric_reset = 1;
              after_fabric.push_back(xfer(ADDR_COL_THRESH, 1, col_value));
              after_fabric.push_back(xfer(ADDR_COL_THRESH, 0));
              after_fabric.push_back(xfer(ADDR_ROW_THRESH, 0));
              after_fabric.push_back(xfer(ADDR_CLUSTER, 0));
              if (!core)
                after_fabric.push_back(xfer(ADDR_COUNTERS + 16'h3000 + 16'(4 * 301), 0));
              fork
                begin
                  @(posedge ahb_hresetn);
                  if ($realtime - fabric_time < 4 * hclk_period - 0.01 || $realtime - fabric_time > 4 * hclk_period + 0.01)
                    fail($sformatf("%s: bench fault, fabric reset low for %0.1f ns", where,
                                   $realtime - fabric_time));
                  expect_address_now(ADDR_COL_THRESH, {where, ", first cycle after the fabric reset"});
                end
              join_none
              ahb_run(after_fabric);
              host.write(ADDR_COL_THRESH, col_value);
            end
            if (core) begin
              #(offset);
              core_time = $realtime;
              core_reset_pulse(200.0);

              // A core read in the first cycle after the core reset meets the clear sweep
              if (!fabric)
                after_core.push_back(xfer(ADDR_COL_THRESH, 1, col_value));
              after_core.push_back(xfer(ADDR_STATUS, 0));
              after_core.push_back(xfer(ADDR_STAT_ACCEPTED, 0));
              fork
                begin
                  @(negedge hclk);
                  expect_address_now(after_core[0].addr, {where, ", first cycle after the core reset"});
                end
              join_none
              ahb_run(after_core);
              if (!fabric)
                host.write(ADDR_COL_THRESH, col_value);
            end
          join
        end
      join

      // Judge the interrupted transfer
      completed = 1 + xs[0].waits;
      done_time = address_time + (completed + 0.5) * hclk_period;
      if (fabric && done_time > fabric_time)
        outcomes[{what, " cut by the fabric reset"}]++;
      else if (core && done_time > core_time)
        outcomes[{what, xs[0].error ? " ended ERROR after the core reset began" :
                        " ended OKAY after the core reset began"}]++;
      else
        outcomes[{what, " ended before the reset"}]++;
      if (fabric && done_time > fabric_time) begin
        // Cut short by the bus reset, so its response means nothing
      end else if (write) begin
        if (xs[0].error || xs[0].waits != 0)
          fail($sformatf("%s: the write had error %0b and %0d wait states", where, xs[0].error, xs[0].waits));
      end else if (clearing) begin
        if (!xs[0].error)
          fail($sformatf("%s: readback during the clear sweep ended OKAY with %h", where, xs[0].rdata));
      end else if (!core || done_time < core_time) begin
        if (xs[0].error || xs[0].rdata != word_a)
          fail($sformatf("%s: readback before the reset gave error %0b, %h, expected %h", where, xs[0].error,
                         xs[0].rdata, word_a));
      end else if (!xs[0].error) begin
        // The fabric may take an answer already in its synchronizer, within three of its cycles
        if (done_time > core_time + 3 * hclk_period || xs[0].rdata != word_a)
          fail($sformatf("%s: readback ended OKAY with %h %0.1f ns after the core reset began (word %h)", where,
                         xs[0].rdata, done_time - core_time, word_a));
      end

      // Judge the first-cycle transfers
      if (fabric) begin
        if (after_fabric[0].error || after_fabric[0].waits != 0)
          fail($sformatf("%s: write in the first cycle after the fabric reset: error %0b, %0d wait states", where,
                         after_fabric[0].error, after_fabric[0].waits));
        if (after_fabric[1].rdata != col_value)
          fail($sformatf("%s: COL_LINE_THRESH reads %0d after a write in the first cycle, expected %0d", where,
                         after_fabric[1].rdata, col_value));
        if (after_fabric[2].rdata != 64)
          fail($sformatf("%s: ROW_LINE_THRESH reads %0d after the fabric reset", where, after_fabric[2].rdata));
        if (after_fabric[3].rdata != fbc_config::reset_of(ADDR_CLUSTER))
          fail($sformatf("%s: CLUSTER reads %h, so a write during the fabric reset was taken", where,
                         after_fabric[3].rdata));
        // An OKAY with another word would be the answer to the read that the reset cut short
        if (!core)
          reload_reads++;
        if (!core && !after_fabric[4].error && after_fabric[4].rdata != word_b)
          fail($sformatf("%s: readback of word B after the fabric reset gave %h, expected %h", where,
                         after_fabric[4].rdata, word_b));
        if (!core && after_fabric[4].error)
          reload_read_errors++;
      end
      if (core) begin
        int n = after_core.size();
        if (!fabric && (after_core[0].error || after_core[0].waits != 0))
          fail($sformatf("%s: write in the first cycle after the core reset: error %0b, %0d wait states", where,
                         after_core[0].error, after_core[0].waits));
        if (after_core[n - 2].rdata[STATUS_CORE_READY])
          fail($sformatf("%s: STATUS %h in the first cycle after the core reset", where, after_core[n - 2].rdata));
        if (!after_core[n - 1].error)
          fail($sformatf("%s: core read in the first cycle after the core reset ended OKAY", where));
      end

      // Compare the core's copies after the reload
      reload_model();
      wait_core_ready(where);
      clear_irq();
      hclk_cycles(16);
      if (fabric)
        configure(ADDR_AGE, 16);
      if (write) begin
        expect_reg(ADDR_ROW_THRESH, host.row_thresh, where);
        probe_thresholds(where);
      end
      if (core)
        plant_known_words();
    endtask

    // Sweep one reset kind over the write and readback handshakes
    task automatic sweep_transfer_resets(bit core, bit fabric);
      string kind = "fabric reset";
      int completed;

      // One first-cycle write value for the whole sweep, because line records within an epoch are judged
      // against one threshold
      bit [31:0] col_value = 32'($urandom_range(20, 200));
      if (core)
        kind = fabric ? "both resets" : "core reset";
      $display("[%0t] %s: sweep over configuration writes and readbacks", $time, kind);
      outcomes.delete();
      sweep_words.delete();
      reserve_word(2, 300);
      reserve_word(3, 301);
      for (int m = 0; m < 64; m++) begin
        reserve_word(0, 200 + m);
        reserve_word(1, 200 + m);
        reserve_word(4, 64 + m);
        reserve_word(5, 64 + m);
      end
      // Set the sweep's thresholds before any line crosses them
      configure(ADDR_AGE, 16);
      configure(ADDR_ROW_THRESH, 64);
      configure(ADDR_COL_THRESH, col_value);
      plant_known_words();

      // Sweep writes
      // The idle handshake ends eight fabric cycles after the address phase.
      for (int delay = 0; delay <= 10; delay++)
        reset_in_transfer(core, fabric, 1, 0, delay, kind, col_value, completed);

      // Sweep readbacks until three cycles past their end
      for (int delay = 0; delay <= 30; delay++) begin
        reset_in_transfer(core, fabric, 0, 0, delay, kind, col_value, completed);
        if (delay > completed + 3)
          break;
      end
      if (core)
        for (int delay = 0; delay <= 30; delay++) begin
          reset_in_transfer(core, fabric, 0, 1, delay, kind, col_value, completed);
          if (delay > completed + 3)
            break;
        end

      foreach (outcomes[text])
        $display("[%0t] %s: %s: %0d", $time, kind, text, outcomes[text]);

      // Judge readbacks during the fabric's reload
      // The core is neither in reset nor clearing then.
      if (reload_reads > 0) begin
        $display("[%0t] %s: %0d of %0d readbacks during the reload after the fabric reset ended with ERROR", $time,
                 kind, reload_read_errors, reload_reads);
        if (reload_read_errors > 0)
          fail($sformatf("%s: counter readbacks during the reload after a fabric reset ended with ERROR (%0d of %0d)",
                         kind, reload_read_errors, reload_reads));
      end

      res_mode = RES_ALWAYS;
      wait_lanes_empty(40000, kind);
      sb.age_can_act();
      flush_and_check({kind, " sweep"});
    endtask

    // Interrupt bit CORE_RESET_RISE (Marmot-FBC interface, Interrupt)
    // These tests time transfers against fabric edges. A batch of local transfers runs back to back with no
    // wait state, so transfer i's address phase is sampled at the batch's first edge plus i fabric periods.
    // A read returns the register as it stands in the cycle before that edge (IRQ_STATUS with its new causes),
    // and a write takes effect at the edge after it, the edge of its data phase.

    // Pull rst_n low for low_ns, through the test pins in test mode
    task automatic timed_core_reset(real low_ns, bit pins);
      if (pins) begin
        set_test_pins(1, 0);
        sb.core_reset();
        #(low_ns);
        set_test_pins(1, 1);
        quiet_until = fast_cycle + quiet_cycles;
      end else begin
        core_reset_pulse(low_ns);
      end
    endtask

    // Run a batch whose first address phase is sampled at the next fabric edge but one, returned as first_edge.
    // With fall_after >= 0, rst_n falls fall_after fabric periods after first_edge, for low_ns.
    task automatic run_timed(ref ahb_xfer_t xs[$], input real fall_after, input real low_ns, input bit pins,
                             input string where, output real first_edge);
      real edge_time = 0.0;
      @(negedge hclk);
      #(hclk_period * 0.1);
      fork
        ahb_run(xs);
        begin
          @(negedge hclk);
          expect_address_now(xs[0].addr, where);
          @(posedge hclk);
          edge_time = $realtime;
          if (fall_after >= 0.0) begin
            #(fall_after * hclk_period);
            timed_core_reset(low_ns, pins);
          end
        end
      join
      first_edge = edge_time;
      foreach (xs[i])
        if (xs[i].error || xs[i].waits != 0)
          fail($sformatf("%s: bench fault, timed transfer %0d to %h had error %0b and %0d wait states", where, i,
                         xs[i].addr, xs[i].error, xs[i].waits));
    endtask

    // ahb_irq registers its level at a fabric edge, so it changes at that edge
    task automatic expect_irq_change(bit rise, real at_edge, string where);
      real t = rise ? irq_rise_time : irq_fall_time;
      if (t < at_edge - 0.001 || t > at_edge + 0.5 * hclk_period)
        fail($sformatf("%s: ahb_irq last %s at %0.3f ns, expected at the fabric edge at %0.3f ns", where,
                       rise ? "rose" : "fell", t, at_edge));
    endtask

    // A core reset of the minimum length, read in every fabric cycle
    // rst_n falls 0.4 of a period after xs[0]'s edge, so STATUS.CORE_RESET rises at the second edge after it,
    // xs[2]'s. CORE_RESET_RISE must then read 1 from xs[3] on, within three cycles of the fall, ahb_irq rise at
    // xs[3]'s edge, and a write of 1 clear it for good: it is set once, and STATUS.CORE_RESET, read in every
    // cycle after that until it has fallen, sets nothing more. The bit is sticky, so the reads of IRQ_STATUS
    // at the end show any setting since the clear. With pins, rst_n comes through the test pins, and the
    // fabric runs on clk_fast.
    task automatic test_reset_rise_once(bit pins, string where);
      ahb_xfer_t xs[$];
      real first_edge;
      real fall_after = 0.4;
      int cycles = int'(200.0 / hclk_period) + 12;
      int last_status = -1;
      real high_ns = 0.0;
      $display("[%0t] %s: CORE_RESET_RISE on a core reset of the minimum length", $time, where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS before the core reset"});
      expect_reg(ADDR_IRQ_ENABLE, RESET_RISE, {where, ": IRQ_ENABLE with CORE_RESET_RISE alone"});
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail($sformatf("%s: ahb_irq high with IRQ_STATUS clear", where));
      for (int i = 0; i < 6; i++)
        xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 1, RESET_RISE));
      for (int i = 0; i < 2 * cycles; i++)
        xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      run_timed(xs, fall_after, 200.0, pins, where, first_edge);

      for (int i = 0; i < 6; i++) begin
        bit [31:0] expected = (i < 3) ? 32'h0 : RESET_RISE;
        if (xs[i].rdata != expected)
          fail($sformatf("%s: IRQ_STATUS reads %h %0.1f cycles after rst_n fell, expected %h", where, xs[i].rdata,
                         i - fall_after, expected));
      end
      expect_irq_change(1, first_edge + 3 * hclk_period, {where, ", CORE_RESET_RISE set and enabled"});
      if (!xs[6].rdata[STATUS_CORE_RESET] || xs[6].rdata[STATUS_CORE_READY])
        fail($sformatf("%s: STATUS %h during the core reset", where, xs[6].rdata));
      expect_irq_change(0, first_edge + 8 * hclk_period, {where, ", CORE_RESET_RISE cleared by a write of 1"});

      // STATUS.CORE_RESET rose at xs[2]'s edge and, with the fabric on hclk, stays high for at least 200 ns; the
      // bit is not set again. A read at an edge shows STATUS as it stood after the edge before.
      for (int i = 8; i < xs.size(); i++) begin
        real read_edge = first_edge + i * hclk_period;
        if (xs[i].addr == ADDR_IRQ_STATUS) begin
          if (xs[i].rdata != 0)
            fail($sformatf("%s: IRQ_STATUS reads %h %0.1f cycles after rst_n fell, after CORE_RESET_RISE was cleared",
                           where, xs[i].rdata, i - fall_after));
        end else begin
          if (!pins && read_edge < first_edge + 3 * hclk_period + 200.0 - 0.001 && !xs[i].rdata[STATUS_CORE_RESET])
            fail($sformatf("%s: STATUS.CORE_RESET low %0.1f ns after it rose", where,
                           read_edge - first_edge - 3 * hclk_period));
          if (last_status == 1 && !xs[i].rdata[STATUS_CORE_RESET])
            high_ns = read_edge - first_edge - 3 * hclk_period;
          last_status = xs[i].rdata[STATUS_CORE_RESET];
        end
      end
      if (last_status != 0)
        fail($sformatf("%s: bench fault, STATUS.CORE_RESET still high after the last timed read", where));
      if (irq_rise_time > first_edge + 4 * hclk_period)
        fail($sformatf("%s: ahb_irq rose again at %0.3f ns after CORE_RESET_RISE was cleared", where, irq_rise_time));
      reload_model();
      wait_core_ready(where);
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_READY_RISE,
                 {where, ": IRQ_STATUS after the core reset (CORE_RESET_RISE set once)"});
      if (irq_rise_time > first_edge + 4 * hclk_period)
        fail($sformatf("%s: ahb_irq rose again at %0.3f ns with CORE_READY_RISE not enabled", where, irq_rise_time));
      clear_irq();
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS cleared"});
      ahb_write(ADDR_IRQ_ENABLE, 0);
      $display("[%0t] %s: CORE_RESET_RISE set once, STATUS.CORE_RESET high for %0.1f ns", $time, where, high_ns);
    endtask

    // A write of 1 to CORE_RESET_RISE in the same fabric cycle as a new rise: the rise wins
    // rst_n falls a quarter period after xs[0]'s edge, so STATUS.CORE_RESET rises at the second edge after it,
    // xs[2]'s, the address phase of the write. The write's data phase is then the cycle in which the rise is
    // first seen, and its edge the one at which the bit is first held. STATUS reads before (xs[1], 0) and
    // after (xs[3], 1) the write show that the case was hit: the rise can come no earlier than that second edge.
    task automatic test_reset_rise_clear_race(string where);
      ahb_xfer_t xs[$];
      real first_edge;
      $display("[%0t] %s: write of 1 to CORE_RESET_RISE in the cycle of its rise", $time, where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS before the core reset"});
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 1, RESET_RISE));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 1, IRQ_ALL & ~RESET_RISE));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 1, RESET_RISE));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      run_timed(xs, 0.25, 200.0, 0, where, first_edge);

      if (xs[0].rdata[STATUS_CORE_RESET] || xs[1].rdata[STATUS_CORE_RESET] || !xs[3].rdata[STATUS_CORE_RESET])
        fail($sformatf("%s: bench fault, STATUS.CORE_RESET read %0b, %0b before and %0b after the write, so the write did not meet the rise",
                       where, xs[0].rdata[STATUS_CORE_RESET], xs[1].rdata[STATUS_CORE_RESET], xs[3].rdata[STATUS_CORE_RESET]));
      else
        $display("[%0t] %s: case hit, STATUS.CORE_RESET rose at the edge of the write's address phase, %0.3f ns", $time,
                 where, first_edge + 2 * hclk_period);
      if (xs[4].rdata != RESET_RISE)
        fail($sformatf("%s: IRQ_STATUS reads %h after a write of 1 in the cycle of the rise, expected %h (the rise wins)",
                       where, xs[4].rdata, RESET_RISE));
      expect_irq_change(1, first_edge + 3 * hclk_period, {where, ", the rise held at the write's edge"});
      if (xs[6].rdata != RESET_RISE)
        fail($sformatf("%s: IRQ_STATUS reads %h after a write of 0 to CORE_RESET_RISE, expected %h", where,
                       xs[6].rdata, RESET_RISE));
      if (xs[8].rdata != 0 || xs[9].rdata != 0)
        fail($sformatf("%s: IRQ_STATUS reads %h, %h after a write of 1 to CORE_RESET_RISE", where, xs[8].rdata,
                       xs[9].rdata));
      expect_irq_change(0, first_edge + 8 * hclk_period, {where, ", CORE_RESET_RISE cleared"});
      reload_model();
      wait_core_ready(where);
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_READY_RISE, {where, ": IRQ_STATUS after the core reset"});
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, 0);
    endtask

    // A fabric reset while the core is in reset: CORE_RESET_RISE cleared with the rest of IRQ_STATUS, then set
    // again when STATUS.CORE_RESET rises at the second edge after the release, with IRQ_ENABLE 0 so that
    // ahb_irq stays low until the host enables the bit
    task automatic test_reset_rise_fabric_reset(string where);
      ahb_xfer_t xs[$];
      real fabric_time;
      real release_time;
      real first_edge;
      $display("[%0t] %s: fabric reset while the core is in reset", $time, where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS before the core reset"});
      @(negedge hclk);
      #(hclk_period * 0.2);
      rst_n = 0;
      sb.core_reset();
      hclk_cycles(4);
      expect_reg(ADDR_IRQ_STATUS, RESET_RISE, {where, ": CORE_RESET_RISE before the fabric reset"});
      hclk_cycles(1);
      if (irq_seen !== 1'b1)
        fail($sformatf("%s: ahb_irq low with CORE_RESET_RISE set and enabled", where));

      // Four cycles of fabric reset, released with a transfer in the first cycle after it
      @(negedge hclk);
      ahb_hresetn = 0;
      fabric_time = $realtime;
      ahb_hsel = 0;
      ahb_htrans = 0;
      host.reset();
      hclk_cycles(2);
      release_fabric_reset = 1;
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_ENABLE, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      run_timed(xs, -1.0, 0.0, 0, where, first_edge);
      release_time = first_edge - 0.5 * hclk_period;
      if (release_time - fabric_time < 4 * hclk_period - 0.01 || release_time - fabric_time > 4 * hclk_period + 0.01)
        fail($sformatf("%s: bench fault, fabric reset low for %0.1f ns", where, release_time - fabric_time));
      if (irq_fall_time < fabric_time || irq_fall_time > release_time)
        fail($sformatf("%s: ahb_irq last fell at %0.3f ns, not in the fabric reset from %0.3f ns", where,
                       irq_fall_time, fabric_time));
      if (xs[0].rdata[STATUS_CORE_RESET])
        fail($sformatf("%s: STATUS %h in the first cycle after the fabric reset", where, xs[0].rdata));
      if (xs[1].rdata != 0)
        fail($sformatf("%s: IRQ_STATUS reads %h after the fabric reset, before STATUS.CORE_RESET can rise", where,
                       xs[1].rdata));
      if (xs[2].rdata != RESET_RISE)
        fail($sformatf("%s: IRQ_STATUS reads %h in the cycle after the second edge after the release, expected %h",
                       where, xs[2].rdata, RESET_RISE));
      if (!xs[3].rdata[STATUS_CORE_RESET])
        fail($sformatf("%s: STATUS %h with the core in reset after the fabric reset", where, xs[3].rdata));
      if (xs[4].rdata != 0)
        fail($sformatf("%s: IRQ_ENABLE reads %h after the fabric reset", where, xs[4].rdata));
      if (xs[5].rdata != RESET_RISE)
        fail($sformatf("%s: IRQ_STATUS reads %h, CORE_RESET_RISE not held", where, xs[5].rdata));
      hclk_cycles(4);
      rst_n = 1;
      quiet_until = fast_cycle + quiet_cycles;
      reload_model();
      wait_core_ready(where);
      expect_reg(ADDR_IRQ_STATUS, RESET_RISE | (32'h1 << IRQ_CORE_READY_RISE),
                 {where, ": IRQ_STATUS after the core left reset"});
      if (irq_seen !== 1'b0 || irq_rise_time > fabric_time)
        fail($sformatf("%s: ahb_irq rose at %0.3f ns after the fabric reset with IRQ_ENABLE 0", where, irq_rise_time));
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      hclk_cycles(2);
      if (irq_seen !== 1'b1)
        fail($sformatf("%s: ahb_irq low after CORE_RESET_RISE was enabled", where));
      clear_irq();
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail($sformatf("%s: ahb_irq high after CORE_RESET_RISE was cleared", where));
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS cleared"});
      ahb_write(ADDR_IRQ_ENABLE, 0);
    endtask

    // A core reset that begins and ends while ahb_hresetn is low is not seen: CORE_RESET_RISE stays 0, and the
    // reload shows as STATUS.RELOAD_BUSY and CORE_READY_RISE as usual. The same core reset with the fabric
    // out of reset then sets the bit, so that its absence above means something.
    task automatic test_reset_rise_inside_fabric_reset(string where);
      ahb_xfer_t xs[$];
      real first_edge;
      $display("[%0t] %s: core reset inside a fabric reset", $time, where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      @(negedge hclk);
      ahb_hresetn = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
      host.reset();
      #(hclk_period * 1.5);
      core_reset_pulse(200.0);

      // The core leaves reset at the third fast edge after rst_n rises; release the fabric well after that
      #(100.0);
      hclk_cycles(1);
      release_fabric_reset = 1;
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      xs.push_back(xfer(ADDR_IRQ_ENABLE, 0));
      run_timed(xs, -1.0, 0.0, 0, where, first_edge);
      foreach (xs[i]) begin
        if (xs[i].addr == ADDR_STATUS && xs[i].rdata[STATUS_CORE_RESET])
          fail($sformatf("%s: STATUS %h after a core reset inside the fabric reset", where, xs[i].rdata));
        if (xs[i].addr != ADDR_STATUS && xs[i].rdata != 0)
          fail($sformatf("%s: register %h reads %h after the fabric reset", where, xs[i].addr, xs[i].rdata));
      end
      if (!xs[0].rdata[STATUS_RELOAD_BUSY])
        fail($sformatf("%s: STATUS %h, no reload seen after the resets", where, xs[0].rdata));
      reload_model();
      wait_core_ready(where);
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_READY_RISE, {where, ": IRQ_STATUS after the reload"});
      clear_irq();

      // The same core reset with the fabric out of reset
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      @(negedge hclk);
      #(hclk_period * 1.5);
      core_reset_pulse(200.0);
      expect_reg(ADDR_IRQ_STATUS, RESET_RISE, {where, ": IRQ_STATUS after the same core reset with the fabric running"});
      hclk_cycles(1);
      if (irq_seen !== 1'b1)
        fail($sformatf("%s: ahb_irq low with CORE_RESET_RISE set and enabled", where));
      reload_model();
      wait_core_ready(where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, 0);
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": IRQ_STATUS cleared"});
    endtask

    // STATUS.CORE_READY through the reload after a fabric reset alone, for every low time of 4 to 9 cycles
    // Odd low times reset the fabric in mid-traffic. The configuration is left at its reset values, so that
    // the reload changes nothing under the traffic.
    task automatic test_reload_ready(string where);
      $display("[%0t] %s: STATUS.CORE_READY and CORE_READY_RISE over the reload after a fabric reset", $time, where);
      reload_model();
      for (int low_cycles = 4; low_cycles <= 9; low_cycles++)
        for (int interleave = 0; interleave < 2; interleave++)
          reload_ready_trial(low_cycles, interleave, low_cycles % 2, where);
      wait_lanes_empty(20000, {where, ": traffic through the reload"});
      sb.age_can_act();
      flush_and_check({where, ": traffic through the reload"});
    endtask

    // Release the fabric 1 ns after a rising edge and read STATUS in every cycle from the next edge on
    // With interleave, every other read is IRQ_STATUS, which reads CORE_READY_RISE in the same cycle as a
    // STATUS read there would first show CORE_READY. A set bit therefore needs CORE_READY in every later
    // STATUS read, and a clear bit needs it in no earlier one.
    task automatic reload_ready_trial(int low_cycles, bit interleave, bit traffic, string where);
      ahb_xfer_t xs[$];
      string trial = $sformatf("%s: fabric reset of %0d cycles", where, low_cycles);
      bit [31:0] rise_bit = 32'h1 << IRQ_CORE_READY_RISE;
      int status_reads = 90;
      int busy_read = -1;
      int end_read = -1;
      int ready_read = -1;
      int fall_read = -1;
      int both_read = -1;
      int again_read = -1;
      int set_read = -1;
      int late_read = -1;
      int cleared_read = -1;
      int unready_read = -1;
      int other_read = -1;
      if (traffic)
        trial = {trial, " in mid-traffic"};
      if (interleave)
        trial = {trial, ", STATUS and IRQ_STATUS interleaved"};
      else
        trial = {trial, ", STATUS back to back"};
      $display("[%0t] %s", $time, trial);
      clear_irq();
      expect_reg(ADDR_IRQ_STATUS, 0, {trial, ": IRQ_STATUS before the reset"});
      if (traffic) begin
        for (int k = 0; k < LANES; k++)
          for (int i = 0; i < 100; i++)
            push(k, 8'(k + 40), 16'($urandom_range(60) * 2), 8'($urandom_range(40)), random_mask($urandom_range(1, 3)));
        fast_cycles(100);
      end

      // Hold the fabric in reset for exactly low_cycles periods
      @(posedge hclk);
      #1;
      ahb_hresetn = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
      host.reset();
      repeat (low_cycles) @(posedge hclk);
      #1;
      ahb_hresetn = 1;

      // Read from the first edge after the release
      for (int i = 0; i < status_reads; i++) begin
        xs.push_back(xfer(ADDR_STATUS, 0));
        if (interleave)
          xs.push_back(xfer(ADDR_IRQ_STATUS, 0));
      end
      fork
        begin
          @(negedge hclk);
          expect_address_now(ADDR_STATUS, {trial, ", first cycle after the release"});
        end
      join_none
      ahb_run(xs);
      foreach (xs[i])
        if (xs[i].error || xs[i].waits != 0)
          fail($sformatf("%s: bench fault, read %0d had error %0b and %0d wait states", trial, i, xs[i].error,
                         xs[i].waits));

      // Find the first read of each kind
      foreach (xs[i]) begin
        bit [31:0] word = xs[i].rdata;
        if (xs[i].addr == ADDR_STATUS) begin
          if (word[STATUS_CORE_READY] && word[STATUS_RELOAD_BUSY] && both_read < 0)
            both_read = i;
          if (word[STATUS_RELOAD_BUSY] && busy_read < 0)
            busy_read = i;
          if (word[STATUS_RELOAD_BUSY] && end_read >= 0 && again_read < 0)
            again_read = i;
          if (!word[STATUS_RELOAD_BUSY] && busy_read >= 0 && end_read < 0)
            end_read = i;
          if (word[STATUS_CORE_READY] && ready_read < 0)
            ready_read = i;
          if (!word[STATUS_CORE_READY] && ready_read >= 0 && fall_read < 0)
            fall_read = i;
          if (!word[STATUS_CORE_READY] && set_read >= 0 && unready_read < 0)
            unready_read = i;
          if ((word & ~32'h5) != 0 && other_read < 0)
            other_read = i;
        end else begin
          if (word[IRQ_CORE_READY_RISE] && set_read < 0)
            set_read = i;
          if (!word[IRQ_CORE_READY_RISE] && set_read >= 0 && cleared_read < 0)
            cleared_read = i;
          if (!word[IRQ_CORE_READY_RISE] && ready_read >= 0 && late_read < 0)
            late_read = i;
          if ((word & ~rise_bit) != 0 && other_read < 0)
            other_read = i;
        end
      end

      // Judge STATUS
      // Read i is taken in the (i + 1)th cycle after the release.
      if (both_read >= 0)
        fail($sformatf("%s: STATUS read %h with RELOAD_BUSY in cycle %0d after the release", trial,
                       xs[both_read].rdata, both_read + 1));
      if (busy_read < 0)
        fail($sformatf("%s: no reload seen, STATUS.RELOAD_BUSY never read 1", trial));
      else if (end_read < 0)
        fail($sformatf("%s: the reload did not end within %0d cycles", trial, xs.size()));
      if (ready_read < 0)
        fail($sformatf("%s: STATUS.CORE_READY did not rise within %0d cycles", trial, xs.size()));
      else if (end_read < 0 || ready_read < end_read)
        fail($sformatf("%s: STATUS.CORE_READY rose in cycle %0d after the release (STATUS %h), before the reload ended",
                       trial, ready_read + 1, xs[ready_read].rdata));
      if (fall_read >= 0)
        fail($sformatf("%s: STATUS.CORE_READY rose in cycle %0d after the release and fell again in cycle %0d (STATUS %h)",
                       trial, ready_read + 1, fall_read + 1, xs[fall_read].rdata));
      if (again_read >= 0)
        fail($sformatf("%s: STATUS.RELOAD_BUSY read 1 again in cycle %0d after the release, after the reload had ended",
                       trial, again_read + 1));
      if (other_read >= 0)
        fail($sformatf("%s: register %h read %h in cycle %0d after the release", trial, xs[other_read].addr,
                       xs[other_read].rdata, other_read + 1));

      // Judge CORE_READY_RISE against CORE_READY
      if (interleave) begin
        if (set_read < 0)
          fail($sformatf("%s: IRQ_STATUS.CORE_READY_RISE not set within %0d cycles", trial, xs.size()));
        else if (unready_read >= 0)
          fail($sformatf("%s: IRQ_STATUS.CORE_READY_RISE set in cycle %0d after the release, with STATUS %h later in cycle %0d",
                         trial, set_read + 1, xs[unready_read].rdata, unready_read + 1));
        if (late_read >= 0)
          fail($sformatf("%s: IRQ_STATUS reads %h in cycle %0d after the release, with STATUS.CORE_READY read 1 in cycle %0d",
                         trial, xs[late_read].rdata, late_read + 1, ready_read + 1));
        if (cleared_read >= 0)
          fail($sformatf("%s: IRQ_STATUS.CORE_READY_RISE cleared itself in cycle %0d after the release", trial,
                         cleared_read + 1));
      end
      if (interleave)
        $display("[%0t] %s: RELOAD_BUSY fell in cycle %0d and CORE_READY rose in cycle %0d after the release, CORE_READY_RISE read 1 from cycle %0d",
                 $time, trial, end_read + 1, ready_read + 1, set_read + 1);
      else
        $display("[%0t] %s: RELOAD_BUSY fell in cycle %0d and CORE_READY rose in cycle %0d after the release", $time,
                 trial, end_read + 1, ready_read + 1);

      reload_model();
      wait_core_ready(trial);
      expect_reg(ADDR_IRQ_STATUS, rise_bit, {trial, ": IRQ_STATUS after the reload"});
      clear_irq();
    endtask

    // IRQ_ENABLE bit 2 gates ahb_irq for CORE_RESET_RISE alone
    task automatic test_reset_rise_enable(string where);
      $display("[%0t] %s: IRQ_ENABLE.CORE_RESET_RISE and ahb_irq", $time, where);
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~RESET_RISE);
      expect_reg(ADDR_IRQ_ENABLE, IRQ_ALL & ~RESET_RISE, {where, ": IRQ_ENABLE without bit 2"});
      core_reset_pulse(200.0);
      expect_reg(ADDR_IRQ_STATUS, RESET_RISE, {where, ": IRQ_STATUS during the core reset"});
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail($sformatf("%s: ahb_irq high with CORE_RESET_RISE set but not enabled", where));
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      hclk_cycles(2);
      if (irq_seen !== 1'b1)
        fail($sformatf("%s: ahb_irq low with CORE_RESET_RISE set and enabled", where));
      ahb_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~RESET_RISE);
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail($sformatf("%s: ahb_irq high after IRQ_ENABLE bit 2 was cleared", where));
      ahb_write(ADDR_IRQ_ENABLE, RESET_RISE);
      ahb_write(ADDR_IRQ_STATUS, RESET_RISE);
      hclk_cycles(2);
      if (irq_seen !== 1'b0)
        fail($sformatf("%s: ahb_irq high after CORE_RESET_RISE was cleared", where));
      expect_reg(ADDR_IRQ_STATUS, 0, {where, ": CORE_RESET_RISE cleared"});
      reload_model();
      wait_core_ready(where);
      expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_CORE_READY_RISE, {where, ": IRQ_STATUS after the core reset"});
      clear_irq();
      ahb_write(ADDR_IRQ_ENABLE, 0);
    endtask

    task automatic test_workload(bit overload);
      int visits = overload ? 4000 : 12000;
      int rate;
      longint start_stalled = stalled_cycles;
      int cell_every = overload ? 4 : 30;
      int replace_every = overload ? 4 : 32;
      configure(ADDR_AGE, 0);
      configure(ADDR_ROW_THRESH, 100);
      configure(ADDR_COL_THRESH, 4095);
      for (int k = 0; k < LANES; k++)
        workload_traffic(k, visits, cell_every, replace_every, !overload);
      if (!overload) begin
        fast_cycles(2600);
        window_accepted = 0;
        window_cycles = 0;
        window_open = 1;
        fast_cycles(20000);
        window_open = 0;
        rate = int'(100.0 * window_accepted / (LANES * window_cycles));
        $display("FIGURE lane_rate_pct %0d", rate);
        $display("[%0t] workload: %0d records in %0d fast cycles", $time, window_accepted, window_cycles);
        if (rate < 100)
          fail($sformatf("workload ran the lanes at %0d%%, below one record per fast cycle", rate));
      end
      wait_lanes_empty(60000, "workload");
      if (overload) begin
        $display("[%0t] overload: lane_ready low in %0d of %0d offered lane cycles", $time,
                 stalled_cycles - start_stalled, offered_cycles);
        if (stalled_cycles == start_stalled)
          fail("overload never throttled the lanes");
      end
      flush_and_check(overload ? "overload" : "workload");
    endtask

    task automatic test_random();
      for (int epoch = 0; epoch < 3; epoch++) begin
        int lines = $urandom_range(8, 400);
        int records = $urandom_range(500, 2500);
        $display("[%0t] random: epoch %0d, %0d records per lane over %0d lines", $time, epoch, records, lines);
        configure(ADDR_AGE, ($urandom_range(3) == 0) ? $urandom_range(8, 300) : 0);
        configure(ADDR_ROW_THRESH, $urandom_range(0, 300));
        configure(ADDR_COL_THRESH, $urandom_range(0, 300));
        configure(ADDR_CLUSTER, {12'b0, 4'($urandom), 4'b0, 4'($urandom_range(4)), 4'b0, 4'($urandom_range(6))});
        configure(ADDR_LINE_MIN, $urandom_range(0, 12));
        configure(ADDR_LIST_TIMEOUT, $urandom_range(0, 64));
        configure(ADDR_RECORD_ENABLE, $urandom_range(7));
        res_mode = RES_RANDOM;
        res_ready_pct = $urandom_range(20, 100);
        lane_gap_pct = $urandom_range(0, 30);
        for (int k = 0; k < LANES; k++)
          for (int i = 0; i < records; i++) begin
            int bits = ($urandom_range(2) == 0) ? 1 : $urandom_range(0, 32);
            push(k, 8'($urandom_range(3)), 16'($urandom_range(lines)), 8'($urandom_range(lines % 256)),
                 (bits == 1) ? (32'h1 << $urandom_range(31)) : random_mask(bits));
          end
        while (queued() > 0) begin
          bit [31:0] data;
          read_reg(ADDR_COUNTERS + 16'($urandom_range(16'h7FFF) & 16'h7FFC), data);
          read_reg(ADDR_STAT_ACCEPTED, data);
          hclk_cycles($urandom_range(40));
        end
        wait_lanes_empty(40000, "random");
        if (sb.cfg.age != 0)
          sb.age_can_act();
        flush_and_check($sformatf("random epoch %0d", epoch));
      end
      res_mode = RES_ALWAYS;
      lane_gap_pct = 0;
    endtask
  endclass

  fbc_bench bench = new();

  initial forever begin
    wait (ahb_batch_posted != ahb_batch_done);
    ahb_execute(ahb_batch);
    ahb_batch_done++;
  end

  // Watchdog
  real limit_us = 2500.0;
  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s did not finish in %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Stop early once a run has clearly failed
  always @(negedge hclk)
    if (sb.errors > 40) begin
      $display("BENCH FAIL (%0d errors, stopped early)", sb.errors);
      $finish;
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (offer[k]) begin
      offer[k] = 0;
      lane_accepted[k] = 0;
      lane_queue[k] = {};
    end
    $display("[%0t] %s: seed %0d, fast period %0.3f ns", $time, test_name, seed, fast_period);

    if (test_name == "resets")
      bench.power_on_block();
    else
      bench.start_block();
    case (test_name)
      "lines":        bench.test_lines();
      "cells":        bench.test_cells();
      "conflicts":    bench.test_conflicts();
      "pingpong":     bench.test_pingpong();
      "flush":        bench.test_flush();
      "ahb":          bench.test_ahb();
      "core_reset":   bench.test_core_reset();
      "fabric_reset": bench.test_fabric_reset();
      "resets":       bench.test_resets();
      "workload":     bench.test_workload(0);
      "overload":     bench.test_workload(1);
      "random":       bench.test_random();
      default:        bench.fail($sformatf("unknown test %s", test_name));
    endcase

    bench.hclk_cycles(4);
    $display("[%0t] %s: %0d records accepted, %0d results, %0d errors", $time, test_name, accepted_total,
             results_total, sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
