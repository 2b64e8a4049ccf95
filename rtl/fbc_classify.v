// Fault classifier
module fbc_classify #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                clk_core,
    input  wire                rst_sync_n,
    input  wire                test_mode,
    input  wire [LANES-1:0]    cell_valid,
    input  wire [48*LANES-1:0] cell_data,
    output reg  [LANES-1:0]    cell_ready,
    input  wire                line_valid,
    input  wire [63:0]         line_data,
    output reg                 line_ready,
    input  wire [2:0]          cfg_record_enable,
    output reg                 rec_valid,
    output reg  [63:0]         rec_data,
    input  wire                rec_ready,
    output reg                 record_dropped,
    output wire                classify_idle
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    localparam SOURCES = LANES + 1;

    localparam [3:0] TYPE_SINGLE  = 4'd1;
    localparam [3:0] TYPE_CLUSTER = 4'd2;

    reg [SOURCES-1:0] last_grant;
    reg               captured;
    reg               captured_line;
    reg [3:0]         captured_lane;
    reg [63:0]        captured_data;
    reg [1:0]         skid_count;
    reg               skid_head;
    reg [63:0]        skid_data0;
    reg [63:0]        skid_data1;

    wire [SOURCES-1:0] source_valid;
    wire [SOURCES-1:0] take;
    wire               take_any;
    wire [3:0]         take_lane;
    wire [47:0]        cell_taken;
    wire [63:0]        cell_record;
    wire [63:0]        record;
    wire [2:0]         kind;
    wire               keep;
    wire               push;
    wire               out_free;
    wire               skid_push;
    wire               skid_pop;
    wire               skid_tail;
    wire [63:0]        skid_head_data;
    wire [2:0]         held_next;
    wire [SOURCES-1:0] grant_next;

    function [3:0] lane_of;
        input [SOURCES-1:0] onehot;
        integer n;
        begin
            lane_of = 4'd0;
            for (n = 0; n < LANES; n = n + 1) begin
                if (onehot[n]) begin
                    lane_of = n[3:0];
                end
            end
        end
    endfunction

    function [47:0] cell_of;
        input [SOURCES-1:0]  onehot;
        input [48*LANES-1:0] data;
        integer n;
        begin
            cell_of = 48'd0;
            for (n = 0; n < LANES; n = n + 1) begin
                if (onehot[n]) begin
                    cell_of = data[48*n +: 48];
                end
            end
        end
    endfunction

    function [SOURCES-1:0] round_robin;
        input [SOURCES-1:0] requests;
        input [SOURCES-1:0] previous;
        integer n;
        integer m;
        reg found;
        begin
            round_robin = {SOURCES{1'b0}};
            found       = 1'b0;
            for (n = 0; n < SOURCES; n = n + 1) begin
                for (m = 1; m <= SOURCES; m = m + 1) begin
                    if (previous[n] && !found && requests[(n + m) % SOURCES]) begin
                        round_robin[(n + m) % SOURCES] = 1'b1;
                        found = 1'b1;
                    end
                end
            end
        end
    endfunction

    // Take the granted source at this edge
    assign source_valid = {line_valid, cell_valid};
    assign take         = source_valid & {line_ready, cell_ready};
    assign take_any     = |take;
    assign take_lane    = lane_of(take);
    assign cell_taken   = cell_of(take, cell_data);

    // Capture the raw event before any logic
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured      <= 1'b0;
            captured_line <= 1'b0;
            captured_lane <= 4'd0;
        end else begin
            captured      <= take_any;
            captured_line <= take[LANES];
            captured_lane <= take_lane;
        end
    end

    always @(posedge clk) begin
        if (take_any) begin
            captured_data <= take[LANES] ? line_data : {16'd0, cell_taken};
        end
    end

    // Format cell events, pass line records through
    assign cell_record = {
        captured_data[10] ? TYPE_CLUSTER : TYPE_SINGLE,
        captured_lane,
        captured_data[47:40],
        captured_data[39:24],
        captured_data[23:16],
        3'd0,
        captured_data[15:11],
        12'd0,
        captured_data[10] ? captured_data[9:6] : 4'd0
    };

    assign record = captured_line ? captured_data : cell_record;

    // Drop disabled kinds
    assign kind = captured_line     ? 3'b100 :
                  captured_data[10] ? 3'b010 :
                                      3'b001;
    assign keep = |(kind & cfg_record_enable);
    assign push = captured & keep;

    // Queue records behind the output register
    assign out_free       = ~rec_valid | rec_ready;
    assign skid_pop       = out_free & (skid_count != 2'd0);
    assign skid_push      = push & ~(out_free & (skid_count == 2'd0));
    assign skid_tail      = skid_head ^ (skid_count == 2'd1);
    assign skid_head_data = skid_head ? skid_data1 : skid_data0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid      <= 1'b0;
            skid_count     <= 2'd0;
            skid_head      <= 1'b0;
            record_dropped <= 1'b0;
        end else begin
            record_dropped <= captured & ~keep;
            if (out_free) begin
                rec_valid <= (skid_count != 2'd0) | push;
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_pop) begin
                skid_head <= ~skid_head;
            end
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            rec_data <= (skid_count != 2'd0) ? skid_head_data : record;
        end
        if (skid_push & skid_tail) begin
            skid_data1 <= record;
        end
        if (skid_push & ~skid_tail) begin
            skid_data0 <= record;
        end
    end

    // Grant one source for the next cycle, round robin
    // Grant only while the queue has room for every event already taken plus one more,
    // because the grant is a register and the next pop is not yet known.
    assign held_next  = {2'd0, (out_free ? ((skid_count != 2'd0) | push) : rec_valid)} +
                        {1'b0, skid_count + {1'b0, skid_push} - {1'b0, skid_pop}} +
                        {2'd0, take_any};
    assign grant_next = round_robin(source_valid, last_grant);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_ready <= {LANES{1'b0}};
            line_ready <= 1'b0;
            last_grant <= {1'b1, {LANES{1'b0}}};
        end else if (held_next <= 3'd2) begin
            {line_ready, cell_ready} <= grant_next;
            if (grant_next != {SOURCES{1'b0}}) begin
                last_grant <= grant_next;
            end
        end else begin
            {line_ready, cell_ready} <= {SOURCES{1'b0}};
        end
    end

    assign classify_idle = ~captured & ~rec_valid & (skid_count == 2'd0);

endmodule
