// Register load duty on the workload

module enable_duty #(
    parameter string GROUP = "",
    parameter        WIDTH = 1
) (
    input wire             clk,
    input wire             rst_n,
    input wire [WIDTH-1:0] load
);

    longint cycles = 0;
    longint loads = 0;

    // Count clock edges out of reset and the bits of the group that load
    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            loads <= loads + $countones(load);
        end
    end

    final $display("DUTY %s %m %0d %0d %0d", GROUP, WIDTH, cycles, loads);

endmodule

// Lane window
bind fbc_lane_window enable_duty #(.GROUP("window cell"), .WIDTH(16)) u_duty_cell (
    .clk(clk), .rst_n(rst_n), .load(stage_enter ? head_onehot : 16'd0));
bind fbc_lane_window enable_duty #(.GROUP("window stage"), .WIDTH(1)) u_duty_stage (
    .clk(clk), .rst_n(rst_n), .load(in_valid));
bind fbc_lane_window enable_duty #(.GROUP("window pending"), .WIDTH(1)) u_duty_pending (
    .clk(clk), .rst_n(rst_n), .load(stage_enter));

// Lane merge buffers
bind fbc_lane_merge enable_duty #(.GROUP("merge key"), .WIDTH(16)) u_duty_key (
    .clk(clk), .rst_n(rst_n), .load(stage_allocate ? head_onehot : 16'd0));
bind fbc_lane_merge enable_duty #(.GROUP("merge count"), .WIDTH(16)) u_duty_count (
    .clk(clk), .rst_n(rst_n), .load((stage_allocate ? head_onehot : 16'd0) | (stage_valid ? stage_hit_vector : 16'd0)));
bind fbc_lane_merge enable_duty #(.GROUP("merge stage"), .WIDTH(1)) u_duty_stage (
    .clk(clk), .rst_n(rst_n), .load(in_valid));
bind fbc_lane_merge enable_duty #(.GROUP("merge out"), .WIDTH(1)) u_duty_out (
    .clk(clk), .rst_n(rst_n), .load(send_victim | stage_overflow));

// Lane queues, each entry on a write or a shift
bind fbc_lane_queue enable_duty #(.GROUP("queue entry"), .WIDTH(DEPTH)) u_duty_entry (
    .clk(clk), .rst_n(rst_n), .load(write_here | (pop ? valid_shifted : {DEPTH{1'b0}})));

// Clock gates of the register groups, where the RTL has them
bind fbc_clk_gate enable_duty #(.GROUP("gate"), .WIDTH(1)) u_duty_gate (
    .clk(clk), .rst_n(1'b1), .load(enable));
