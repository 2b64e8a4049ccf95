// Core control
module fbc_control #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               clk_core,
    input  wire               rst_sync_n,
    input  wire               test_mode,
    input  wire               list_tick,
    input  wire               cfg_req,
    input  wire [3:0]         cfg_addr,
    input  wire [31:0]        cfg_data,
    output reg                cfg_ack,
    input  wire               rd_req,
    input  wire [15:0]        rd_addr,
    output reg                rd_ack,
    output reg  [31:0]        rd_data,
    output reg                rd_error,
    output reg                core_in_reset,
    output reg                core_ready,
    output reg                flush_busy,
    output reg                reload_request,
    output reg  [11:0]        cfg_row_thresh,
    output reg  [11:0]        cfg_col_thresh,
    output reg  [3:0]         cfg_cluster_count,
    output reg  [3:0]         cfg_row_distance,
    output reg  [3:0]         cfg_col_distance,
    output reg  [15:0]        cfg_age,
    output reg  [7:0]         cfg_line_min,
    output reg  [15:0]        cfg_list_timeout,
    output reg  [2:0]         cfg_record_enable,
    output reg                lane_stop,
    output reg                lane_drain,
    input  wire [LANES-1:0]   lane_idle,
    input  wire               hash_idle,
    output reg                sweep_start,
    input  wire [7:0]         bank_idle,
    input  wire [7:0]         clear_done,
    input  wire               spill_idle,
    output reg                list_close,
    input  wire               classify_idle,
    input  wire               list_idle,
    input  wire               result_idle,
    output reg  [7:0]         rb_valid,
    output reg  [9:0]         rb_index,
    input  wire [7:0]         rb_done,
    input  wire [255:0]       rb_data,
    input  wire [2*LANES-1:0] accepted_count,
    input  wire               fault_written,
    input  wire               record_dropped,
    input  wire               spill_written
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    localparam [3:0] ADDR_RELOAD_START = 4'd8;
    localparam [3:0] ADDR_RELOAD_END   = 4'd9;
    localparam [3:0] ADDR_FLUSH        = 4'd10;

    localparam [3:0] FLUSH_IDLE       = 4'd0;
    localparam [3:0] FLUSH_STOP       = 4'd1;
    localparam [3:0] FLUSH_DRAIN      = 4'd2;
    localparam [3:0] FLUSH_QUIET      = 4'd3;
    localparam [3:0] FLUSH_SWEEP      = 4'd4;
    localparam [3:0] FLUSH_SWEEP_WAIT = 4'd5;
    localparam [3:0] FLUSH_SPILL_WAIT = 4'd6;
    localparam [3:0] FLUSH_CLOSE      = 4'd7;
    localparam [3:0] FLUSH_RESULT     = 4'd8;

    reg [3:0]  flush_state;
    reg [1:0]  dwell;
    reg        condition_seen;
    reg        reload_busy;
    reg        read_waiting;
    reg        counters_ready;
    reg [2:0]  read_bank;
    reg [31:0] stat_accepted;
    reg [31:0] stat_faults;
    reg [31:0] stat_spills;
    reg [31:0] stat_dropped;

    wire       cfg_req_seen;
    wire       rd_req_seen;
    wire       cfg_load;
    wire       rd_start;
    wire       all_clear;
    wire       flush_request;
    wire       reload_start;
    reg        step_condition;
    wire       step_done;
    wire [31:0] stat_selected;
    wire [31:0] bank_word;
    wire [31:0] accepted_total;

    function [31:0] accepted_sum;
        input [2*LANES-1:0] counts;
        integer n;
        begin
            accepted_sum = 32'd0;
            for (n = 0; n < LANES; n = n + 1) begin
                accepted_sum = accepted_sum + {30'd0, counts[2*n +: 2]};
            end
        end
    endfunction

    // Synchronize the fabric requests
    fbc_sync #(
        .WIDTH (1)
    ) u_sync_cfg_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (cfg_req_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_rd_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_req),
        .q     (rd_req_seen)
    );

    assign cfg_load      = cfg_req_seen & ~cfg_ack;
    assign flush_request = cfg_load & (cfg_addr == ADDR_FLUSH) & (flush_state == FLUSH_IDLE);
    assign reload_start  = cfg_load & (cfg_addr == ADDR_RELOAD_START);
    assign all_clear     = &clear_done;

    // Answer configuration words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack           <= 1'b0;
            cfg_row_thresh    <= 12'd64;
            cfg_col_thresh    <= 12'd64;
            cfg_cluster_count <= 4'd2;
            cfg_row_distance  <= 4'd2;
            cfg_col_distance  <= 4'd2;
            cfg_age           <= 16'd2048;
            cfg_line_min      <= 8'd4;
            cfg_list_timeout  <= 16'd4096;
            cfg_record_enable <= 3'd7;
            reload_request    <= 1'b1;
            reload_busy       <= 1'b0;
        end else begin
            if (cfg_load) begin
                cfg_ack <= 1'b1;
            end else if (!cfg_req_seen) begin
                cfg_ack <= 1'b0;
            end

            if (cfg_load) begin
                case (cfg_addr)
                    4'd0: cfg_row_thresh <= cfg_data[11:0];
                    4'd1: cfg_col_thresh <= cfg_data[11:0];
                    4'd2: begin
                        cfg_cluster_count <= cfg_data[3:0];
                        cfg_row_distance  <= cfg_data[11:8];
                        cfg_col_distance  <= cfg_data[19:16];
                    end
                    4'd3: cfg_age           <= cfg_data[15:0];
                    4'd4: cfg_line_min      <= cfg_data[7:0];
                    4'd5: cfg_list_timeout  <= cfg_data[15:0];
                    4'd6: cfg_record_enable <= cfg_data[2:0];
                    ADDR_RELOAD_START: begin
                        reload_request <= 1'b0;
                        reload_busy    <= 1'b1;
                    end
                    ADDR_RELOAD_END: reload_busy <= 1'b0;
                    default: ;
                endcase
            end
        end
    end

    // Track reset, readiness and lane stop
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_in_reset  <= 1'b1;
            core_ready     <= 1'b0;
            counters_ready <= 1'b0;
            lane_stop      <= 1'b1;
        end else begin
            core_in_reset  <= 1'b0;
            core_ready     <= all_clear & ~reload_request & ~reload_busy & ~core_in_reset;
            counters_ready <= all_clear & ~core_in_reset;
            lane_stop     <= ~core_ready | reload_start | reload_busy | reload_request | flush_request | flush_busy;
        end
    end

    // Decide each flush step
    always @(*) begin
        case (flush_state)
            FLUSH_STOP:       step_condition = all_clear;
            FLUSH_DRAIN:      step_condition = &lane_idle;
            FLUSH_QUIET:      step_condition = hash_idle & (&bank_idle);
            FLUSH_SWEEP:      step_condition = 1'b1;
            FLUSH_SWEEP_WAIT: step_condition = &bank_idle;
            FLUSH_SPILL_WAIT: step_condition = spill_idle & classify_idle;
            FLUSH_CLOSE:      step_condition = list_idle;
            FLUSH_RESULT:     step_condition = result_idle & spill_idle;
            default:          step_condition = 1'b0;
        endcase
    end

    // Each step lasts three cycles at least and needs its condition in two cycles running.
    // The idle flags come from other clocks and may lag the step's own request by a cycle.
    assign step_done = (dwell == 2'd3) & step_condition & condition_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_state    <= FLUSH_IDLE;
            flush_busy     <= 1'b0;
            dwell          <= 2'd0;
            condition_seen <= 1'b0;
            lane_drain     <= 1'b0;
            sweep_start    <= 1'b0;
            list_close     <= 1'b0;
        end else begin
            condition_seen <= step_condition;
            sweep_start    <= 1'b0;

            if (flush_request) begin
                flush_state <= FLUSH_STOP;
                flush_busy  <= 1'b1;
                dwell       <= 2'd0;
            end else if (step_done) begin
                dwell <= 2'd0;
                case (flush_state)
                    FLUSH_STOP: begin
                        flush_state <= FLUSH_DRAIN;
                        lane_drain  <= 1'b1;
                    end
                    FLUSH_DRAIN: begin
                        flush_state <= FLUSH_QUIET;
                        lane_drain  <= 1'b0;
                    end
                    FLUSH_QUIET: begin
                        flush_state <= FLUSH_SWEEP;
                        sweep_start <= 1'b1;
                    end
                    FLUSH_SWEEP:      flush_state <= FLUSH_SWEEP_WAIT;
                    FLUSH_SWEEP_WAIT: flush_state <= FLUSH_SPILL_WAIT;
                    FLUSH_SPILL_WAIT: begin
                        flush_state <= FLUSH_CLOSE;
                        list_close  <= 1'b1;
                    end
                    FLUSH_CLOSE: begin
                        flush_state <= FLUSH_RESULT;
                        list_close  <= 1'b0;
                    end
                    default: begin
                        flush_state <= FLUSH_IDLE;
                        flush_busy  <= 1'b0;
                    end
                endcase
            end else if (dwell != 2'd3) begin
                dwell <= dwell + 2'd1;
            end
        end
    end

    // Count statistics
    assign accepted_total = accepted_sum(accepted_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_accepted <= 32'd0;
            stat_faults   <= 32'd0;
            stat_spills   <= 32'd0;
            stat_dropped  <= 32'd0;
        end else begin
            stat_accepted <= stat_accepted + accepted_total;
            if (fault_written & list_tick) begin
                stat_faults <= stat_faults + 32'd1;
            end
            if (spill_written) begin
                stat_spills <= stat_spills + 32'd1;
            end
            if (record_dropped & list_tick) begin
                stat_dropped <= stat_dropped + 32'd1;
            end
        end
    end

    // Serve core reads
    // Counters are read once the clear sweep has ended, during a reload too. The answer has no reset,
    // because a core reset can meet an acknowledge that is already in the fabric's synchronizer, and the
    // fabric must then still read the answer that was given.
    assign rd_start      = rd_req_seen & ~rd_ack & ~read_waiting;
    assign stat_selected = (rd_addr[3:2] == 2'd0) ? stat_accepted :
                           (rd_addr[3:2] == 2'd1) ? stat_faults :
                           (rd_addr[3:2] == 2'd2) ? stat_spills :
                                                    stat_dropped;
    assign bank_word     = rb_data[32*read_bank +: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ack       <= 1'b0;
            read_waiting <= 1'b0;
            read_bank    <= 3'd0;
            rb_valid     <= 8'd0;
            rb_index     <= 10'd0;
        end else begin
            if (rd_start & counters_ready & rd_addr[15]) begin
                read_waiting <= 1'b1;
                read_bank    <= rd_addr[14:12];
                rb_valid     <= 8'd1 << rd_addr[14:12];
                rb_index     <= rd_addr[11:2];
            end else if (read_waiting & rb_done[read_bank]) begin
                read_waiting <= 1'b0;
                rb_valid     <= 8'd0;
            end

            if ((rd_start & ~(counters_ready & rd_addr[15])) | (read_waiting & rb_done[read_bank])) begin
                rd_ack <= 1'b1;
            end else if (!rd_req_seen) begin
                rd_ack <= 1'b0;
            end
        end
    end

    // Hold the answer while ack is high
    always @(posedge clk) begin
        if (rd_start) begin
            rd_error <= ~counters_ready;
        end

        if (rd_start & ~counters_ready) begin
            rd_data <= 32'd0;
        end else if (rd_start & ~rd_addr[15]) begin
            rd_data <= (rd_addr[15:4] == 12'h400) ? stat_selected : 32'd0;
        end else if (read_waiting & rb_done[read_bank]) begin
            rd_data <= bank_word;
        end
    end

endmodule
