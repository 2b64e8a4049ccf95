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
  wire  hclk;

  initial begin
    void'($value$plusargs("period_ns=%f", fast_period));
    forever #(fast_period / 2.0) clk_fast = ~clk_fast;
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
      ahb_write(ADDR_IRQ_STATUS, 32'h3);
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
      configure(ADDR_LINE_MIN, 4);

      // Compact cluster on an empty lane
      $display("[%0t] cells: compact cluster", $time);
      push(0, 5, 10, 20, 32'h8);
      push(0, 5, 10, 21, 32'h8);
      push(0, 5, 11, 20, 32'h8);
      push(0, 5, 11, 21, 32'h8);

      // First cell of a 200-fail row is covered by its line when it leaves
      configure(ADDR_LINE_MIN, 10);
      push(1, 6, 500, 3, 32'h1);
      for (int i = 0; i < 6; i++)
        push(1, 6, 500, 3, 32'hFFFF_FFFF);
      push(1, 6, 500, 3, mask_of(7, 4));
      for (int i = 0; i < 16; i++)
        push(1, 7, 16'(1000 + 100 * (i % 2)), 8'(10 * i), 32'h1 << i);
      wait_lanes_empty(3000, "cells");
      flush_and_check("compact cluster and covered cell");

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
      expect_reg(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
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
      expect_reg(ADDR_IRQ_STATUS, 32'h2, "CORE_READY_RISE after the core reset", 32'h2);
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
    endtask

    // Drive test_mode and rst_n from the module's test-pin process
    task automatic set_test_pins(bit mode, bit reset);
      test_pin_mode = mode;
      test_pin_rst_n = reset;
      -> test_pins_set;
    endtask

    task automatic test_resets();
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
  real limit_us = 600.0;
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
