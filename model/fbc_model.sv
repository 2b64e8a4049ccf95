// Marmot-FBC reference model

package fbc_model_pkg;

  localparam int LANES = 4;
  localparam int MERGE_ENTRIES = 16;
  localparam int WINDOW_CELLS = 16;
  localparam int COUNT_MAX = 4095;
  localparam int ENTRY_MAX = 255;

  // Result record types
  localparam bit [3:0] TYPE_SINGLE    = 4'd1;
  localparam bit [3:0] TYPE_CLUSTER   = 4'd2;
  localparam bit [3:0] TYPE_ROW_LINE  = 4'd3;
  localparam bit [3:0] TYPE_COL_LINE  = 4'd4;
  localparam bit [3:0] TYPE_ROW_SPILL = 4'd5;
  localparam bit [3:0] TYPE_COL_SPILL = 4'd6;

  // Register map
  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_CTRL          = 16'h0004;
  localparam bit [15:0] ADDR_STATUS        = 16'h0008;
  localparam bit [15:0] ADDR_IRQ_STATUS    = 16'h000C;
  localparam bit [15:0] ADDR_IRQ_ENABLE    = 16'h0010;
  localparam bit [15:0] ADDR_ROW_THRESH    = 16'h0020;
  localparam bit [15:0] ADDR_COL_THRESH    = 16'h0024;
  localparam bit [15:0] ADDR_CLUSTER       = 16'h0028;
  localparam bit [15:0] ADDR_AGE           = 16'h002C;
  localparam bit [15:0] ADDR_LINE_MIN      = 16'h0030;
  localparam bit [15:0] ADDR_LIST_TIMEOUT  = 16'h0034;
  localparam bit [15:0] ADDR_RECORD_ENABLE = 16'h0038;
  localparam bit [15:0] ADDR_STAT_ACCEPTED = 16'h4000;
  localparam bit [15:0] ADDR_STAT_FAULTS   = 16'h4004;
  localparam bit [15:0] ADDR_STAT_SPILLS   = 16'h4008;
  localparam bit [15:0] ADDR_STAT_DROPPED  = 16'h400C;
  localparam bit [15:0] ADDR_COUNTERS      = 16'h8000;

  // 31:8 the block, 7:0 the revision: 2 is releases 2.1 and 2.2 (release 2.0 read 1)
  localparam bit [31:0] ID_VALUE = 32'h46424302;

  localparam int STATUS_CORE_READY  = 0;
  localparam int STATUS_FLUSH_BUSY  = 1;
  localparam int STATUS_RELOAD_BUSY = 2;
  localparam int STATUS_CORE_RESET  = 3;
  localparam int IRQ_FLUSH_DONE      = 0;
  localparam int IRQ_CORE_READY_RISE = 1;
  localparam int IRQ_CORE_RESET_RISE = 2;
  // Every bit of IRQ_STATUS and IRQ_ENABLE
  localparam bit [31:0] IRQ_ALL = 32'h0000_0007;

  // Bank hash

  function automatic bit [11:0] row_hash(bit [7:0] die, bit [15:0] row);
    bit [23:0] key = {die, row};
    return key[11:0] ^ key[23:12];
  endfunction

  function automatic bit [11:0] row_tag(bit [7:0] die, bit [15:0] row);
    bit [23:0] key = {die, row};
    return key[23:12];
  endfunction

  function automatic bit [11:0] col_hash(bit [7:0] die, bit [7:0] col);
    bit [15:0] key = {die, col};
    return key[11:0] ^ {8'b0, key[15:12]};
  endfunction

  function automatic bit [11:0] col_tag(bit [7:0] die, bit [7:0] col);
    bit [15:0] key = {die, col};
    return {8'b0, key[15:12]};
  endfunction

  function automatic int line_bank(bit is_col, bit [7:0] die, bit [15:0] line);
    bit [11:0] h = is_col ? col_hash(die, line[7:0]) : row_hash(die, line);
    return (is_col ? 4 : 0) + int'(h[1:0]);
  endfunction

  function automatic int line_index(bit is_col, bit [7:0] die, bit [15:0] line);
    bit [11:0] h = is_col ? col_hash(die, line[7:0]) : row_hash(die, line);
    return int'(h[11:2]);
  endfunction

  function automatic bit [11:0] line_tag(bit is_col, bit [7:0] die, bit [15:0] line);
    return is_col ? col_tag(die, line[7:0]) : row_tag(die, line);
  endfunction

  // Inverse of the hash, so that tests can aim at one bank word
  function automatic void row_from_word(int bank, int index, bit [11:0] tag,
                                        output bit [7:0] die, output bit [15:0] row);
    bit [11:0] h = {index[9:0], bank[1:0]};
    bit [23:0] key = {tag, h ^ tag};
    die = key[23:16];
    row = key[15:0];
  endfunction

  function automatic void col_from_word(int bank, int index, bit [3:0] tag,
                                        output bit [7:0] die, output bit [7:0] col);
    bit [11:0] h = {index[9:0], bank[1:0]};
    bit [15:0] key = {tag, h ^ {8'b0, tag}};
    die = key[15:8];
    col = key[7:0];
  endfunction

  function automatic bit [31:0] line_id(bit is_col, bit [7:0] die, bit [15:0] line);
    return {7'b0, is_col, die, line};
  endfunction

  function automatic bit [63:0] fail_record(bit [7:0] die, bit [15:0] row, bit [7:0] col, bit [31:0] mask);
    return {die, row, col, mask};
  endfunction

  function automatic string record_text(bit [63:0] r);
    return $sformatf("type %0d src %0d die %0d row %0d col %0d bit %0d fl %0b rep %0b count %0d (%h)",
                     r[63:60], r[59:56], r[55:48], r[47:32], r[31:24], r[20:16], r[13], r[12], r[11:0], r);
  endfunction

  // Configuration registers
  class fbc_config;
    bit [11:0] row_thresh;
    bit [11:0] col_thresh;
    bit [3:0]  cluster_count;
    bit [3:0]  row_distance;
    bit [3:0]  col_distance;
    bit [15:0] age;
    bit [7:0]  line_min;
    bit [15:0] list_timeout;
    bit [2:0]  record_enable;

    function new();
      reset();
    endfunction

    function void reset();
      row_thresh    = 64;
      col_thresh    = 64;
      cluster_count = 2;
      row_distance  = 2;
      col_distance  = 2;
      age           = 2048;
      line_min      = 4;
      list_timeout  = 4096;
      record_enable = 3'b111;
    endfunction

    static function bit is_config(bit [15:0] addr);
      return addr inside {ADDR_ROW_THRESH, ADDR_COL_THRESH, ADDR_CLUSTER, ADDR_AGE,
                          ADDR_LINE_MIN, ADDR_LIST_TIMEOUT, ADDR_RECORD_ENABLE};
    endfunction

    // Bits that a register stores; others read as zero
    static function bit [31:0] write_mask(bit [15:0] addr);
      case (addr)
        ADDR_ROW_THRESH, ADDR_COL_THRESH: return 32'h0000_0FFF;
        ADDR_CLUSTER:                     return 32'h000F_0F0F;
        ADDR_AGE, ADDR_LIST_TIMEOUT:      return 32'h0000_FFFF;
        ADDR_LINE_MIN:                    return 32'h0000_00FF;
        ADDR_RECORD_ENABLE:               return 32'h0000_0007;
        ADDR_IRQ_ENABLE:                  return IRQ_ALL;
        default:                          return 32'h0;
      endcase
    endfunction

    static function bit [31:0] reset_of(bit [15:0] addr);
      case (addr)
        ADDR_ROW_THRESH, ADDR_COL_THRESH: return 32'd64;
        ADDR_CLUSTER:                     return 32'h0002_0202;
        ADDR_AGE:                         return 32'd2048;
        ADDR_LINE_MIN:                    return 32'd4;
        ADDR_LIST_TIMEOUT:                return 32'd4096;
        ADDR_RECORD_ENABLE:               return 32'd7;
        default:                          return 32'd0;
      endcase
    endfunction

    function void write(bit [15:0] addr, bit [31:0] data);
      case (addr)
        ADDR_ROW_THRESH:    row_thresh = data[11:0];
        ADDR_COL_THRESH:    col_thresh = data[11:0];
        ADDR_CLUSTER: begin
          cluster_count = data[3:0];
          row_distance  = data[11:8];
          col_distance  = data[19:16];
        end
        ADDR_AGE:           age = data[15:0];
        ADDR_LINE_MIN:      line_min = data[7:0];
        ADDR_LIST_TIMEOUT:  list_timeout = data[15:0];
        ADDR_RECORD_ENABLE: record_enable = data[2:0];
        default: ;
      endcase
    endfunction

    function bit [31:0] read(bit [15:0] addr);
      case (addr)
        ADDR_ROW_THRESH:    return {20'b0, row_thresh};
        ADDR_COL_THRESH:    return {20'b0, col_thresh};
        ADDR_CLUSTER:       return {12'b0, col_distance, 4'b0, row_distance, 4'b0, cluster_count};
        ADDR_AGE:           return {16'b0, age};
        ADDR_LINE_MIN:      return {24'b0, line_min};
        ADDR_LIST_TIMEOUT:  return {16'b0, list_timeout};
        ADDR_RECORD_ENABLE: return {29'b0, record_enable};
        default:            return 32'h0;
      endcase
    endfunction

    function void copy_from(fbc_config other);
      row_thresh    = other.row_thresh;
      col_thresh    = other.col_thresh;
      cluster_count = other.cluster_count;
      row_distance  = other.row_distance;
      col_distance  = other.col_distance;
      age           = other.age;
      line_min      = other.line_min;
      list_timeout  = other.list_timeout;
      record_enable = other.record_enable;
    endfunction

    function int thresh_of(bit is_col);
      int t = is_col ? int'(col_thresh) : int'(row_thresh);
      return (t == 0) ? 1 : t;
    endfunction
  endclass

  // Lane output and window types

  typedef struct {
    bit        is_col;
    bit [7:0]  die;
    bit [15:0] line;
    int        amount;
  } update_t;

  typedef struct {
    bit [7:0]  die;
    bit [15:0] row;
    bit [7:0]  col;
    bit [4:0]  bit_index;
    int        count_lo;
    int        count_hi;
  } cell_t;

  // One decided cell with every outcome that the specification allows
  typedef struct {
    int        lane;
    bit [7:0]  die;
    bit [15:0] row;
    bit [7:0]  col;
    bit [4:0]  bit_index;
    bit        can_drop;
    bit        can_single;
    bit        can_cluster;
    int        count_lo;
    int        count_hi;
    bit        at_flush;
    bit        matched;
  } cell_expect_t;

  typedef struct {
    bit [23:0] key;
    int        count;
    longint    alloc_seq;
    longint    restart_seq;
    bit        restarted;
  } entry_t;

  // Lane: merge buffer and window, exact when AGE does not act
  class fbc_lane_model;
    int           lane;
    fbc_config    cfg;
    entry_t       row_entries[$];
    entry_t       col_entries[$];
    cell_t        window[$];
    update_t      updates[$];
    cell_expect_t decided[$];
    longint       seq;
    bit           exact;
    string        inexact_reason;

    function new(int lane_number, fbc_config configuration);
      lane = lane_number;
      cfg  = configuration;
      clear();
    endfunction

    function void clear();
      row_entries.delete();
      col_entries.delete();
      window.delete();
      updates.delete();
      decided.delete();
      seq   = 0;
      exact = 1;
      inexact_reason = "";
    endfunction

    function void emit(bit is_col, bit [23:0] key, int amount);
      update_t u;
      u.is_col = is_col;
      u.die    = key[23:16];
      u.line   = key[15:0];
      u.amount = amount;
      updates.push_back(u);
    endfunction

    // The specification does not say whether a restart at 255 makes the entry the newest for eviction.
    // Both readings are followed, and the lane is marked inexact where they pick different victims.
    function void merge(ref entry_t entries[$], input bit is_col, input bit [23:0] key, input int popcount);
      int victim_first;
      int victim_restart;
      entry_t fresh;
      foreach (entries[i]) begin
        if (entries[i].key == key) begin
          if (entries[i].count + popcount > ENTRY_MAX) begin
            emit(is_col, key, entries[i].count);
            entries[i].count       = popcount;
            entries[i].restart_seq = seq++;
            entries[i].restarted   = 1;
          end else begin
            entries[i].count += popcount;
          end
          return;
        end
      end

      // Evict the earliest allocated entry
      if (entries.size() == MERGE_ENTRIES) begin
        victim_first   = 0;
        victim_restart = 0;
        foreach (entries[i]) begin
          if (entries[i].alloc_seq < entries[victim_first].alloc_seq)
            victim_first = i;
          if (effective_seq(entries[i]) < effective_seq(entries[victim_restart]))
            victim_restart = i;
        end
        if (victim_first != victim_restart && exact) begin
          exact = 0;
          inexact_reason = "eviction after a restart at 255";
        end
        emit(is_col, entries[victim_first].key, entries[victim_first].count);
        entries.delete(victim_first);
      end

      fresh.key         = key;
      fresh.count       = popcount;
      fresh.alloc_seq   = seq++;
      fresh.restart_seq = 0;
      fresh.restarted   = 0;
      entries.push_back(fresh);
    endfunction

    static function longint effective_seq(entry_t e);
      return e.restarted ? e.restart_seq : e.alloc_seq;
    endfunction

    // Drop a cell whose open line reaches LINE_MIN, or that has restarted past 255 since its allocation
    function bit covered(cell_t c);
      foreach (row_entries[i])
        if (row_entries[i].key == {c.die, c.row} &&
            (row_entries[i].count >= int'(cfg.line_min) || row_entries[i].restarted))
          return 1;
      foreach (col_entries[i])
        if (col_entries[i].key == {c.die, 8'b0, c.col} &&
            (col_entries[i].count >= int'(cfg.line_min) || col_entries[i].restarted))
          return 1;
      return 0;
    endfunction

    function bit neighbours(cell_t a, cell_t b);
      int row_gap = (a.row > b.row) ? int'(a.row - b.row) : int'(b.row - a.row);
      int col_gap = (a.col > b.col) ? int'(a.col - b.col) : int'(b.col - a.col);
      return a.die == b.die && row_gap <= int'(cfg.row_distance) && col_gap <= int'(cfg.col_distance);
    endfunction

    function void decide(cell_t c, bit drop_before, bit drop_after, bit at_flush);
      cell_expect_t e;
      int cc = int'(cfg.cluster_count);
      e.lane        = lane;
      e.die         = c.die;
      e.row         = c.row;
      e.col         = c.col;
      e.bit_index   = c.bit_index;
      e.can_drop    = drop_before || drop_after;
      e.can_single  = (!drop_before || !drop_after) && c.count_lo < cc;
      e.can_cluster = (!drop_before || !drop_after) && c.count_hi >= cc;
      e.count_lo    = (c.count_lo < cc) ? cc : c.count_lo;
      e.count_hi    = c.count_hi;
      e.at_flush    = at_flush;
      e.matched     = 0;
      decided.push_back(e);
    endfunction

    // Take one accepted record
    function void accept(bit [63:0] rec);
      bit [7:0]  die  = rec[63:56];
      bit [15:0] row  = rec[55:40];
      bit [7:0]  col  = rec[39:32];
      bit [31:0] mask = rec[31:0];
      int popcount = $countones(mask);
      cell_t fresh;
      bit enters;
      bit drop_before;
      bit leaving;

      if (popcount == 0)
        return;

      // Place the cell before the merge update
      enters  = 0;
      leaving = 0;
      if (popcount == 1) begin
        fresh.die       = die;
        fresh.row       = row;
        fresh.col       = col;
        fresh.bit_index = 5'($clog2(mask));
        fresh.count_lo  = 0;
        fresh.count_hi  = 0;
        enters = 1;
        foreach (window[i])
          if (window[i].die == die && window[i].row == row && window[i].col == col &&
              window[i].bit_index == fresh.bit_index)
            enters = 0;
        if (enters && window.size() == WINDOW_CELLS) begin
          leaving     = 1;
          drop_before = covered(window[0]);
        end
      end

      merge(row_entries, 1'b0, {die, row}, popcount);
      merge(col_entries, 1'b1, {die, 8'b0, col}, popcount);

      if (!enters)
        return;

      // Count neighbours both ways, with the leaving cell compared or not
      foreach (window[i]) begin
        if (neighbours(window[i], fresh)) begin
          if (!(leaving && i == 0)) begin
            fresh.count_lo = (fresh.count_lo < 15) ? fresh.count_lo + 1 : 15;
            window[i].count_lo = (window[i].count_lo < 15) ? window[i].count_lo + 1 : 15;
          end
          fresh.count_hi = (fresh.count_hi < 15) ? fresh.count_hi + 1 : 15;
          window[i].count_hi = (window[i].count_hi < 15) ? window[i].count_hi + 1 : 15;
        end
      end

      if (leaving) begin
        decide(window[0], drop_before, covered(window[0]), 1'b0);
        void'(window.pop_front());
      end
      window.push_back(fresh);
    endfunction

    // Decide every cell at the flush while its lines are still open
    function void flush();
      foreach (window[i]) begin
        bit line_open = covered(window[i]);
        decide(window[i], line_open, line_open, 1'b1);
      end
      window.delete();
      foreach (row_entries[i])
        emit(1'b0, row_entries[i].key, row_entries[i].count);
      foreach (col_entries[i])
        emit(1'b1, col_entries[i].key, col_entries[i].count);
      row_entries.delete();
      col_entries.delete();
    endfunction
  endclass

  // One counter line over an epoch (between flushes)
  class fbc_line;
    bit        is_col;
    bit [7:0]  die;
    bit [15:0] line;
    int        bank;
    int        index;
    bit [11:0] tag;
    int        total;
    int        lanes_mask;
    int        amounts[$];
    int        record_popcounts[$];
    bit        collided;

    function new(bit col, bit [7:0] die_number, bit [15:0] line_number);
      is_col     = col;
      die        = die_number;
      line       = line_number;
      bank       = line_bank(col, die_number, line_number);
      index      = line_index(col, die_number, line_number);
      tag        = line_tag(col, die_number, line_number);
      total      = 0;
      lanes_mask = 0;
      collided   = 0;
    endfunction

    function string name();
      return $sformatf("%s die %0d %s %0d (bank %0d index %0d)", is_col ? "column line" : "row line",
                       die, is_col ? "column" : "row", line, bank, index);
    endfunction
  endclass

  // Scoreboard: model state, expected and received records, statistics
  class fbc_scoreboard;
    fbc_config     cfg;
    fbc_lane_model lanes[LANES];
    fbc_line       lines[bit [31:0]];
    cell_expect_t  cells[$];
    int            single_fails[bit [63:0]];
    bit [63:0]     received[$];
    bit            flushed_seen[8];
    bit            flush_started;
    bit            exact;
    string         inexact_reason;
    bit            config_changed;
    longint        first_accept_cycle;
    longint        epoch_accepted;
    int            epoch_number;
    int            errors;
    int            max_errors;

    // Statistics since the last core reset
    bit [31:0]     stat_accepted;
    bit [31:0]     stat_faults;
    bit [31:0]     stat_spills;
    bit [31:0]     stat_dropped_lo;
    bit [31:0]     stat_dropped_hi;

    function new();
      cfg = new();
      foreach (lanes[k])
        lanes[k] = new(k, cfg);
      errors     = 0;
      max_errors = 20;
      epoch_number = 0;
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR [%0t] %s", $time, text);
    endfunction

    function void new_epoch();
      foreach (lanes[k])
        lanes[k].clear();
      lines.delete();
      cells.delete();
      single_fails.delete();
      received.delete();
      foreach (flushed_seen[b])
        flushed_seen[b] = 0;
      flush_started  = 0;
      exact          = 1;
      inexact_reason = "";
      config_changed = 0;
      first_accept_cycle = -1;
      epoch_accepted = 0;
      epoch_number++;
    endfunction

    // Records and counts inside the core are lost, and the statistics clear
    function void core_reset();
      new_epoch();
      stat_accepted   = 0;
      stat_faults     = 0;
      stat_spills     = 0;
      stat_dropped_lo = 0;
      stat_dropped_hi = 0;
    endfunction

    function void set_config(bit [15:0] addr, bit [31:0] data);
      bit [31:0] previous = cfg.read(addr);
      cfg.write(addr, data);
      if (epoch_accepted != 0 && previous != cfg.read(addr)) begin
        config_changed = 1;
        if (exact)
          inexact_reason = "configuration changed during traffic";
        exact = 0;
      end
    endfunction

    function fbc_line get_line(bit is_col, bit [7:0] die, bit [15:0] line);
      bit [31:0] id = line_id(is_col, die, line);
      if (!lines.exists(id))
        lines[id] = new(is_col, die, line);
      return lines[id];
    endfunction

    function void accept(int lane, bit [63:0] rec, longint cycle);
      bit [7:0]  die  = rec[63:56];
      bit [15:0] row  = rec[55:40];
      bit [7:0]  col  = rec[39:32];
      int popcount = $countones(rec[31:0]);
      fbc_line row_line;
      fbc_line col_line;

      stat_accepted++;
      epoch_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (popcount == 0)
        return;

      row_line = get_line(1'b0, die, row);
      col_line = get_line(1'b1, die, {8'b0, col});
      row_line.total += popcount;
      col_line.total += popcount;
      row_line.lanes_mask |= (1 << lane);
      col_line.lanes_mask |= (1 << lane);
      row_line.record_popcounts.push_back(popcount);
      col_line.record_popcounts.push_back(popcount);
      if (popcount == 1)
        single_fails[{lane[7:0], die, row, col, 3'b0, 5'($clog2(rec[31:0]))}]++;

      lanes[lane].accept(rec);
      collect(lane);
    endfunction

    // Go through a local handle, because Verilator 5.046 loses a queue method's change made through an
    // element of a fixed array whose size is not a power of two
    function void collect(int lane);
      fbc_lane_model source = lanes[lane];
      while (source.updates.size() > 0) begin
        update_t u = source.updates.pop_front();
        fbc_line l = get_line(u.is_col, u.die, u.line);
        l.amounts.push_back(u.amount);
      end
      while (source.decided.size() > 0)
        cells.push_back(source.decided.pop_front());
    endfunction

    // AGE can act once an entry has been open for AGE fast cycles
    function void note_flush(longint cycle, int margin);
      flush_started = 1;
      if (cfg.age != 0 && first_accept_cycle >= 0 && cycle + margin - first_accept_cycle >= longint'(cfg.age)) begin
        if (exact)
          inexact_reason = $sformatf("AGE %0d can act before the flush", cfg.age);
        exact = 0;
      end
    endfunction

    function void age_can_act();
      if (exact)
        inexact_reason = "AGE acted";
      exact = 0;
    endfunction

    // Checks made as each record arrives
    function void result(bit [63:0] r);
      bit [3:0] kind = r[63:60];
      received.push_back(r);
      if (r[23:21] != 0 || r[15:14] != 0)
        error($sformatf("unused bits set: %s", record_text(r)));
      case (kind)
        TYPE_SINGLE, TYPE_CLUSTER: begin
          stat_faults++;
          if (r[59:56] >= LANES)
            error($sformatf("cell record from lane %0d: %s", r[59:56], record_text(r)));
          if (r[13:12] != 0)
            error($sformatf("flags set on a cell record: %s", record_text(r)));
          if (kind == TYPE_SINGLE && r[11:0] != 0)
            error($sformatf("SINGLE with a non-zero count: %s", record_text(r)));
          if (kind == TYPE_CLUSTER && r[11:0] > 15)
            error($sformatf("CLUSTER count above 15: %s", record_text(r)));
        end
        TYPE_ROW_LINE, TYPE_COL_LINE: begin
          stat_faults++;
          check_line_fields(r);
          if (r[13:12] != 0)
            error($sformatf("flags set on a line record: %s", record_text(r)));
        end
        TYPE_ROW_SPILL, TYPE_COL_SPILL: begin
          int bank = r[59:56];
          stat_spills++;
          check_line_fields(r);
          if (r[13]) begin
            if (!flush_started)
              error($sformatf("flushed spill before any flush: %s", record_text(r)));
            flushed_seen[bank[2:0]] = 1;
          end else if (flushed_seen[bank[2:0]]) begin
            error($sformatf("bank %0d sent a spill after its flush sweep had started: %s", bank, record_text(r)));
          end
        end
        default: error($sformatf("unknown record type: %s", record_text(r)));
      endcase
    endfunction

    function void check_line_fields(bit [63:0] r);
      bit is_col = (r[63:60] == TYPE_COL_LINE || r[63:60] == TYPE_COL_SPILL);
      bit [15:0] line = is_col ? {8'b0, r[31:24]} : r[47:32];
      if (is_col && r[47:32] != 0)
        error($sformatf("row field set on a column record: %s", record_text(r)));
      if (!is_col && r[31:24] != 0)
        error($sformatf("column field set on a row record: %s", record_text(r)));
      if (r[20:16] != 0)
        error($sformatf("bit field set on a line record: %s", record_text(r)));
      if (int'(r[59:56]) != line_bank(is_col, r[55:48], line))
        error($sformatf("wrong source bank %0d (expected %0d): %s", r[59:56],
                        line_bank(is_col, r[55:48], line), record_text(r)));
    endfunction

    // Compare one epoch after its flush has ended
    function void check_epoch(string where);
      fbc_line      by_word[string];
      bit [63:0]    line_records[bit [31:0]][$];
      bit [63:0]    spill_records[bit [31:0]][$];
      cell_expect_t lane_cells[$];
      int           cell_records = 0;
      int           checked_lines = 0;
      int           errors_before = errors;
      bit [2:0]     enable = cfg.record_enable;
      int           dropped_lo = 0;
      int           dropped_hi = 0;

      foreach (lanes[k]) begin
        lanes[k].flush();
        collect(k);
      end

      // Mark lines that share a bank word with another line
      foreach (lines[id]) begin
        string word = $sformatf("%0d/%0d", lines[id].bank, lines[id].index);
        if (by_word.exists(word)) begin
          if (by_word[word].tag != lines[id].tag) begin
            by_word[word].collided = 1;
            lines[id].collided = 1;
          end
        end else begin
          by_word[word] = lines[id];
        end
      end
      foreach (lines[id]) begin
        string word = $sformatf("%0d/%0d", lines[id].bank, lines[id].index);
        if (by_word[word].collided)
          lines[id].collided = 1;
      end

      // Sort the received records
      foreach (received[i]) begin
        bit [63:0] r = received[i];
        bit [3:0] kind = r[63:60];
        bit is_col = (kind == TYPE_COL_LINE || kind == TYPE_COL_SPILL);
        bit [31:0] id = line_id(is_col, r[55:48], is_col ? {8'b0, r[31:24]} : r[47:32]);
        if (kind == TYPE_SINGLE || kind == TYPE_CLUSTER) begin
          cell_records++;
          match_cell(r);
        end else if (kind >= TYPE_ROW_LINE && kind <= TYPE_COL_SPILL) begin
          if (!lines.exists(id) || lines[id].total == 0)
            error($sformatf("%s: record for a line that got no fails in this epoch: %s", where, record_text(r)));
          else if (kind == TYPE_ROW_LINE || kind == TYPE_COL_LINE)
            line_records[id].push_back(r);
          else
            spill_records[id].push_back(r);
        end
        if (errors - errors_before > max_errors)
          break;
      end

      // Lines
      foreach (lines[id]) begin
        fbc_line l = lines[id];
        int thresh = cfg.thresh_of(l.is_col);
        int saturated = (l.total > COUNT_MAX) ? COUNT_MAX : l.total;
        int spill_sum = 0;
        int reported_spills = 0;
        int flushed_spills = 0;
        int amount_sum = 0;
        int line_count;
        bit [63:0] spills[$];
        bit [63:0] events[$];

        if (l.total == 0)
          continue;
        checked_lines++;
        if (spill_records.exists(id))
          spills = spill_records[id];
        if (line_records.exists(id))
          events = line_records[id];

        foreach (l.amounts[i])
          amount_sum += l.amounts[i];
        if (amount_sum != l.total)
          error($sformatf("model fault: %s updates %0d against %0d fails", l.name(), amount_sum, l.total));

        foreach (spills[i]) begin
          spill_sum += int'(spills[i][11:0]);
          if (spills[i][12])
            reported_spills++;
          if (spills[i][13])
            flushed_spills++;
          if (spills[i][11:0] == 0)
            error($sformatf("%s: spill with a zero count: %s", where, record_text(spills[i])));
          if (!config_changed && spills[i][12] != (int'(spills[i][11:0]) >= thresh))
            error($sformatf("%s: reported flag does not match the count against threshold %0d: %s",
                            where, thresh, record_text(spills[i])));
          if (spills[i][13] && i != spills.size() - 1)
            error($sformatf("%s: %s has a spill after its flushed spill", where, l.name()));
        end
        if (flushed_spills > 1)
          error($sformatf("%s: %s has %0d flushed spills", where, l.name(), flushed_spills));

        if (!l.collided) begin
          if (spills.size() != 1)
            error($sformatf("%s: %s got %0d spill records, expected one flushed spill of %0d",
                            where, l.name(), spills.size(), saturated));
          else if (spills[0][11:0] != saturated || !spills[0][13])
            error($sformatf("%s: %s expected flushed spill count %0d, got %s",
                            where, l.name(), saturated, record_text(spills[0])));
        end else if (l.total <= COUNT_MAX) begin
          if (spill_sum != l.total)
            error($sformatf("%s: %s (sharing a bank word) spills sum to %0d, expected %0d",
                            where, l.name(), spill_sum, l.total));
        end else if (spill_sum > l.total) begin
          error($sformatf("%s: %s spills sum to %0d, above its %0d fails", where, l.name(), spill_sum, l.total));
        end

        // Line records: one for each residence that reached the threshold
        if (!enable[2]) begin
          if (events.size() != 0)
            error($sformatf("%s: %s gave a line record with LINE disabled", where, l.name()));
          dropped_lo += reported_spills;
          dropped_hi += reported_spills;
        end else if (!l.collided && !config_changed) begin
          if (events.size() != ((saturated >= thresh) ? 1 : 0))
            error($sformatf("%s: %s with %0d fails against threshold %0d gave %0d line records",
                            where, l.name(), l.total, thresh, events.size()));
        end else if (events.size() != reported_spills) begin
          error($sformatf("%s: %s gave %0d line records and %0d reported spills",
                          where, l.name(), events.size(), reported_spills));
        end
        foreach (events[i])
          check_line_count(l, events[i], thresh, where);
        if (errors - errors_before > max_errors)
          break;
      end

      check_cells(where, dropped_lo, dropped_hi);
      stat_dropped_lo += dropped_lo;
      stat_dropped_hi += dropped_hi;

      $display("[%0t] %s: epoch %0d checked, %0d records (%0d cells), %0d lines, %0d errors%s",
               $time, where, epoch_number, received.size(), cell_records, checked_lines, errors - errors_before,
               exact ? "" : $sformatf(", inexact: %s", inexact_reason));
      new_epoch();
    endfunction

    // Count of a line record: exact for one lane without AGE, else the prefix-sum or range rule
    function void check_line_count(fbc_line l, bit [63:0] r, int thresh, string where);
      int count = int'(r[11:0]);
      int lane = -1;
      int sum = 0;
      bit ok = 0;
      int expected = -1;
      int upper = (thresh + ENTRY_MAX - 1 > COUNT_MAX) ? COUNT_MAX : thresh + ENTRY_MAX - 1;
      for (int k = 0; k < LANES; k++)
        if (l.lanes_mask == (1 << k))
          lane = k;
      if (count < thresh || count > upper) begin
        error($sformatf("%s: %s line count %0d outside [%0d, %0d]: %s", where, l.name(), count, thresh,
                        upper, record_text(r)));
        return;
      end
      if (config_changed)
        return;
      if (l.collided || lane < 0)
        return;
      if (exact && lanes[lane].exact) begin
        foreach (l.amounts[i]) begin
          sum += l.amounts[i];
          if (sum >= thresh && expected < 0)
            expected = (sum > COUNT_MAX) ? COUNT_MAX : sum;
        end
        if (count != expected)
          error($sformatf("%s: %s line count %0d, expected %0d: %s", where, l.name(), count, expected,
                          record_text(r)));
        return;
      end
      foreach (l.record_popcounts[i]) begin
        sum += l.record_popcounts[i];
        if (sum >= thresh && sum <= thresh + ENTRY_MAX - 1 && ((sum > COUNT_MAX) ? COUNT_MAX : sum) == count)
          ok = 1;
      end
      if (!ok)
        error($sformatf("%s: %s line count %0d is no prefix sum of its records: %s", where, l.name(), count,
                        record_text(r)));
    endfunction

    // Match a SINGLE or CLUSTER record with a decided cell, preferring cells with one outcome
    function void match_cell(bit [63:0] r);
      bit cluster = (r[63:60] == TYPE_CLUSTER);
      int lane = r[59:56];
      int best = -1;
      int count = r[11:0];
      bit [63:0] key = {r[59:56] + 8'd0, r[55:48], r[47:32], r[31:24], 3'b0, r[20:16]};
      bit lane_exact = (lane < LANES) ? (exact && lanes[lane].exact) : 0;

      if (!lane_exact) begin
        if (!single_fails.exists(key) || single_fails[key] == 0)
          error($sformatf("cell record without a matching single-cell fail: %s", record_text(r)));
        else
          single_fails[key]--;
        if (cluster && count < int'(cfg.cluster_count))
          error($sformatf("CLUSTER with a count below CLUSTER.COUNT %0d: %s", cfg.cluster_count, record_text(r)));
        if (cluster ? !cfg.record_enable[1] : !cfg.record_enable[0])
          error($sformatf("record of a disabled kind: %s", record_text(r)));
        return;
      end

      foreach (cells[i]) begin
        cell_expect_t c = cells[i];
        bit fits;
        if (c.matched || c.lane != lane || c.die != r[55:48] || c.row != r[47:32] || c.col != r[31:24] ||
            c.bit_index != r[20:16])
          continue;
        fits = cluster ? (c.can_cluster && cfg.record_enable[1] && count >= c.count_lo && count <= c.count_hi)
                       : (c.can_single && cfg.record_enable[0]);
        if (!fits)
          continue;
        if (best < 0 || (!c.can_drop && cells[best].can_drop) || (!c.at_flush && cells[best].at_flush))
          best = i;
      end
      if (best < 0) begin
        string options = "";
        foreach (cells[i])
          if (cells[i].lane == lane && cells[i].die == r[55:48] && cells[i].row == r[47:32] &&
              cells[i].col == r[31:24] && cells[i].bit_index == r[20:16])
            options = {options, $sformatf(" [drop %0b single %0b cluster %0b count %0d..%0d matched %0b]",
                                          cells[i].can_drop, cells[i].can_single, cells[i].can_cluster,
                                          cells[i].count_lo, cells[i].count_hi, cells[i].matched)};
        error($sformatf("unexpected cell record: %s; model cells:%s", record_text(r),
                        options == "" ? " none" : options));
      end else begin
        cells[best].matched = 1;
      end
    endfunction

    function void check_cells(string where, inout int dropped_lo, inout int dropped_hi);
      foreach (cells[i]) begin
        cell_expect_t c = cells[i];
        bit lane_exact = exact && lanes[c.lane].exact;
        bit may_vanish = c.can_drop || (c.can_single && !cfg.record_enable[0]) ||
                         (c.can_cluster && !cfg.record_enable[1]);
        if (!lane_exact)
          continue;
        if (!c.matched && !may_vanish)
          error($sformatf("%s: lane %0d cell die %0d row %0d col %0d bit %0d gave no record (single %0b cluster %0b count %0d..%0d)",
                          where, c.lane, c.die, c.row, c.col, c.bit_index, c.can_single, c.can_cluster,
                          c.count_lo, c.count_hi));
        if (!c.matched && (c.can_single && !cfg.record_enable[0] || c.can_cluster && !cfg.record_enable[1])) begin
          dropped_hi++;
          if (!c.can_drop)
            dropped_lo++;
        end
      end
      if (!exact) begin
        dropped_lo = 0;
        dropped_hi = 32'h7fff_ffff;
      end else begin
        foreach (lanes[k])
          if (!lanes[k].exact) begin
            dropped_lo = 0;
            dropped_hi = 32'h7fff_ffff;
          end
      end
    endfunction

    // Bank word after every update has been issued, for lines that own their word
    function bit expected_word(int bank, int index, output bit [31:0] word);
      word = 0;
      foreach (lines[id]) begin
        fbc_line l = lines[id];
        if (l.bank == bank && l.index == index && l.total > 0) begin
          int saturated = (l.total > COUNT_MAX) ? COUNT_MAX : l.total;
          if (word != 0)
            return 0;
          word = {1'b1, l.tag, 12'(saturated), saturated >= cfg.thresh_of(l.is_col), 6'b0};
        end
      end
      return 1;
    endfunction
  endclass

endpackage
