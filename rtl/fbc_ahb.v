// AHB-Lite register fabric
module fbc_ahb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_irq,
    output reg         cfg_req,
    output reg  [3:0]  cfg_addr,
    output reg  [31:0] cfg_data,
    input  wire        cfg_ack,
    output reg         rd_req,
    output reg  [15:0] rd_addr,
    input  wire        rd_ack,
    input  wire [31:0] rd_data,
    input  wire        rd_error,
    input  wire        core_in_reset,
    input  wire        core_ready,
    input  wire        flush_busy,
    input  wire        reload_request
);

    localparam [31:0] BLOCK_ID = 32'h46424302;

    localparam [3:0] ADDR_RELOAD_START = 4'd8;
    localparam [3:0] ADDR_RELOAD_END   = 4'd9;
    localparam [3:0] ADDR_FLUSH        = 4'd10;

    localparam [3:0] REG_ID            = 4'd0;
    localparam [3:0] REG_CTRL          = 4'd1;
    localparam [3:0] REG_STATUS        = 4'd2;
    localparam [3:0] REG_IRQ_STATUS    = 4'd3;
    localparam [3:0] REG_IRQ_ENABLE    = 4'd4;
    localparam [3:0] REG_ROW_THRESH    = 4'd8;
    localparam [3:0] REG_COL_THRESH    = 4'd9;
    localparam [3:0] REG_CLUSTER       = 4'd10;
    localparam [3:0] REG_AGE           = 4'd11;
    localparam [3:0] REG_LINE_MIN      = 4'd12;
    localparam [3:0] REG_LIST_TIMEOUT  = 4'd13;
    localparam [3:0] REG_RECORD_ENABLE = 4'd14;

    // Register file
    reg [2:0]  irq_status;
    reg [2:0]  irq_enable;
    reg [11:0] row_thresh;
    reg [11:0] col_thresh;
    reg [3:0]  cluster_count;
    reg [3:0]  row_distance;
    reg [3:0]  col_distance;
    reg [15:0] age;
    reg [7:0]  line_min;
    reg [15:0] list_timeout;
    reg [2:0]  record_enable;

    // Bus and transfer state
    reg        write_pending;
    reg [3:0]  write_index;
    reg        read_active;
    reg        error_first;
    reg [6:0]  dirty;
    reg        reload_active;
    reg [3:0]  reload_step;
    reg        reload_ending;
    reg        flush_send;
    reg        flush_wire;
    reg        flush_wait;
    reg        flush_view_last;
    reg        core_ready_last;
    reg        core_reset_last;

    wire cfg_ack_seen;
    wire rd_ack_seen;
    wire core_in_reset_seen;
    wire core_ready_seen;
    wire flush_busy_seen;
    wire reload_request_seen;
    wire reload_busy_view;
    wire core_ready_view;

    wire        transfer;
    wire        core_address;
    wire        local_address;
    wire        start_core_read;
    wire        start_local_read;
    wire        start_local_write;
    wire [15:0] write_select;
    wire        flush_view;
    wire        start_flush;
    wire        flush_withdraw;
    wire [2:0]  irq_event;
    wire [2:0]  irq_status_next;
    wire [2:0]  irq_enable_next;
    wire [11:0] row_thresh_next;
    wire [11:0] col_thresh_next;
    wire [3:0]  cluster_count_next;
    wire [3:0]  row_distance_next;
    wire [3:0]  col_distance_next;
    wire [15:0] age_next;
    wire [7:0]  line_min_next;
    wire [15:0] list_timeout_next;
    wire [2:0]  record_enable_next;
    wire [31:0] status_word;
    wire [31:0] ctrl_word;
    reg  [31:0] local_word;
    wire [6:0]  written;
    wire        cfg_free;
    wire        reload_begin;
    wire        send_reload;
    reg         fabric_running;
    wire        send_flush;
    wire        send_dirty;
    wire [2:0]  dirty_index;
    wire [6:0]  dirty_clear;
    reg  [31:0] config_word;
    reg  [2:0]  config_index;

    // Synchronize the core side
    fbc_sync #(
        .WIDTH (1)
    ) u_sync_cfg_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_rd_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_ack),
        .q     (rd_ack_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_core_in_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_in_reset),
        .q     (core_in_reset_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_core_ready (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_flush_busy (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flush_busy),
        .q     (flush_busy_seen)
    );

    fbc_sync #(
        .WIDTH (1)
    ) u_sync_reload_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reload_request),
        .q     (reload_request_seen)
    );

    // Decode the address phase
    assign transfer          = ahb_hsel & ahb_htrans[1] & ahb_hready & ~read_active;
    assign core_address      = ahb_haddr[15] | (ahb_haddr[15:4] == 12'h400);
    assign local_address     = ahb_haddr[15:6] == 10'd0;
    assign start_core_read   = transfer & ~ahb_hwrite & core_address;
    assign start_local_read  = transfer & ~ahb_hwrite & ~core_address;
    assign start_local_write = transfer & ahb_hwrite & local_address;

    // Apply the write of the current data phase
    assign write_select = write_pending ? (16'd1 << write_index) : 16'd0;

    assign flush_view  = flush_send | flush_wire | flush_wait | flush_busy_seen;
    assign start_flush = write_select[REG_CTRL] & ahb_hwdata[0] & ~flush_view;

    // Show the core ready only once the fabric's own reload has ended
    // After a fabric reset alone the synchronizer passes the core's old core_ready before the reload reaches
    // the core, and the core's new level can arrive with the reload's last acknowledge, before RELOAD_BUSY falls.
    assign reload_busy_view = reload_request_seen | reload_active | reload_ending;
    assign core_ready_view  = core_ready_seen & ~reload_busy_view;

    assign irq_event       = {core_in_reset_seen & ~core_reset_last, core_ready_view & ~core_ready_last,
                              flush_view_last & ~flush_view};
    assign irq_status_next = irq_event | (irq_status & ~(write_select[REG_IRQ_STATUS] ? ahb_hwdata[2:0] : 3'b000));
    assign irq_enable_next = write_select[REG_IRQ_ENABLE] ? ahb_hwdata[2:0] : irq_enable;

    assign row_thresh_next    = write_select[REG_ROW_THRESH]    ? ahb_hwdata[11:0]  : row_thresh;
    assign col_thresh_next    = write_select[REG_COL_THRESH]    ? ahb_hwdata[11:0]  : col_thresh;
    assign cluster_count_next = write_select[REG_CLUSTER]       ? ahb_hwdata[3:0]   : cluster_count;
    assign row_distance_next  = write_select[REG_CLUSTER]       ? ahb_hwdata[11:8]  : row_distance;
    assign col_distance_next  = write_select[REG_CLUSTER]       ? ahb_hwdata[19:16] : col_distance;
    assign age_next           = write_select[REG_AGE]           ? ahb_hwdata[15:0]  : age;
    assign line_min_next      = write_select[REG_LINE_MIN]      ? ahb_hwdata[7:0]   : line_min;
    assign list_timeout_next  = write_select[REG_LIST_TIMEOUT]  ? ahb_hwdata[15:0]  : list_timeout;
    assign record_enable_next = write_select[REG_RECORD_ENABLE] ? ahb_hwdata[2:0]   : record_enable;

    assign written = write_select[14:8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status      <= 3'b000;
            irq_enable      <= 3'b000;
            row_thresh      <= 12'd64;
            col_thresh      <= 12'd64;
            cluster_count   <= 4'd2;
            row_distance    <= 4'd2;
            col_distance    <= 4'd2;
            age             <= 16'd2048;
            line_min        <= 8'd4;
            list_timeout    <= 16'd4096;
            record_enable   <= 3'd7;
            ahb_irq         <= 1'b0;
            flush_view_last <= 1'b0;
            core_ready_last <= 1'b0;
            core_reset_last <= 1'b0;
        end else begin
            irq_status      <= irq_status_next;
            irq_enable      <= irq_enable_next;
            row_thresh      <= row_thresh_next;
            col_thresh      <= col_thresh_next;
            cluster_count   <= cluster_count_next;
            row_distance    <= row_distance_next;
            col_distance    <= col_distance_next;
            age             <= age_next;
            line_min        <= line_min_next;
            list_timeout    <= list_timeout_next;
            record_enable   <= record_enable_next;
            ahb_irq         <= |(irq_status_next & irq_enable_next);
            flush_view_last <= flush_view;
            core_ready_last <= core_ready_view;
            core_reset_last <= core_in_reset_seen;
        end
    end

    // Read the local registers as they stand after this edge
    assign ctrl_word   = {31'd0, flush_view | start_flush};
    assign status_word = {28'd0, core_in_reset_seen, reload_busy_view, flush_busy_seen, core_ready_view};

    always @(*) begin
        local_word = 32'd0;
        if (local_address) begin
            case (ahb_haddr[5:2])
                REG_ID:            local_word = BLOCK_ID;
                REG_CTRL:          local_word = ctrl_word;
                REG_STATUS:        local_word = status_word;
                REG_IRQ_STATUS:    local_word = {29'd0, irq_status_next};
                REG_IRQ_ENABLE:    local_word = {29'd0, irq_enable_next};
                REG_ROW_THRESH:    local_word = {20'd0, row_thresh_next};
                REG_COL_THRESH:    local_word = {20'd0, col_thresh_next};
                REG_CLUSTER:       local_word = {12'd0, col_distance_next, 4'd0, row_distance_next, 4'd0, cluster_count_next};
                REG_AGE:           local_word = {16'd0, age_next};
                REG_LINE_MIN:      local_word = {24'd0, line_min_next};
                REG_LIST_TIMEOUT:  local_word = {16'd0, list_timeout_next};
                REG_RECORD_ENABLE: local_word = {29'd0, record_enable_next};
                default:           local_word = 32'd0;
            endcase
        end
    end

    // Drive the bus response
    // hreadyout, hresp and hrdata for the data phase are decided here from the raw
    // address-phase inputs, so that local accesses and idle cycles never wait.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            write_pending <= 1'b0;
            write_index   <= 4'd0;
            read_active   <= 1'b0;
            error_first   <= 1'b0;
            rd_req        <= 1'b0;
        end else if (read_active) begin
            if (error_first) begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp     <= 1'b1;
                error_first   <= 1'b0;
                read_active   <= 1'b0;
            end else if (core_in_reset_seen | (rd_req & rd_ack_seen & rd_error)) begin
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b1;
                error_first   <= 1'b1;
                rd_req        <= 1'b0;
            end else if (rd_req & rd_ack_seen) begin
                ahb_hreadyout <= 1'b1;
                ahb_hresp     <= 1'b0;
                read_active   <= 1'b0;
                rd_req        <= 1'b0;
            end else if (!rd_req & !rd_ack_seen) begin
                rd_req <= 1'b1;
            end
        end else begin
            ahb_hresp     <= 1'b0;
            ahb_hreadyout <= ~start_core_read;
            read_active   <= start_core_read;
            write_pending <= start_local_write;
            if (start_local_write) begin
                write_index <= ahb_haddr[5:2];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (start_local_read) begin
            ahb_hrdata <= local_word;
        end else if (read_active & ~error_first & ~core_in_reset_seen & rd_req & rd_ack_seen) begin
            ahb_hrdata <= rd_error ? 32'd0 : rd_data;
        end
    end

    // Hold the core read address
    always @(posedge clk) begin
        if (start_core_read) begin
            rd_addr <= ahb_haddr;
        end
    end

    // Withdraw a flush word that meets a core reset
    // The reset clears the core's acknowledge, so the core would load the word again after the reset, even if it
    // had begun the flush. The word is sent again once the core is seen out of reset. The 200 ns minimum reset
    // keeps the core in reset until the request has fallen.
    assign flush_withdraw = flush_wire & core_in_reset_seen;

    // Track the flush request until the core shows it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_send <= 1'b0;
            flush_wire <= 1'b0;
            flush_wait <= 1'b0;
        end else begin
            if (start_flush | flush_withdraw) begin
                flush_send <= 1'b1;
            end else if (send_flush) begin
                flush_send <= 1'b0;
            end

            if (send_flush) begin
                flush_wire <= 1'b1;
            end else if (cfg_ack_seen | flush_withdraw) begin
                flush_wire <= 1'b0;
            end

            if (send_flush) begin
                flush_wait <= 1'b1;
            end else if (flush_busy_seen | core_in_reset_seen) begin
                flush_wait <= 1'b0;
            end
        end
    end

    // Pick the next configuration word
    // A reload comes first, then a flush, then the lowest marked register.
    assign cfg_free     = ~cfg_req & ~cfg_ack_seen & fabric_running;
    assign reload_begin = reload_request_seen & ~reload_active & ~reload_ending;
    assign send_reload  = cfg_free & reload_active;
    assign send_flush   = cfg_free & ~reload_active & flush_send & ~core_in_reset_seen;
    assign send_dirty   = cfg_free & ~reload_active & ~flush_send & (dirty != 7'd0);

    assign dirty_index = dirty[0] ? 3'd0 :
                         dirty[1] ? 3'd1 :
                         dirty[2] ? 3'd2 :
                         dirty[3] ? 3'd3 :
                         dirty[4] ? 3'd4 :
                         dirty[5] ? 3'd5 :
                                    3'd6;

    always @(*) begin
        config_index = send_reload ? (reload_step[2:0] - 3'd1) : dirty_index;
        case (config_index)
            3'd0:    config_word = {20'd0, row_thresh};
            3'd1:    config_word = {20'd0, col_thresh};
            3'd2:    config_word = {12'd0, col_distance, 4'd0, row_distance, 4'd0, cluster_count};
            3'd3:    config_word = {16'd0, age};
            3'd4:    config_word = {24'd0, line_min};
            3'd5:    config_word = {16'd0, list_timeout};
            default: config_word = {29'd0, record_enable};
        endcase
    end

    assign dirty_clear = (send_dirty | (send_reload & (reload_step != 4'd0) & (reload_step != 4'd8))) ?
                         (7'd1 << config_index) : 7'd0;

    // Run the configuration handshake
    // Leave the held word without reset. A transfer that a fabric reset cuts short
    // then still delivers the value that was written. No word is picked during the reset, so the held
    // word stays as it was while the core may still load it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fabric_running <= 1'b0;
        end else begin
            fabric_running <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req       <= 1'b0;
            dirty         <= 7'd0;
            reload_active <= 1'b1;
            reload_step   <= 4'd0;
            reload_ending <= 1'b0;
        end else begin
            dirty <= (dirty & ~dirty_clear) | written;

            if (send_reload | send_flush | send_dirty) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_seen | flush_withdraw) begin
                cfg_req <= 1'b0;
            end

            if (reload_begin) begin
                reload_active <= 1'b1;
                reload_step   <= 4'd0;
            end else if (send_reload) begin
                reload_step <= reload_step + 4'd1;
                if (reload_step == 4'd8) begin
                    reload_active <= 1'b0;
                    reload_ending <= 1'b1;
                end
            end else if (reload_ending & cfg_req & cfg_ack_seen) begin
                reload_ending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (send_reload) begin
            cfg_addr <= (reload_step == 4'd0) ? ADDR_RELOAD_START :
                        (reload_step == 4'd8) ? ADDR_RELOAD_END :
                                                {1'b0, config_index};
            cfg_data <= config_word;
        end else if (send_flush) begin
            cfg_addr <= ADDR_FLUSH;
            cfg_data <= 32'd0;
        end else if (send_dirty) begin
            cfg_addr <= {1'b0, config_index};
            cfg_data <= config_word;
        end
    end

endmodule
