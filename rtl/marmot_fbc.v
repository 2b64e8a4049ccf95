// Marmot-FBC top
module marmot_fbc #(
    parameter LANES = 4
) (
    input  wire                clk_fast,
    input  wire                rst_n,
    input  wire [LANES-1:0]    lane_valid,
    input  wire [64*LANES-1:0] lane_data,
    output wire [LANES-1:0]    lane_ready,
    output wire                res_valid,
    output wire [63:0]         res_data,
    input  wire                res_ready,
    input  wire                hclk,
    input  wire                ahb_hresetn,
    input  wire                ahb_hsel,
    input  wire [15:0]         ahb_haddr,
    input  wire [1:0]          ahb_htrans,
    input  wire                ahb_hwrite,
    input  wire [2:0]          ahb_hsize,
    input  wire [31:0]         ahb_hwdata,
    input  wire                ahb_hready,
    output wire                ahb_hreadyout,
    output wire                ahb_hresp,
    output wire [31:0]         ahb_hrdata,
    output wire                ahb_irq,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire [15:0]         scan_in,
    output wire [15:0]         scan_out
);

    // Clocks and resets
    wire clk_core;
    wire clk_bank;
    wire clk_list;
    wire hclk_int;
    wire bank_tick;
    wire list_tick;
    wire rst_sync_n;
    wire rst_gate_n;

    // Lanes to hash and classifier
    wire [LANES-1:0]    row_upd_valid;
    wire [8*LANES-1:0]  row_upd_die;
    wire [16*LANES-1:0] row_upd_row;
    wire [8*LANES-1:0]  row_upd_count;
    wire [LANES-1:0]    row_upd_ready;
    wire [LANES-1:0]    col_upd_valid;
    wire [8*LANES-1:0]  col_upd_die;
    wire [8*LANES-1:0]  col_upd_col;
    wire [8*LANES-1:0]  col_upd_count;
    wire [LANES-1:0]    col_upd_ready;
    wire [LANES-1:0]    cell_valid;
    wire [48*LANES-1:0] cell_data;
    wire [LANES-1:0]    cell_ready;
    wire [LANES-1:0]    lane_idle;
    wire [2*LANES-1:0]  accepted_count;

    // Hash to banks
    wire [7:0]  upd_valid;
    wire [79:0] upd_index;
    wire [95:0] upd_tag;
    wire [63:0] upd_count;
    wire [7:0]  upd_ready;
    wire        hash_idle;

    // Banks to spill collector and control
    wire [7:0]   evt_valid;
    wire [511:0] evt_data;
    wire [7:0]   evt_ready;
    wire [7:0]   bank_idle;
    wire [7:0]   clear_done;
    wire [7:0]   rb_valid;
    wire [9:0]   rb_index;
    wire [7:0]   rb_done;
    wire [255:0] rb_data;

    // Bank SRAM ports
    wire [7:0]   sram_read_enable;
    wire [79:0]  sram_read_address;
    wire [255:0] sram_read_data;
    wire [7:0]   sram_write_enable;
    wire [79:0]  sram_write_address;
    wire [255:0] sram_write_data;

    // Spill collector
    wire        line_valid;
    wire [63:0] line_data;
    wire        line_ready;
    wire        spill_drain_valid;
    wire [63:0] spill_drain_data;
    wire        spill_drain_ready;
    wire        spill_idle;
    wire        spill_written;
    wire        spillbuf_enable;
    wire        spillbuf_write_enable;
    wire [8:0]  spillbuf_address;
    wire [63:0] spillbuf_write_data;
    wire [63:0] spillbuf_read_data;

    // Classifier, list builder and result stage
    wire        rec_valid;
    wire [63:0] rec_data;
    wire        rec_ready;
    wire        record_dropped;
    wire        classify_idle;
    wire        fault_written;
    wire        list_idle;
    wire        list_drain_valid;
    wire [63:0] list_drain_data;
    wire        list_drain_ready;
    wire        result_idle;
    wire        listbank0_enable;
    wire        listbank0_write_enable;
    wire [8:0]  listbank0_address;
    wire [63:0] listbank0_write_data;
    wire [63:0] listbank0_read_data;
    wire        listbank1_enable;
    wire        listbank1_write_enable;
    wire [8:0]  listbank1_address;
    wire [63:0] listbank1_write_data;
    wire [63:0] listbank1_read_data;

    // Control outputs
    wire [11:0] cfg_row_thresh;
    wire [11:0] cfg_col_thresh;
    wire [3:0]  cfg_cluster_count;
    wire [3:0]  cfg_row_distance;
    wire [3:0]  cfg_col_distance;
    wire [15:0] cfg_age;
    wire [7:0]  cfg_line_min;
    wire [15:0] cfg_list_timeout;
    wire [2:0]  cfg_record_enable;
    wire        lane_stop;
    wire        lane_drain;
    wire        sweep_start;
    wire        list_close;

    // Fabric to core handshakes and status
    wire        cfg_req;
    wire [3:0]  cfg_addr;
    wire [31:0] cfg_data;
    wire        cfg_ack;
    wire        rd_req;
    wire [15:0] rd_addr;
    wire        rd_ack;
    wire [31:0] rd_data;
    wire        rd_error;
    wire        core_in_reset;
    wire        core_ready;
    wire        flush_busy;
    wire        reload_request;

    // Scan chains are connected by scan insertion
    assign scan_out = 16'b0;

    fbc_clkgen u_clkgen (
        .clk_fast   (clk_fast),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n),
        .test_mode  (test_mode),
        .hclk       (hclk),
        .clk_core   (clk_core),
        .clk_bank   (clk_bank),
        .clk_list   (clk_list),
        .bank_tick  (bank_tick),
        .list_tick  (list_tick),
        .hclk_int   (hclk_int)
    );

    fbc_rstgen u_rstgen (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n),
        .rst_gate_n (rst_gate_n)
    );

    // Lanes
    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            fbc_lane u_lane (
                .clk               (clk_core),
                .rst_sync_n        (rst_sync_n),
                .test_mode         (test_mode),
                .scan_en           (scan_en),
                .bank_tick         (bank_tick),
                .list_tick         (list_tick),
                .lane_valid        (lane_valid[k]),
                .lane_data         (lane_data[64*k +: 64]),
                .lane_ready        (lane_ready[k]),
                .row_upd_valid     (row_upd_valid[k]),
                .row_upd_die       (row_upd_die[8*k +: 8]),
                .row_upd_row       (row_upd_row[16*k +: 16]),
                .row_upd_count     (row_upd_count[8*k +: 8]),
                .row_upd_ready     (row_upd_ready[k]),
                .col_upd_valid     (col_upd_valid[k]),
                .col_upd_die       (col_upd_die[8*k +: 8]),
                .col_upd_col       (col_upd_col[8*k +: 8]),
                .col_upd_count     (col_upd_count[8*k +: 8]),
                .col_upd_ready     (col_upd_ready[k]),
                .cell_valid        (cell_valid[k]),
                .cell_data         (cell_data[48*k +: 48]),
                .cell_ready        (cell_ready[k]),
                .cfg_cluster_count (cfg_cluster_count),
                .cfg_row_distance  (cfg_row_distance),
                .cfg_col_distance  (cfg_col_distance),
                .cfg_age           (cfg_age),
                .cfg_line_min      (cfg_line_min),
                .lane_stop         (lane_stop),
                .lane_drain        (lane_drain),
                .lane_idle         (lane_idle[k]),
                .accepted_count    (accepted_count[2*k +: 2])
            );
        end
    endgenerate

    fbc_hash #(
        .LANES (LANES)
    ) u_hash (
        .clk           (clk_bank),
        .clk_core      (clk_core),
        .rst_sync_n    (rst_sync_n),
        .test_mode     (test_mode),
        .row_upd_valid (row_upd_valid),
        .row_upd_die   (row_upd_die),
        .row_upd_row   (row_upd_row),
        .row_upd_count (row_upd_count),
        .row_upd_ready (row_upd_ready),
        .col_upd_valid (col_upd_valid),
        .col_upd_die   (col_upd_die),
        .col_upd_col   (col_upd_col),
        .col_upd_count (col_upd_count),
        .col_upd_ready (col_upd_ready),
        .upd_valid     (upd_valid),
        .upd_index     (upd_index),
        .upd_tag       (upd_tag),
        .upd_count     (upd_count),
        .upd_ready     (upd_ready),
        .hash_idle     (hash_idle)
    );

    // Counter banks, row banks 0 to 3 and column banks 4 to 7
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            fbc_bank #(
                .BANK (b)
            ) u_bank (
                .clk                (clk_bank),
                .clk_core           (clk_core),
                .rst_sync_n         (rst_sync_n),
                .test_mode          (test_mode),
                .scan_en            (scan_en),
                .upd_valid          (upd_valid[b]),
                .upd_index          (upd_index[10*b +: 10]),
                .upd_tag            (upd_tag[12*b +: 12]),
                .upd_count          (upd_count[8*b +: 8]),
                .upd_ready          (upd_ready[b]),
                .evt_valid          (evt_valid[b]),
                .evt_data           (evt_data[64*b +: 64]),
                .evt_ready          (evt_ready[b]),
                .cfg_thresh         (b < 4 ? cfg_row_thresh : cfg_col_thresh),
                .sweep_start        (sweep_start),
                .bank_idle          (bank_idle[b]),
                .clear_done         (clear_done[b]),
                .rb_valid           (rb_valid[b]),
                .rb_index           (rb_index),
                .rb_done            (rb_done[b]),
                .rb_data            (rb_data[32*b +: 32]),
                .sram_read_enable   (sram_read_enable[b]),
                .sram_read_address  (sram_read_address[10*b +: 10]),
                .sram_read_data     (sram_read_data[32*b +: 32]),
                .sram_write_enable  (sram_write_enable[b]),
                .sram_write_address (sram_write_address[10*b +: 10]),
                .sram_write_data    (sram_write_data[32*b +: 32])
            );
        end
    endgenerate

    // Counter SRAMs, named one by one for the floorplan
    fbc_sram_2p u_rowbank0 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[0]),
        .read_address  (sram_read_address[9:0]),
        .read_data     (sram_read_data[31:0]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[0]),
        .write_address (sram_write_address[9:0]),
        .write_data    (sram_write_data[31:0])
    );

    fbc_sram_2p u_rowbank1 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[1]),
        .read_address  (sram_read_address[19:10]),
        .read_data     (sram_read_data[63:32]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[1]),
        .write_address (sram_write_address[19:10]),
        .write_data    (sram_write_data[63:32])
    );

    fbc_sram_2p u_rowbank2 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[2]),
        .read_address  (sram_read_address[29:20]),
        .read_data     (sram_read_data[95:64]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[2]),
        .write_address (sram_write_address[29:20]),
        .write_data    (sram_write_data[95:64])
    );

    fbc_sram_2p u_rowbank3 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[3]),
        .read_address  (sram_read_address[39:30]),
        .read_data     (sram_read_data[127:96]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[3]),
        .write_address (sram_write_address[39:30]),
        .write_data    (sram_write_data[127:96])
    );

    fbc_sram_2p u_colbank0 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[4]),
        .read_address  (sram_read_address[49:40]),
        .read_data     (sram_read_data[159:128]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[4]),
        .write_address (sram_write_address[49:40]),
        .write_data    (sram_write_data[159:128])
    );

    fbc_sram_2p u_colbank1 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[5]),
        .read_address  (sram_read_address[59:50]),
        .read_data     (sram_read_data[191:160]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[5]),
        .write_address (sram_write_address[59:50]),
        .write_data    (sram_write_data[191:160])
    );

    fbc_sram_2p u_colbank2 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[6]),
        .read_address  (sram_read_address[69:60]),
        .read_data     (sram_read_data[223:192]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[6]),
        .write_address (sram_write_address[69:60]),
        .write_data    (sram_write_data[223:192])
    );

    fbc_sram_2p u_colbank3 (
        .clk_a         (clk_bank),
        .read_enable   (sram_read_enable[7]),
        .read_address  (sram_read_address[79:70]),
        .read_data     (sram_read_data[255:224]),
        .clk_b         (clk_bank),
        .write_enable  (sram_write_enable[7]),
        .write_address (sram_write_address[79:70]),
        .write_data    (sram_write_data[255:224])
    );

    fbc_spill u_spill (
        .clk                   (clk_bank),
        .clk_core              (clk_core),
        .rst_sync_n            (rst_sync_n),
        .test_mode             (test_mode),
        .list_tick             (list_tick),
        .evt_valid             (evt_valid),
        .evt_data              (evt_data),
        .evt_ready             (evt_ready),
        .line_valid            (line_valid),
        .line_data             (line_data),
        .line_ready            (line_ready),
        .spill_drain_valid     (spill_drain_valid),
        .spill_drain_data      (spill_drain_data),
        .spill_drain_ready     (spill_drain_ready),
        .spill_idle            (spill_idle),
        .spill_written         (spill_written),
        .spillbuf_enable       (spillbuf_enable),
        .spillbuf_write_enable (spillbuf_write_enable),
        .spillbuf_address      (spillbuf_address),
        .spillbuf_write_data   (spillbuf_write_data),
        .spillbuf_read_data    (spillbuf_read_data)
    );

    fbc_sram_1p u_spillbuf (
        .clk          (clk_bank),
        .enable       (spillbuf_enable),
        .write_enable (spillbuf_write_enable),
        .address      (spillbuf_address),
        .write_data   (spillbuf_write_data),
        .read_data    (spillbuf_read_data)
    );

    fbc_classify #(
        .LANES (LANES)
    ) u_classify (
        .clk               (clk_list),
        .clk_core          (clk_core),
        .rst_sync_n        (rst_sync_n),
        .test_mode         (test_mode),
        .cell_valid        (cell_valid),
        .cell_data         (cell_data),
        .cell_ready        (cell_ready),
        .line_valid        (line_valid),
        .line_data         (line_data),
        .line_ready        (line_ready),
        .cfg_record_enable (cfg_record_enable),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .record_dropped    (record_dropped),
        .classify_idle     (classify_idle)
    );

    fbc_list u_list (
        .clk                    (clk_list),
        .clk_core               (clk_core),
        .rst_sync_n             (rst_sync_n),
        .test_mode              (test_mode),
        .rec_valid              (rec_valid),
        .rec_data               (rec_data),
        .rec_ready              (rec_ready),
        .cfg_list_timeout       (cfg_list_timeout),
        .list_close             (list_close),
        .list_idle              (list_idle),
        .fault_written          (fault_written),
        .list_drain_valid       (list_drain_valid),
        .list_drain_data        (list_drain_data),
        .list_drain_ready       (list_drain_ready),
        .listbank0_enable       (listbank0_enable),
        .listbank0_write_enable (listbank0_write_enable),
        .listbank0_address      (listbank0_address),
        .listbank0_write_data   (listbank0_write_data),
        .listbank0_read_data    (listbank0_read_data),
        .listbank1_enable       (listbank1_enable),
        .listbank1_write_enable (listbank1_write_enable),
        .listbank1_address      (listbank1_address),
        .listbank1_write_data   (listbank1_write_data),
        .listbank1_read_data    (listbank1_read_data)
    );

    fbc_sram_1p u_listbank0 (
        .clk          (clk_list),
        .enable       (listbank0_enable),
        .write_enable (listbank0_write_enable),
        .address      (listbank0_address),
        .write_data   (listbank0_write_data),
        .read_data    (listbank0_read_data)
    );

    fbc_sram_1p u_listbank1 (
        .clk          (clk_list),
        .enable       (listbank1_enable),
        .write_enable (listbank1_write_enable),
        .address      (listbank1_address),
        .write_data   (listbank1_write_data),
        .read_data    (listbank1_read_data)
    );

    fbc_result u_result (
        .clk               (clk_core),
        .rst_sync_n        (rst_sync_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .bank_tick         (bank_tick),
        .list_tick         (list_tick),
        .list_drain_valid  (list_drain_valid),
        .list_drain_data   (list_drain_data),
        .list_drain_ready  (list_drain_ready),
        .spill_drain_valid (spill_drain_valid),
        .spill_drain_data  (spill_drain_data),
        .spill_drain_ready (spill_drain_ready),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (res_ready),
        .result_idle       (result_idle)
    );

    fbc_ahb u_ahb (
        .clk            (hclk_int),
        .rst_n          (ahb_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_irq        (ahb_irq),
        .cfg_req        (cfg_req),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .cfg_ack        (cfg_ack),
        .rd_req         (rd_req),
        .rd_addr        (rd_addr),
        .rd_ack         (rd_ack),
        .rd_data        (rd_data),
        .rd_error       (rd_error),
        .core_in_reset  (core_in_reset),
        .core_ready     (core_ready),
        .flush_busy     (flush_busy),
        .reload_request (reload_request)
    );

    fbc_control #(
        .LANES (LANES)
    ) u_control (
        .clk               (clk_bank),
        .clk_core          (clk_core),
        .rst_sync_n        (rst_sync_n),
        .test_mode         (test_mode),
        .list_tick         (list_tick),
        .cfg_req           (cfg_req),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .cfg_ack           (cfg_ack),
        .rd_req            (rd_req),
        .rd_addr           (rd_addr),
        .rd_ack            (rd_ack),
        .rd_data           (rd_data),
        .rd_error          (rd_error),
        .core_in_reset     (core_in_reset),
        .core_ready        (core_ready),
        .flush_busy        (flush_busy),
        .reload_request    (reload_request),
        .cfg_row_thresh    (cfg_row_thresh),
        .cfg_col_thresh    (cfg_col_thresh),
        .cfg_cluster_count (cfg_cluster_count),
        .cfg_row_distance  (cfg_row_distance),
        .cfg_col_distance  (cfg_col_distance),
        .cfg_age           (cfg_age),
        .cfg_line_min      (cfg_line_min),
        .cfg_list_timeout  (cfg_list_timeout),
        .cfg_record_enable (cfg_record_enable),
        .lane_stop         (lane_stop),
        .lane_drain        (lane_drain),
        .lane_idle         (lane_idle),
        .hash_idle         (hash_idle),
        .sweep_start       (sweep_start),
        .bank_idle         (bank_idle),
        .clear_done        (clear_done),
        .spill_idle        (spill_idle),
        .list_close        (list_close),
        .classify_idle     (classify_idle),
        .list_idle         (list_idle),
        .result_idle       (result_idle),
        .rb_valid          (rb_valid),
        .rb_index          (rb_index),
        .rb_done           (rb_done),
        .rb_data           (rb_data),
        .accepted_count    (accepted_count),
        .fault_written     (fault_written),
        .record_dropped    (record_dropped),
        .spill_written     (spill_written)
    );

endmodule
