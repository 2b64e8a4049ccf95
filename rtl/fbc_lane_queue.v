// Lane shift queue
module fbc_lane_queue #(
    parameter WIDTH = 32,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3,
    parameter GATED = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire                   push,
    input  wire [WIDTH-1:0]       push_data,
    input  wire                   pop,
    output wire                   head_valid,
    output wire [WIDTH-1:0]       head_data,
    output reg  [COUNT_WIDTH-1:0] count
);

    reg  [DEPTH-1:0] valid;
    // Waive the lint note on entry, because each element has one driver on its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    reg  [WIDTH-1:0] entry [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */
    wire [DEPTH-1:0] valid_shifted;
    wire [DEPTH-1:0] kept;
    wire [DEPTH-1:0] write_here;

    assign head_valid = valid[0];
    assign head_data = entry[0];

    // Shift down on a pop
    assign valid_shifted = {1'b0, valid[DEPTH-1:1]};
    assign kept = pop ? valid_shifted : valid;

    // Write into the first free entry
    assign write_here[0] = push & ~kept[0];

    genvar i;
    generate
        for (i = 1; i < DEPTH; i = i + 1) begin : g_write
            assign write_here[i] = push & ~kept[i] & kept[i-1];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            valid <= kept | write_here;
            count <= count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};
        end
    end

    // Load each entry on its own gated clock
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire             load;
            wire [WIDTH-1:0] next;

            if (i < DEPTH - 1) begin : g_shift
                assign load = write_here[i] | (pop & valid[i+1]);
                assign next = write_here[i] ? push_data : entry[i+1];
            end else begin : g_last
                assign load = write_here[i];
                assign next = push_data;
            end

            if (GATED) begin : g_gated
                wire entry_clk;

                fbc_clk_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry[i] <= next;
                end
            end else begin : g_free
                always @(posedge clk) begin
                    if (load) entry[i] <= next;
                end
            end
        end
    endgenerate

endmodule
