// AHB-Lite and result port assertions

module fbc_ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        armed,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic        clk_fast,
  input logic        rst_n,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data
);

  // Slave response
  property idle_never_waits;
    @(posedge hclk) disable iff (!hresetn || !armed)
      (hready && !(hsel && htrans[1])) |=> (hreadyout && !hresp);
  endproperty
  assert property (idle_never_waits) else $error("AHB: IDLE or unselected transfer got a wait or an error");

  property error_takes_two_cycles;
    @(posedge hclk) disable iff (!hresetn || !armed)
      (hresp && !hreadyout) |=> (hresp && hreadyout);
  endproperty
  assert property (error_takes_two_cycles) else $error("AHB: ERROR response not completed in its second cycle");

  property error_ends_after_first_cycle;
    @(posedge hclk) disable iff (!hresetn || !armed)
      (hresp && hreadyout) |-> $past(hresp && !hreadyout);
  endproperty
  assert property (error_ends_after_first_cycle) else $error("AHB: ERROR response without its first cycle");

  property ready_in_reset;
    @(posedge hclk) disable iff (!armed)
      (!hresetn && $past(!hresetn)) |-> (hreadyout && !hresp);
  endproperty
  assert property (ready_in_reset) else $error("AHB: hreadyout low or ERROR during the fabric reset");

  // Result port holds a record until it is taken
  property result_held;
    @(posedge clk_fast) disable iff (!rst_n || !armed)
      (res_valid && !res_ready) |=> (res_valid && $stable(res_data));
  endproperty
  assert property (result_held) else $error("result port dropped or changed a record that was not taken");

endmodule
