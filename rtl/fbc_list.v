// Fault list builder
module fbc_list (
    input  wire        clk,
    input  wire        clk_core,
    input  wire        rst_sync_n,
    input  wire        test_mode,
    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    output reg         rec_ready,
    input  wire [15:0] cfg_list_timeout,
    input  wire        list_close,
    output wire        list_idle,
    output reg         fault_written,
    output reg         list_drain_valid,
    output reg  [63:0] list_drain_data,
    input  wire        list_drain_ready,
    output wire        listbank0_enable,
    output wire        listbank0_write_enable,
    output wire [8:0]  listbank0_address,
    output wire [63:0] listbank0_write_data,
    input  wire [63:0] listbank0_read_data,
    output wire        listbank1_enable,
    output wire        listbank1_write_enable,
    output wire [8:0]  listbank1_address,
    output wire [63:0] listbank1_write_data,
    input  wire [63:0] listbank1_read_data
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    localparam DEPTH = 10'd512;

    reg        fill_bank;
    reg [9:0]  fill_count;
    reg [15:0] fill_age;
    reg [1:0]  closed;
    reg [9:0]  closed_count0;
    reg [9:0]  closed_count1;
    reg        drain_bank;
    reg [8:0]  read_pointer;
    reg        read_pending;
    reg        read_bank;
    reg [1:0]  skid_count;
    reg        skid_head;
    reg [63:0] skid_data0;
    reg [63:0] skid_data1;

    wire        write_record;
    wire [9:0]  count_after_write;
    wire        timed_out;
    wire        close_fill;
    wire        fill_bank_next;
    wire [1:0]  closed_after_close;
    wire        draining;
    wire [9:0]  drain_count;
    wire        issue_read;
    wire        last_read;
    wire [1:0]  closed_next;
    wire [63:0] read_data;
    wire        drain_take;
    wire        out_free;
    wire        skid_push;
    wire        skid_pop;
    wire [63:0] skid_head_data;

    // Write one record per cycle into the filling bank
    assign write_record      = rec_valid & rec_ready;
    assign count_after_write = fill_count + {9'd0, write_record};

    // Close the filling bank when full, on request or on timeout
    assign timed_out  = (cfg_list_timeout != 16'd0) & (fill_count != 10'd0) & (fill_age >= cfg_list_timeout);
    assign close_fill = (count_after_write == DEPTH) |
                        (list_close & (count_after_write != 10'd0)) |
                        timed_out;

    assign closed_after_close = closed | ({1'b0, close_fill} << fill_bank);

    // Drain the older closed bank
    assign draining    = closed[drain_bank];
    assign drain_count = drain_bank ? closed_count1 : closed_count0;
    assign issue_read  = draining & (({1'b0, list_drain_valid} + {1'b0, skid_count} + {2'b0, read_pending}) < 3'd3);
    assign last_read   = issue_read & ({1'b0, read_pointer} == drain_count - 10'd1);

    assign closed_next = closed_after_close & ~({1'b0, last_read} << drain_bank);

    // Move to the other bank once it is free
    assign fill_bank_next = (closed_next[fill_bank] & ~closed_next[~fill_bank]) ? ~fill_bank : fill_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank     <= 1'b0;
            fill_count    <= 10'd0;
            fill_age      <= 16'd0;
            closed        <= 2'b00;
            closed_count0 <= 10'd0;
            closed_count1 <= 10'd0;
            drain_bank    <= 1'b0;
            read_pointer  <= 9'd0;
            rec_ready     <= 1'b0;
            fault_written <= 1'b0;
        end else begin
            fault_written <= write_record;
            closed        <= closed_next;
            fill_bank     <= fill_bank_next;
            rec_ready     <= ~closed_next[fill_bank_next];

            // Count the filling bank and its age
            // Start the age at one with the first record, to close the bank
            // cfg_list_timeout cycles after that record.
            if (close_fill) begin
                fill_count <= 10'd0;
                fill_age   <= 16'd0;
            end else begin
                fill_count <= count_after_write;
                if (fill_count == 10'd0) begin
                    fill_age <= {15'd0, write_record};
                end else if (fill_age != 16'hFFFF) begin
                    fill_age <= fill_age + 16'd1;
                end
            end

            // Keep the size of each closed bank
            if (close_fill & ~fill_bank) begin
                closed_count0 <= count_after_write;
            end
            if (close_fill & fill_bank) begin
                closed_count1 <= count_after_write;
            end

            // Step through the draining bank
            if (last_read) begin
                read_pointer <= 9'd0;
                drain_bank   <= ~drain_bank;
            end else if (issue_read) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    // Drive the list SRAMs
    assign listbank0_enable       = fill_bank ? (issue_read & ~drain_bank) : write_record;
    assign listbank0_write_enable = ~fill_bank & write_record;
    assign listbank0_address      = fill_bank ? read_pointer : fill_count[8:0];
    assign listbank0_write_data   = rec_data;
    assign listbank1_enable       = fill_bank ? write_record : (issue_read & drain_bank);
    assign listbank1_write_enable = fill_bank & write_record;
    assign listbank1_address      = fill_bank ? fill_count[8:0] : read_pointer;
    assign listbank1_write_data   = rec_data;

    // Capture the read data one cycle after the read
    assign read_data = read_bank ? listbank1_read_data : listbank0_read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_bank    <= 1'b0;
        end else begin
            read_pending <= issue_read;
            read_bank    <= drain_bank;
        end
    end

    // Buffer the drain behind the output register
    assign drain_take     = list_drain_valid & list_drain_ready;
    assign out_free       = ~list_drain_valid | drain_take;
    assign skid_head_data = skid_head ? skid_data1 : skid_data0;
    assign skid_pop       = out_free & (skid_count != 2'd0);
    assign skid_push      = read_pending & ~(out_free & (skid_count == 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_drain_valid <= 1'b0;
            skid_count       <= 2'd0;
            skid_head        <= 1'b0;
        end else begin
            if (out_free) begin
                list_drain_valid <= (skid_count != 2'd0) | read_pending;
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_pop) begin
                skid_head <= ~skid_head;
            end
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            list_drain_data <= (skid_count != 2'd0) ? skid_head_data : read_data;
        end
        if (skid_push & (skid_head ^ (skid_count == 2'd1))) begin
            skid_data1 <= read_data;
        end
        if (skid_push & ~(skid_head ^ (skid_count == 2'd1))) begin
            skid_data0 <= read_data;
        end
    end

    assign list_idle = (closed == 2'b00) & (fill_count == 10'd0) & ~read_pending &
                       ~list_drain_valid & (skid_count == 2'd0);

endmodule
