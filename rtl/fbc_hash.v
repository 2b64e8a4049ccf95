// Bank hash and arbiters
module fbc_hash #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 clk_core,
    input  wire                 rst_sync_n,
    input  wire                 test_mode,
    input  wire [LANES-1:0]     row_upd_valid,
    input  wire [8*LANES-1:0]   row_upd_die,
    input  wire [16*LANES-1:0]  row_upd_row,
    input  wire [8*LANES-1:0]   row_upd_count,
    output wire [LANES-1:0]     row_upd_ready,
    input  wire [LANES-1:0]     col_upd_valid,
    input  wire [8*LANES-1:0]   col_upd_die,
    input  wire [8*LANES-1:0]   col_upd_col,
    input  wire [8*LANES-1:0]   col_upd_count,
    output wire [LANES-1:0]     col_upd_ready,
    output wire [7:0]           upd_valid,
    output wire [79:0]          upd_index,
    output wire [95:0]          upd_tag,
    output wire [63:0]          upd_count,
    input  wire [7:0]           upd_ready,
    output wire                 hash_idle
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk_core),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    // Capture buffer heads, row buffers first
    wire [2*LANES-1:0]  head_valid;
    wire [6*LANES-1:0]  head_bank;
    wire [20*LANES-1:0] head_index;
    wire [24*LANES-1:0] head_tag;
    wire [16*LANES-1:0] head_count;
    wire [2*LANES-1:0]  head_pop;
    wire [2*LANES-1:0]  buffer_empty;

    wire [2*LANES-1:0]  load_valid;
    wire [2*LANES-1:0]  load_ready;
    wire [40*LANES-1:0] load_key;
    wire [16*LANES-1:0] load_count;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign load_valid[lane] = row_upd_valid[lane];
            assign load_key[24*lane +: 24] = {row_upd_die[8*lane +: 8], row_upd_row[16*lane +: 16]};
            assign load_count[8*lane +: 8] = row_upd_count[8*lane +: 8];
            assign row_upd_ready[lane] = load_ready[lane];

            assign load_valid[LANES + lane] = col_upd_valid[lane];
            assign load_key[24*LANES + 16*lane +: 16] = {col_upd_die[8*lane +: 8], col_upd_col[8*lane +: 8]};
            assign load_count[8*(LANES + lane) +: 8] = col_upd_count[8*lane +: 8];
            assign col_upd_ready[lane] = load_ready[LANES + lane];
        end
    endgenerate

    // Capture two updates per lane and kind
    genvar buffer;
    generate
        for (buffer = 0; buffer < 2*LANES; buffer = buffer + 1) begin : g_capture
            localparam WIDTH = (buffer < LANES) ? 24 : 16;
            localparam KEY_BASE = (buffer < LANES) ? 24*buffer : 24*LANES + 16*(buffer - LANES);

            reg  [1:0]       occupancy;
            reg              ready;
            reg  [WIDTH-1:0] head_key;
            reg  [7:0]       head_update_count;
            reg  [WIDTH-1:0] tail_key;
            reg  [7:0]       tail_update_count;
            wire [11:0]      hash;

            wire load = load_valid[buffer] & ready;
            wire pop = head_pop[buffer];
            wire head_load = (load & ((occupancy == 2'd0) | (occupancy == 2'd1 & pop))) | (occupancy == 2'd2 & pop);
            wire tail_load = load & (occupancy == 2'd1) & ~pop;
            wire [1:0] occupancy_next = occupancy + {1'b0, load} - {1'b0, pop};

            assign load_ready[buffer] = ready;

            // Keep ready a register, high while a second update still fits
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    occupancy <= 2'd0;
                    ready <= 1'b0;
                end else begin
                    occupancy <= occupancy_next;
                    ready <= occupancy_next != 2'd2;
                end
            end

            always @(posedge clk) begin
                if (head_load) begin
                    head_key <= (occupancy == 2'd2) ? tail_key : load_key[KEY_BASE +: WIDTH];
                    head_update_count <= (occupancy == 2'd2) ? tail_update_count : load_count[8*buffer +: 8];
                end
            end

            always @(posedge clk) begin
                if (tail_load) begin
                    tail_key <= load_key[KEY_BASE +: WIDTH];
                    tail_update_count <= load_count[8*buffer +: 8];
                end
            end

            // Fold the head key into bank, index and tag
            if (buffer < LANES) begin : g_row
                assign hash = head_key[11:0] ^ head_key[23:12];
                assign head_bank[3*buffer +: 3] = {1'b0, hash[1:0]};
                assign head_tag[12*buffer +: 12] = head_key[23:12];
            end else begin : g_column
                assign hash = head_key[11:0] ^ {8'b0, head_key[15:12]};
                assign head_bank[3*buffer +: 3] = {1'b1, hash[1:0]};
                assign head_tag[12*buffer +: 12] = {8'b0, head_key[15:12]};
            end

            assign head_index[10*buffer +: 10] = hash[11:2];
            assign head_count[8*buffer +: 8] = head_update_count;
            assign head_valid[buffer] = occupancy != 2'd0;
            assign buffer_empty[buffer] = occupancy == 2'd0;
        end
    endgenerate

    // Arbitrate round robin per bank
    wire [8*LANES-1:0] bank_grant;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam FIRST = (bank < 4) ? 0 : LANES;
            localparam integer LAST_LANE = LANES - 1;

            reg [1:0]       last_winner;
            reg [LANES-1:0] request;
            reg [LANES-1:0] grant;
            reg [1:0]       winner;
            reg [9:0]       index;
            reg [11:0]      tag;
            reg [7:0]       count;
            reg             found;
            integer         requester;
            integer         source;
            integer         offset;
            integer         candidate;

            // Collect the heads that target this bank
            always @(*) begin
                for (requester = 0; requester < LANES; requester = requester + 1) begin
                    request[requester] = head_valid[FIRST + requester] && (head_bank[3*(FIRST + requester) +: 3] == bank);
                end
            end

            // Pick the first request after the last winner
            always @(*) begin
                grant = {LANES{1'b0}};
                winner = last_winner;
                found = 1'b0;
                for (offset = 1; offset <= LANES; offset = offset + 1) begin
                    candidate = {30'b0, last_winner} + offset;
                    if (candidate >= LANES) begin
                        candidate = candidate - LANES;
                    end
                    // Wrap once more for the unused winner code, so that no index passes the request vector
                    if (candidate >= LANES) begin
                        candidate = candidate - LANES;
                    end
                    if (!found && request[candidate]) begin
                        grant[candidate] = 1'b1;
                        winner = candidate[1:0];
                        found = 1'b1;
                    end
                end
            end

            // Select the winning update
            always @(*) begin
                index = 10'b0;
                tag = 12'b0;
                count = 8'b0;
                for (source = 0; source < LANES; source = source + 1) begin
                    if (grant[source]) begin
                        index = index | head_index[10*(FIRST + source) +: 10];
                        tag = tag | head_tag[12*(FIRST + source) +: 12];
                        count = count | head_count[8*(FIRST + source) +: 8];
                    end
                end
            end

            assign upd_valid[bank] = found;
            assign upd_index[10*bank +: 10] = index;
            assign upd_tag[12*bank +: 12] = tag;
            assign upd_count[8*bank +: 8] = count;
            assign bank_grant[LANES*bank +: LANES] = grant & {LANES{upd_ready[bank]}};

            // Move the pointer when the bank takes the update
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_winner <= LAST_LANE[1:0];
                end else if (upd_ready[bank]) begin
                    last_winner <= winner;
                end
            end
        end
    endgenerate

    // Release the heads that the banks took
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pop
            assign head_pop[lane] = bank_grant[LANES*0 + lane] | bank_grant[LANES*1 + lane] | bank_grant[LANES*2 + lane] | bank_grant[LANES*3 + lane];
            assign head_pop[LANES + lane] = bank_grant[LANES*4 + lane] | bank_grant[LANES*5 + lane] | bank_grant[LANES*6 + lane] | bank_grant[LANES*7 + lane];
        end
    endgenerate

    assign hash_idle = &buffer_empty;

endmodule
