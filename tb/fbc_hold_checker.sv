// Held handshake data

// Fabric side, on the fabric clock
module fbc_fabric_hold_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_req,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        cfg_ack_seen,
  input logic        core_in_reset_seen,
  input logic        rd_req,
  input logic [15:0] rd_addr,
  input logic        rd_ack_seen
);

  logic        cfg_open = 0;
  logic        cfg_req_last = 0;
  logic [3:0]  cfg_addr_held = 0;
  logic [31:0] cfg_data_held = 0;
  logic        rd_open = 0;
  logic        rd_req_last = 0;
  logic [15:0] rd_addr_held = 0;
  logic        reset_seen = 0;
  logic        core_reset_last = 0;
  logic        core_reset_last2 = 0;
  bit          announced = 0;

  wire flush_withdrawn = !cfg_req && cfg_req_last && cfg_addr_held == 4'd10 && core_reset_last && !core_reset_last2;

  function automatic string during_reset(logic reset_n);
    if (reset_n)
      return "";
    return ", in a fabric reset";
  endfunction

  // Check at each edge what the edge before left
  // A fabric reset keeps a window open until its release, because the core may still load the word that
  // the reset cut short.
  always @(posedge clk) begin
    if (cfg_open && (cfg_addr !== cfg_addr_held || cfg_data !== cfg_data_held))
      $error("hold: u_ahb.cfg_addr/cfg_data changed from %h/%h to %h/%h before cfg_ack was seen%s",
             cfg_addr_held, cfg_data_held, cfg_addr, cfg_data, during_reset(rst_n));
    if (rd_open && rd_addr !== rd_addr_held)
      $error("hold: u_ahb.rd_addr changed from %h to %h before rd_ack was seen%s", rd_addr_held, rd_addr,
             during_reset(rst_n));

    // Close the windows
    // A read that the fabric withdraws for a core reset also closes, because the core in reset never loads
    // its address. So does a FLUSH word whose request falls at the first edge after the core reset is seen,
    // the one edge at which the fabric withdraws it.
    if (cfg_open && ((rst_n && (cfg_ack_seen || reset_seen || flush_withdrawn)) || cfg_addr !== cfg_addr_held ||
                     cfg_data !== cfg_data_held))
      cfg_open <= 0;
    if (rd_open && ((rst_n && (rd_ack_seen || reset_seen || !rd_req)) || rd_addr !== rd_addr_held))
      rd_open <= 0;
    reset_seen <= !rst_n;
    core_reset_last  <= core_in_reset_seen;
    core_reset_last2 <= core_reset_last;

    // Open a window on each new request
    if (rst_n && cfg_req && !cfg_req_last) begin
      if (!announced)
        $display("[%0t] hold: fabric side checker sees its first request", $time);
      announced = 1;
      cfg_open      <= 1;
      cfg_addr_held <= cfg_addr;
      cfg_data_held <= cfg_data;
    end
    if (rst_n && rd_req && !rd_req_last) begin
      rd_open      <= 1;
      rd_addr_held <= rd_addr;
    end
    cfg_req_last <= cfg_req;
    rd_req_last  <= rd_req;
  end

endmodule

// Core side, on the bank clock, which runs through a core reset
module fbc_core_hold_checker (
  input logic        clk,
  input logic        rd_req,
  input logic        rd_ack,
  input logic [31:0] rd_data,
  input logic        rd_error
);

  logic        rd_open = 0;
  logic        rd_ack_last = 0;
  logic [31:0] rd_data_held = 0;
  logic        rd_error_held = 0;
  bit          announced = 0;

  // Check the answer until rd_req falls
  // The window stays open through a core reset, because the fabric may already hold rd_ack in its
  // synchronizer and take the answer after the reset has begun.
  always @(posedge clk) begin
    if (rd_open && rd_req && (rd_data !== rd_data_held || rd_error !== rd_error_held))
      $error("hold: u_control.rd_data/rd_error changed from %h/%b to %h/%b before rd_req fell",
             rd_data_held, rd_error_held, rd_data, rd_error);
    if (rd_open && (!rd_req || rd_data !== rd_data_held || rd_error !== rd_error_held))
      rd_open <= 0;

    // Open a window on each new answer
    if (rd_ack && !rd_ack_last && rd_req) begin
      if (!announced)
        $display("[%0t] hold: core side checker sees its first answer", $time);
      announced = 1;
      rd_open       <= 1;
      rd_data_held  <= rd_data;
      rd_error_held <= rd_error;
    end
    rd_ack_last <= rd_ack;
  end

endmodule

// Bind into the units
// A netlist has no such modules, and the binds then bind nothing.
bind fbc_ahb fbc_fabric_hold_checker u_fabric_hold_checker (
  .clk                (clk),
  .rst_n              (rst_n),
  .cfg_req            (cfg_req),
  .cfg_addr           (cfg_addr),
  .cfg_data           (cfg_data),
  .cfg_ack_seen       (cfg_ack_seen),
  .core_in_reset_seen (core_in_reset_seen),
  .rd_req             (rd_req),
  .rd_addr            (rd_addr),
  .rd_ack_seen        (rd_ack_seen)
);

bind fbc_control fbc_core_hold_checker u_core_hold_checker (
  .clk      (clk),
  .rd_req   (rd_req),
  .rd_ack   (rd_ack),
  .rd_data  (rd_data),
  .rd_error (rd_error)
);
