// Result port stage
module fbc_result (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bank_tick,
    input  wire        list_tick,
    input  wire        list_drain_valid,
    input  wire [63:0] list_drain_data,
    output reg         list_drain_ready,
    input  wire        spill_drain_valid,
    input  wire [63:0] spill_drain_data,
    output reg         spill_drain_ready,
    output reg         res_valid,
    output reg  [63:0] res_data,
    input  wire        res_ready,
    output wire        result_idle
);

    wire rst_n;

    // Retime the core reset release beside the unit
    fbc_rst_retime u_rst_retime (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n)
    );

    reg        list_held;
    reg [63:0] list_record;
    reg        spill_held;
    reg [63:0] spill_record;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        spill_turn;

    wire list_take;
    wire spill_take;
    wire advance;
    wire buffer_take;
    wire pick_spill;
    wire [63:0] picked_record;
    wire list_held_next;
    wire spill_held_next;

    // Take drain records at the source clock's edge
    assign list_take  = list_tick & list_drain_valid & list_drain_ready;
    assign spill_take = bank_tick & spill_drain_valid & spill_drain_ready;

    // Advance the output register directly on res_ready
    assign advance = ~res_valid | res_ready;

    // Pick one held record, alternating when both wait
    assign pick_spill    = spill_held & (~list_held | spill_turn);
    assign picked_record = pick_spill ? spill_record : list_record;
    assign buffer_take   = (list_held | spill_held) & (~skid_valid | advance);

    assign list_held_next  = list_take | (list_held & ~(buffer_take & ~pick_spill));
    assign spill_held_next = spill_take | (spill_held & ~(buffer_take & pick_spill));

    // Hold one record of each source
    // Leave res_ready out of the drain readies to keep its pin path short. They rise one
    // cycle late, which still takes a spill record every second bank edge and a list
    // record at every list edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_held         <= 1'b0;
            spill_held        <= 1'b0;
            list_drain_ready  <= 1'b0;
            spill_drain_ready <= 1'b0;
            spill_turn        <= 1'b0;
        end else begin
            list_held         <= list_held_next;
            spill_held        <= spill_held_next;
            list_drain_ready  <= ~list_take & ~list_held;
            spill_drain_ready <= ~spill_take & ~spill_held;
            if (buffer_take & list_held & spill_held) begin
                spill_turn <= ~spill_turn;
            end
        end
    end

    // Load the held records
    wire clk_list_record;
    wire clk_spill_record;

    fbc_clk_gate u_gate_list_record (
        .clk         (clk),
        .enable      (list_take),
        .test_enable (scan_en),
        .gated_clk   (clk_list_record)
    );

    always @(posedge clk_list_record) begin
        list_record <= list_drain_data;
    end

    fbc_clk_gate u_gate_spill_record (
        .clk         (clk),
        .enable      (spill_take),
        .test_enable (scan_en),
        .gated_clk   (clk_spill_record)
    );

    always @(posedge clk_spill_record) begin
        spill_record <= spill_drain_data;
    end

    // Run the two-entry output buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            res_valid  <= skid_valid | buffer_take;
            skid_valid <= skid_valid & buffer_take;
        end else if (!skid_valid) begin
            skid_valid <= buffer_take;
        end
    end

    wire skid_load = buffer_take & (skid_valid | ~advance);
    wire clk_skid_data;

    // Load the output word on the free clock
    // Its load condition takes res_ready straight from the pin, and a gate's early clock would leave that
    // input path too little of the port budget.
    always @(posedge clk) begin
        if (advance) res_data <= skid_valid ? skid_data : picked_record;
    end

    fbc_clk_gate u_gate_skid_data (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (clk_skid_data)
    );

    always @(posedge clk_skid_data) begin
        skid_data <= picked_record;
    end

    assign result_idle = ~res_valid & ~skid_valid & ~list_held & ~spill_held;

endmodule
