// Fail lane
module fbc_lane (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        lane_valid,
    input  wire [63:0] lane_data,
    output reg         lane_ready,

    input  wire        bank_tick,
    input  wire        list_tick,

    input  wire [15:0] cfg_age,
    input  wire [7:0]  cfg_line_min,
    input  wire [3:0]  cfg_cluster_count,
    input  wire [3:0]  cfg_row_distance,
    input  wire [3:0]  cfg_col_distance,

    input  wire        lane_stop,
    input  wire        lane_drain,
    output reg         lane_idle,

    output wire        row_upd_valid,
    output wire [7:0]  row_upd_die,
    output wire [15:0] row_upd_row,
    output wire [7:0]  row_upd_count,
    input  wire        row_upd_ready,

    output wire        col_upd_valid,
    output wire [7:0]  col_upd_die,
    output wire [7:0]  col_upd_col,
    output wire [7:0]  col_upd_count,
    input  wire        col_upd_ready,

    output wire        cell_valid,
    output wire [47:0] cell_data,
    input  wire        cell_ready,

    output reg  [1:0]  accepted_count
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    localparam UPDATE_DEPTH = 8;
    localparam CELL_DEPTH = 4;

    // Count fast cycles for the age rule
    reg [15:0] now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) now <= 16'd0;
        else now <= now + 16'd1;
    end

    // Buffer two records at the pins
    wire        take = lane_valid & lane_ready;
    wire        skid_valid;
    wire [63:0] skid_data;
    wire [1:0]  skid_count;
    wire        skid_pop;

    // Keep the skid entries on the free clock
    // Their writes follow lane_valid straight from the pin, which leaves no room in the port budget for a
    // gate's early clock, and at the full lane rate the head entry loads on nearly every edge.
    fbc_lane_queue #(
        .WIDTH(64),
        .DEPTH(2),
        .COUNT_WIDTH(2),
        .GATED(0)
    ) u_skid (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(take),
        .push_data(lane_data),
        .pop(skid_pop),
        .head_valid(skid_valid),
        .head_data(skid_data),
        .count(skid_count)
    );

    // Raise ready only if a take still fits when nothing leaves
    wire [1:0] skid_worst = skid_count - {1'b0, skid_pop} + {1'b0, lane_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) lane_ready <= 1'b0;
        else lane_ready <= ~lane_stop & (skid_worst <= 2'd1);
    end

    // Count the records taken in each bank cycle
    reg first_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_take <= 1'b0;
            accepted_count <= 2'd0;
        end else if (bank_tick) begin
            accepted_count <= {1'b0, first_take} + {1'b0, take};
        end else begin
            first_take <= take;
        end
    end

    // Split the record
    wire [7:0]  skid_die = skid_data[63:56];
    wire [15:0] skid_row = skid_data[55:40];
    wire [7:0]  skid_col = skid_data[39:32];
    wire [31:0] skid_mask = skid_data[31:0];

    // Count mask bits in bytes
    function [3:0] byte_count;
        input [7:0] value;
        reg [1:0] pair0;
        reg [1:0] pair1;
        reg [1:0] pair2;
        reg [1:0] pair3;
        begin
            pair0 = {1'b0, value[0]} + {1'b0, value[1]};
            pair1 = {1'b0, value[2]} + {1'b0, value[3]};
            pair2 = {1'b0, value[4]} + {1'b0, value[5]};
            pair3 = {1'b0, value[6]} + {1'b0, value[7]};
            byte_count = ({2'b00, pair0} + {2'b00, pair1}) + ({2'b00, pair2} + {2'b00, pair3});
        end
    endfunction

    // Detect a mask with exactly one bit set
    function one_bit;
        input [31:0] value;
        reg [31:0] below;
        integer n;
        begin
            below = 32'd0;
            for (n = 1; n < 32; n = n + 1) begin
                below[n] = below[n-1] | value[n-1];
            end
            one_bit = (|value) & ~(|(value & below));
        end
    endfunction

    // Encode the index of a single mask bit
    function [4:0] bit_index;
        input [31:0] value;
        integer n;
        begin
            bit_index = 5'd0;
            for (n = 0; n < 32; n = n + 1) begin
                bit_index = bit_index | (value[n] ? n[4:0] : 5'd0);
            end
        end
    endfunction

    // Bound the neighbour window
    wire [16:0] row_plus = {1'b0, skid_row} + {13'd0, cfg_row_distance};
    wire [16:0] row_minus = {1'b0, skid_row} - {13'd0, cfg_row_distance};
    wire [8:0]  col_plus = {1'b0, skid_col} + {5'd0, cfg_col_distance};
    wire [8:0]  col_minus = {1'b0, skid_col} - {5'd0, cfg_col_distance};

    wire skid_one_bit = one_bit(skid_mask);

    // Register the first stage
    reg        first_valid;
    reg        first_single;
    reg [7:0]  first_die;
    reg [15:0] first_row;
    reg [7:0]  first_col;
    reg [3:0]  first_byte_count [0:3];
    reg [4:0]  first_bit;
    reg [15:0] first_row_low;
    reg [15:0] first_row_high;
    reg [7:0]  first_col_low;
    reg [7:0]  first_col_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_single <= 1'b0;
        end else begin
            first_valid <= skid_pop & (|skid_mask);
            first_single <= skid_pop & skid_one_bit;
        end
    end

    // Gate the first stage on a record leaving the skid buffer
    wire first_clk;

    fbc_clk_gate u_gate_first (
        .clk         (clk),
        .enable      (skid_pop),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        first_die <= skid_die;
        first_row <= skid_row;
        first_col <= skid_col;
        first_byte_count[0] <= byte_count(skid_mask[7:0]);
        first_byte_count[1] <= byte_count(skid_mask[15:8]);
        first_byte_count[2] <= byte_count(skid_mask[23:16]);
        first_byte_count[3] <= byte_count(skid_mask[31:24]);
        first_bit <= bit_index(skid_mask);
        first_row_low <= row_minus[16] ? 16'd0 : row_minus[15:0];
        first_row_high <= row_plus[16] ? 16'hffff : row_plus[15:0];
        first_col_low <= col_minus[8] ? 8'd0 : col_minus[7:0];
        first_col_high <= col_plus[8] ? 8'hff : col_plus[7:0];
    end

    // Sum the fail count
    wire [4:0] low_half = {1'b0, first_byte_count[0]} + {1'b0, first_byte_count[1]};
    wire [4:0] high_half = {1'b0, first_byte_count[2]} + {1'b0, first_byte_count[3]};
    wire [5:0] first_count = {1'b0, low_half} + {1'b0, high_half};

    // Merge fails on row and column lines
    wire [3:0]  row_held;
    wire [3:0]  col_held;
    wire        row_evict_credit;
    wire        col_evict_credit;
    wire        merge_drain;
    wire        merge_age_hold;
    wire        row_probe_hit;
    wire        col_probe_hit;
    wire        row_idle;
    wire        col_idle;
    wire [23:0] row_key;
    wire [15:0] col_key;
    reg  [40:0] decide_cell;

    fbc_lane_merge #(
        .KEY_WIDTH(24)
    ) u_row_merge (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .now(now),
        .cfg_age(cfg_age),
        .cfg_line_min(cfg_line_min),
        .in_valid(first_valid),
        .in_key({first_die, first_row}),
        .in_count(first_count),
        .evict_credit(row_evict_credit),
        .age_hold(merge_age_hold),
        .drain(merge_drain),
        .probe_key(decide_cell[40:17]),
        .probe_hit(row_probe_hit),
        .bank_tick(bank_tick),
        .upd_valid(row_upd_valid),
        .upd_key(row_key),
        .upd_count(row_upd_count),
        .upd_ready(row_upd_ready),
        .held(row_held),
        .idle(row_idle)
    );

    fbc_lane_merge #(
        .KEY_WIDTH(16)
    ) u_col_merge (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .now(now),
        .cfg_age(cfg_age),
        .cfg_line_min(cfg_line_min),
        .in_valid(first_valid),
        .in_key({first_die, first_col}),
        .in_count(first_count),
        .evict_credit(col_evict_credit),
        .age_hold(merge_age_hold),
        .drain(merge_drain),
        .probe_key({decide_cell[40:33], decide_cell[16:9]}),
        .probe_hit(col_probe_hit),
        .bank_tick(bank_tick),
        .upd_valid(col_upd_valid),
        .upd_key(col_key),
        .upd_count(col_upd_count),
        .upd_ready(col_upd_ready),
        .held(col_held),
        .idle(col_idle)
    );

    assign row_upd_die = row_key[23:16];
    assign row_upd_row = row_key[15:0];
    assign col_upd_die = col_key[15:8];
    assign col_upd_col = col_key[7:0];

    // Keep the window of single-cell fails
    wire        leave_valid;
    wire [40:0] leave_cell;
    wire        enter_pending;
    wire        window_idle;
    wire        leave_credit;
    wire        tail_due;
    wire        window_drain;

    // Drain the window only once every record taken has entered it
    // Records still in the skid buffer when the flush starts must meet the open lines and the window first.
    assign window_drain = lane_drain & ~skid_valid & ~first_valid;

    fbc_lane_window u_window (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .now(now),
        .cfg_age(cfg_age),
        .in_valid(first_single),
        .in_die(first_die),
        .in_row(first_row),
        .in_col(first_col),
        .in_bit(first_bit),
        .in_row_low(first_row_low),
        .in_row_high(first_row_high),
        .in_col_low(first_col_low),
        .in_col_high(first_col_high),
        .leave_credit(leave_credit),
        .drain(window_drain),
        .leave_valid(leave_valid),
        .leave_cell(leave_cell),
        .tail_due(tail_due),
        .enter_pending(enter_pending),
        .idle(window_idle)
    );

    // Reserve room for every record in flight
    // Each record in the pipeline may still produce one update of each kind
    // and one cell event, so the skid buffer releases a record only when all
    // of them fit. A cell that a line covers frees its place once decided.
    reg        decide_valid;
    reg        final_valid;
    reg        final_drop;
    wire [2:0] cell_count;
    wire       final_event = final_valid & ~final_drop;

    wire [4:0] row_reserved = {1'b0, row_held} + {4'd0, first_valid};
    wire [4:0] col_reserved = {1'b0, col_held} + {4'd0, first_valid};
    wire [3:0] cell_reserved = {1'b0, cell_count} + {3'd0, final_event} + {3'd0, decide_valid} + {3'd0, enter_pending} + {3'd0, first_single};

    // Keep the last free cell slot for a window cell that is due
    // A record taken ahead of it would hold the cell in the window for as long as records come.
    wire row_room = (row_reserved < UPDATE_DEPTH);
    wire col_room = (col_reserved < UPDATE_DEPTH);
    wire cell_room = ((cell_reserved + {3'd0, tail_due}) < CELL_DEPTH);

    assign skid_pop = skid_valid & row_room & col_room & cell_room;

    assign row_evict_credit = (row_reserved + {4'd0, skid_pop}) < UPDATE_DEPTH;
    assign col_evict_credit = (col_reserved + {4'd0, skid_pop}) < UPDATE_DEPTH;
    assign leave_credit = (cell_reserved + {3'd0, skid_pop}) < CELL_DEPTH;

    // Evict merge entries only after the window has drained
    // A cell is decided against the open lines, so the lines must stay open
    // until every cell of the window has been decided.
    wire cells_clear = ~skid_valid & ~first_valid & window_idle & ~decide_valid & ~final_valid;

    assign merge_drain = lane_drain & cells_clear;

    // Hold the merge entries' age eviction while a window cell is due or a flush runs
    // Such a cell waits in the window while the cell-event queue is full, and must still meet the lines
    // that were open when it became due.
    assign merge_age_hold = lane_drain | tail_due;

    // Decide each leaving cell against the open lines
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) decide_valid <= 1'b0;
        else decide_valid <= leave_valid;
    end

    // Gate the decide stage on a leaving cell
    wire decide_clk;

    fbc_clk_gate u_gate_decide (
        .clk         (clk),
        .enable      (leave_valid),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always @(posedge decide_clk) begin
        decide_cell <= leave_cell;
    end

    reg        final_clustered;
    reg [40:0] final_cell;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) final_valid <= 1'b0;
        else final_valid <= decide_valid;
    end

    // Gate the final stage on a decided cell
    wire final_clk;

    fbc_clk_gate u_gate_final (
        .clk         (clk),
        .enable      (decide_valid),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) final_drop <= 1'b0;
        else final_drop <= row_probe_hit | col_probe_hit;
    end

    always @(posedge final_clk) begin
        final_cell <= decide_cell;
        final_clustered <= (decide_cell[3:0] >= cfg_cluster_count);
    end

    // Queue cell events toward the classifier
    wire cell_push = final_event;
    wire cell_pop = list_tick & cell_valid & cell_ready;

    fbc_lane_queue #(
        .WIDTH(48),
        .DEPTH(CELL_DEPTH),
        .COUNT_WIDTH(3)
    ) u_cell (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(cell_push),
        .push_data({final_cell[40:4], final_clustered, final_cell[3:0], 6'd0}),
        .pop(cell_pop),
        .head_valid(cell_valid),
        .head_data(cell_data),
        .count(cell_count)
    );

    // Report idle once nothing is held
    wire nothing_held = ~skid_valid & ~first_valid & row_idle & col_idle & window_idle & ~decide_valid & ~final_valid & ~cell_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) lane_idle <= 1'b1;
        else lane_idle <= nothing_held & ~take;
    end

endmodule
