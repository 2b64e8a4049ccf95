// Spill collector and buffer
module fbc_spill (
    input  wire         clk,
    input  wire         clk_core,
    input  wire         rst_sync_n,
    input  wire         test_mode,
    input  wire         list_tick,
    input  wire [7:0]   evt_valid,
    input  wire [511:0] evt_data,
    output wire [7:0]   evt_ready,
    output reg          line_valid,
    output reg  [63:0]  line_data,
    input  wire         line_ready,
    output reg          spill_drain_valid,
    output reg  [63:0]  spill_drain_data,
    input  wire         spill_drain_ready,
    output reg          spill_written,
    output wire         spill_idle,
    output wire         spillbuf_enable,
    output wire         spillbuf_write_enable,
    output wire [8:0]   spillbuf_address,
    output wire [63:0]  spillbuf_write_data,
    input  wire [63:0]  spillbuf_read_data
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    reg        spill_hold_valid;
    reg [63:0] spill_hold_data;
    reg        write_slot;
    reg  [9:0] buffer_count;
    reg  [8:0] buffer_write_pointer;
    reg  [8:0] buffer_read_pointer;
    reg        read_pending;
    reg        read_word_valid;
    reg [63:0] read_word;
    reg  [2:0] last_bank;

    // Accept a bank only when its record has a free register
    wire [7:0] eligible;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [3:0] record_type = evt_data[64*bank + 60 +: 4];
            wire       line_record = (record_type == 4'd3) | (record_type == 4'd4);

            assign eligible[bank] = evt_valid[bank] & (line_record ? ~line_valid : ~spill_hold_valid);
        end
    endgenerate

    // Pick the first eligible bank after the last one taken
    reg  [7:0] grant;
    reg  [2:0] winner;
    reg        found;
    integer    offset;
    reg  [2:0] candidate;

    always @(*) begin
        grant = 8'b0;
        winner = last_bank;
        found = 1'b0;
        for (offset = 1; offset <= 8; offset = offset + 1) begin
            candidate = last_bank + offset[2:0];
            if (!found && eligible[candidate]) begin
                grant[candidate] = 1'b1;
                winner = candidate;
                found = 1'b1;
            end
        end
    end

    assign evt_ready = grant;

    wire [63:0] taken_record = evt_data[64*winner +: 64];
    wire        taken_line = (taken_record[63:60] == 4'd3) | (taken_record[63:60] == 4'd4);
    wire        line_load = found & taken_line;
    wire        spill_load = found & ~taken_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_bank <= 3'd7;
        end else if (found) begin
            last_bank <= winner;
        end
    end

    // Hand line records to the classifier at a list edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else if (line_load) begin
            line_valid <= 1'b1;
        end else if (list_tick & line_ready) begin
            line_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (line_load) begin
            line_data <= taken_record;
        end
    end

    // Hold a spill record until its write slot
    wire buffer_full = buffer_count[9];
    wire buffer_write = write_slot & spill_hold_valid & ~buffer_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_hold_valid <= 1'b0;
        end else if (spill_load) begin
            spill_hold_valid <= 1'b1;
        end else if (buffer_write) begin
            spill_hold_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (spill_load) begin
            spill_hold_data <= taken_record;
        end
    end

    // Alternate write and read cycles on the single-port buffer
    // A read is issued only when the read register and the drain register can still take its word.
    wire [1:0] words_ahead = {1'b0, read_word_valid} + {1'b0, spill_drain_valid};
    wire       buffer_read = ~write_slot & (buffer_count != 10'd0) & (words_ahead != 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b1;
            buffer_count <= 10'd0;
            buffer_write_pointer <= 9'd0;
            buffer_read_pointer <= 9'd0;
            read_pending <= 1'b0;
            spill_written <= 1'b0;
        end else begin
            write_slot <= ~write_slot;
            buffer_count <= buffer_count + {9'b0, buffer_write} - {9'b0, buffer_read};
            if (buffer_write) begin
                buffer_write_pointer <= buffer_write_pointer + 9'd1;
            end
            if (buffer_read) begin
                buffer_read_pointer <= buffer_read_pointer + 9'd1;
            end
            read_pending <= buffer_read;
            spill_written <= buffer_write;
        end
    end

    assign spillbuf_enable = buffer_write | buffer_read;
    assign spillbuf_write_enable = buffer_write;
    assign spillbuf_address = buffer_write ? buffer_write_pointer : buffer_read_pointer;
    assign spillbuf_write_data = spill_hold_data;

    // Register the read data, which arrive late in the cycle after the read edge
    wire drain_load = read_word_valid & ~spill_drain_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word_valid <= 1'b0;
        end else if (read_pending) begin
            read_word_valid <= 1'b1;
        end else if (drain_load) begin
            read_word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_word <= spillbuf_read_data;
        end
    end

    // Offer the oldest record to the result stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_drain_valid <= 1'b0;
        end else if (drain_load) begin
            spill_drain_valid <= 1'b1;
        end else if (spill_drain_ready) begin
            spill_drain_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (drain_load) begin
            spill_drain_data <= read_word;
        end
    end

    assign spill_idle = ~line_valid & ~spill_hold_valid & (buffer_count == 10'd0) & ~read_pending & ~read_word_valid & ~spill_drain_valid;

endmodule
