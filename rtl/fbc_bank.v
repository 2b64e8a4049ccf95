// Counter bank pipeline
module fbc_bank #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        clk_core,
    input  wire        rst_sync_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] cfg_thresh,
    input  wire        upd_valid,
    input  wire [9:0]  upd_index,
    input  wire [11:0] upd_tag,
    input  wire [7:0]  upd_count,
    output wire        upd_ready,
    input  wire        rb_valid,
    input  wire [9:0]  rb_index,
    output reg         rb_done,
    output reg  [31:0] rb_data,
    input  wire        sweep_start,
    output wire        bank_idle,
    output reg         clear_done,
    output wire        evt_valid,
    output wire [63:0] evt_data,
    input  wire        evt_ready,
    output wire        sram_read_enable,
    output wire [9:0]  sram_read_address,
    input  wire [31:0] sram_read_data,
    output wire        sram_write_enable,
    output wire [9:0]  sram_write_address,
    output wire [31:0] sram_write_data
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    localparam [1:0] KIND_UPDATE = 2'd0;
    localparam [1:0] KIND_READBACK = 2'd1;
    localparam [1:0] KIND_SWEEP = 2'd2;
    localparam [1:0] KIND_CLEAR = 2'd3;

    localparam ROW_BANK = (BANK < 4);
    localparam [3:0] SOURCE = BANK[3:0];
    localparam [1:0] BANK_SELECT = BANK[1:0];
    localparam [3:0] TYPE_LINE = ROW_BANK ? 4'd3 : 4'd4;
    localparam [3:0] TYPE_SPILL = ROW_BANK ? 4'd5 : 4'd6;
    localparam KEY_WIDTH = ROW_BANK ? 24 : 16;
    localparam ENTRY_WIDTH = KEY_WIDTH + 15;

    reg        s1_valid;
    reg  [1:0] s1_kind;
    reg  [9:0] s1_index;
    reg [11:0] s1_tag;
    reg  [7:0] s1_count;

    reg        s2_valid;
    reg  [1:0] s2_kind;
    reg  [9:0] s2_index;
    reg [11:0] s2_tag;
    reg  [7:0] s2_count;

    reg [31:0] read_word;

    reg        f1_valid;
    reg  [9:0] f1_index;
    reg [25:0] f1_word;
    reg        f2_valid;
    reg  [9:0] f2_index;
    reg [25:0] f2_word;

    reg        clear_active;
    reg        sweep_active;
    reg  [9:0] sweep_index;
    reg        readback_busy;

    reg  [3:0] queue_count;
    reg  [2:0] queue_write_pointer;
    reg  [2:0] queue_read_pointer;

    // Count event entries held or reserved by the two stages
    wire [1:0] s1_reserve = !s1_valid ? 2'd0 : (s1_kind == KIND_UPDATE) ? 2'd2 : (s1_kind == KIND_SWEEP) ? 2'd1 : 2'd0;
    wire [1:0] s2_reserve = !s2_valid ? 2'd0 : (s2_kind == KIND_UPDATE) ? 2'd2 : (s2_kind == KIND_SWEEP) ? 2'd1 : 2'd0;
    wire [3:0] entries_committed = queue_count + {2'b0, s1_reserve} + {2'b0, s2_reserve};
    wire       room_for_sweep = entries_committed <= 4'd7;
    wire       room_for_update = entries_committed <= 4'd6;

    // Select the issue by priority
    // Readbacks reserve no event entry, so that a blocked result port cannot hold up a bus read.
    wire issue_readback = rb_valid & ~readback_busy;
    wire issue_clear = ~issue_readback & clear_active;
    wire issue_sweep = ~issue_readback & ~clear_active & sweep_active & room_for_sweep;
    wire issue_update = ~issue_readback & ~clear_active & ~sweep_active & clear_done & upd_valid & room_for_update;
    wire issue_any = issue_readback | issue_clear | issue_sweep | issue_update;

    assign upd_ready = issue_update;

    reg [1:0] issue_kind;
    reg [9:0] issue_index;

    always @(*) begin
        if (issue_readback) begin
            issue_kind = KIND_READBACK;
            issue_index = rb_index;
        end else if (clear_active) begin
            issue_kind = KIND_CLEAR;
            issue_index = sweep_index;
        end else if (sweep_active) begin
            issue_kind = KIND_SWEEP;
            issue_index = sweep_index;
        end else begin
            issue_kind = KIND_UPDATE;
            issue_index = upd_index;
        end
    end

    // Drive port A straight from the issue selection
    assign sram_read_enable = issue_readback | issue_sweep | issue_update;
    assign sram_read_address = issue_index;

    // Track the clear and flush sweeps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            sweep_active <= 1'b0;
        end else begin
            if (issue_clear && sweep_index == 10'd1023) begin
                clear_active <= 1'b0;
            end
            if (sweep_active) begin
                if (issue_sweep && sweep_index == 10'd1023) begin
                    sweep_active <= 1'b0;
                end
            end else if (sweep_start) begin
                sweep_active <= 1'b1;
            end
        end
    end

    // Step the sweep index
    // Both sweeps share one index, which wraps to 0 when the clear sweep ends.
    wire clk_sweep;

    fbc_clk_gate u_gate_sweep (
        .clk         (clk),
        .enable      (issue_clear | issue_sweep),
        .test_enable (scan_en),
        .gated_clk   (clk_sweep)
    );

    always @(posedge clk_sweep or negedge rst_n) begin
        if (!rst_n) begin
            sweep_index <= 10'd0;
        end else begin
            sweep_index <= sweep_index + 10'd1;
        end
    end

    // Hold off a second issue of the same readback
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_busy <= 1'b0;
        end else if (issue_readback) begin
            readback_busy <= 1'b1;
        end else if (!rb_valid) begin
            readback_busy <= 1'b0;
        end
    end

    // Advance the stage controls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_kind <= KIND_UPDATE;
            s2_valid <= 1'b0;
            s2_kind <= KIND_UPDATE;
        end else begin
            s1_valid <= issue_any;
            s1_kind <= issue_kind;
            s2_valid <= s1_valid;
            s2_kind <= s1_kind;
        end
    end

    // Load the issue register
    wire clk_s1;

    fbc_clk_gate u_gate_s1 (
        .clk         (clk),
        .enable      (issue_any),
        .test_enable (scan_en),
        .gated_clk   (clk_s1)
    );

    always @(posedge clk_s1) begin
        s1_index <= issue_index;
        s1_tag <= upd_tag;
        s1_count <= upd_count;
    end

    // Move the issue into the update stage
    wire clk_s2;

    fbc_clk_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_s2)
    );

    always @(posedge clk_s2) begin
        s2_index <= s1_index;
        s2_tag <= s1_tag;
        s2_count <= s1_count;
    end

    // Capture the SRAM word
    // The read register takes A_DOUT with no logic in front, because the access leaves under 1 ns of the period.
    // Its clock runs only after an issue, since A_DOUT changes only at a read and every read enters s1. It also
    // runs until the clear sweep ends, to keep the load of a read whose s1 entry a reset has cleared.
    wire clk_read;

    fbc_clk_gate u_gate_read (
        .clk         (clk),
        .enable      (s1_valid | ~clear_done),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always @(posedge clk_read) begin
        read_word <= sram_read_data;
    end

    // Forward the words written at the last two edges
    // F2 covers a read that met a write to the same address at one edge, which the macro does not resolve.
    wire f1_match = f1_valid & (f1_index == s2_index);
    wire f2_match = f2_valid & (f2_index == s2_index);
    wire [31:0] stored_word = f1_match ? {f1_word, 6'b0} : f2_match ? {f2_word, 6'b0} : read_word;

    wire        stored_valid = stored_word[31];
    wire [11:0] stored_tag = stored_word[30:19];
    wire [11:0] stored_count = stored_word[18:7];
    wire        stored_reported = stored_word[6];

    // Add with saturation or allocate
    wire        tag_hit = stored_valid & (stored_tag == s2_tag);
    wire [12:0] count_sum = {1'b0, stored_count} + {5'b0, s2_count};
    wire [11:0] hit_count = count_sum[12] ? 12'hfff : count_sum[11:0];
    wire [11:0] new_count = tag_hit ? hit_count : {4'b0, s2_count};

    // Compare with the line threshold
    // A threshold of 0 is taken as 1.
    wire [11:0] threshold = (cfg_thresh == 12'd0) ? 12'd1 : cfg_thresh;
    wire        over_threshold = new_count >= threshold;
    wire        was_reported = tag_hit & stored_reported;
    wire        new_reported = was_reported | over_threshold;

    // Decide the events
    wire stage_update = s2_valid & (s2_kind == KIND_UPDATE);
    wire stage_sweep = s2_valid & (s2_kind == KIND_SWEEP);
    wire stage_readback = s2_valid & (s2_kind == KIND_READBACK);
    wire spill_event = (stage_update & stored_valid & ~tag_hit) | (stage_sweep & stored_valid);
    wire line_event = stage_update & over_threshold & ~was_reported;
    wire [1:0] fill_count = {1'b0, spill_event} + {1'b0, line_event};

    // Recover the line keys from the tags and the word index
    wire [11:0]          word_hash = {s2_index, BANK_SELECT};
    wire [KEY_WIDTH-1:0] spill_key;
    wire [KEY_WIDTH-1:0] update_key;

    generate
        if (ROW_BANK) begin : g_row_key
            assign spill_key = {stored_tag, word_hash ^ stored_tag};
            assign update_key = {s2_tag, word_hash ^ s2_tag};
        end else begin : g_column_key
            assign spill_key = {stored_tag[3:0], word_hash ^ {8'b0, stored_tag[3:0]}};
            assign update_key = {s2_tag[3:0], word_hash ^ {8'b0, s2_tag[3:0]}};
        end
    endgenerate

    // Pack queue entries as spill flag, key, flushed, reported and count
    wire [ENTRY_WIDTH-1:0] spill_entry = {1'b1, spill_key, stage_sweep, stored_reported, stored_count};
    wire [ENTRY_WIDTH-1:0] line_entry = {1'b0, update_key, 1'b0, 1'b0, new_count};
    wire [ENTRY_WIDTH-1:0] first_entry = spill_event ? spill_entry : line_entry;

    // Drive port B, written at the end of the update stage
    assign sram_write_enable = s2_valid & (s2_kind != KIND_READBACK);
    assign sram_write_address = s2_index;
    assign sram_write_data = stage_update ? {1'b1, s2_tag, new_count, new_reported, 6'b0} : 32'b0;

    // Remember the written word for forwarding
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
        end else begin
            f1_valid <= sram_write_enable;
            f2_valid <= f1_valid;
        end
    end

    wire clk_f1;
    wire clk_f2;

    fbc_clk_gate u_gate_f1 (
        .clk         (clk),
        .enable      (sram_write_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_f1)
    );

    always @(posedge clk_f1) begin
        f1_index <= sram_write_address;
        f1_word <= sram_write_data[31:6];
    end

    fbc_clk_gate u_gate_f2 (
        .clk         (clk),
        .enable      (f1_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_f2)
    );

    always @(posedge clk_f2) begin
        f2_index <= f1_index;
        f2_word <= f1_word;
    end

    // Return the readback word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_done <= 1'b0;
        end else begin
            rb_done <= stage_readback;
        end
    end

    wire clk_readback;

    fbc_clk_gate u_gate_readback (
        .clk         (clk),
        .enable      (stage_readback),
        .test_enable (scan_en),
        .gated_clk   (clk_readback)
    );

    always @(posedge clk_readback) begin
        rb_data <= stored_word;
    end

    // Mark the end of the clear sweep when its last word is written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_done <= 1'b0;
        end else if (s2_valid && s2_kind == KIND_CLEAR && s2_index == 10'd1023) begin
            clear_done <= 1'b1;
        end
    end

    // Write the event queue, spill first
    wire       queue_pop = evt_valid & evt_ready;
    wire [2:0] second_pointer = queue_write_pointer + 3'd1;
    wire [8*ENTRY_WIDTH-1:0] queue_entries;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            reg  [ENTRY_WIDTH-1:0] entry;
            wire        load_first = (fill_count != 2'd0) && (queue_write_pointer == slot);
            wire        load_second = fill_count[1] && (second_pointer == slot);
            wire        clk_entry;

            // Clock the entry only when it is written
            // The enable comes off the end of the update path, so it is the bank's latest gate enable.
            fbc_clk_gate u_gate (
                .clk         (clk),
                .enable      (load_first | load_second),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= load_first ? first_entry : line_entry;
            end

            assign queue_entries[ENTRY_WIDTH*slot +: ENTRY_WIDTH] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 4'd0;
            queue_write_pointer <= 3'd0;
            queue_read_pointer <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'b0, fill_count} - {3'b0, queue_pop};
            queue_write_pointer <= queue_write_pointer + {1'b0, fill_count};
            queue_read_pointer <= queue_read_pointer + {2'b0, queue_pop};
        end
    end

    // Offer the queue head as a result record
    wire [ENTRY_WIDTH-1:0] head = queue_entries[ENTRY_WIDTH*queue_read_pointer +: ENTRY_WIDTH];
    wire                   head_spill = head[ENTRY_WIDTH-1];
    wire [KEY_WIDTH-1:0]   head_key = head[KEY_WIDTH+13:14];

    assign evt_valid = queue_count != 4'd0;
    assign evt_data[63:60] = head_spill ? TYPE_SPILL : TYPE_LINE;
    assign evt_data[59:56] = SOURCE;

    generate
        if (ROW_BANK) begin : g_row_record
            assign evt_data[55:32] = head_key;
            assign evt_data[31:24] = 8'b0;
        end else begin : g_column_record
            assign evt_data[55:48] = head_key[15:8];
            assign evt_data[47:32] = 16'b0;
            assign evt_data[31:24] = head_key[7:0];
        end
    endgenerate

    assign evt_data[23:14] = 10'b0;
    assign evt_data[13:0] = head[13:0];

    // Report idle when no update or sweep is left
    wire s1_busy = s1_valid & (s1_kind != KIND_READBACK);
    wire s2_busy = s2_valid & (s2_kind != KIND_READBACK);

    assign bank_idle = ~s1_busy & ~s2_busy & ~evt_valid & ~sweep_active & ~clear_active;

endmodule
