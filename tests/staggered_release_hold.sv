module staggered_release_hold;

  // While the bench asks for it, slice 1's synchronizer is held clear through the first rising
  // edge after the release and let go at the falling edge after it, clear of both flops' edges.
  // Its flops are forced rather than the slice's core_rst_n port, because the simulator merges
  // that port with the pin's net and a force there holds the whole plane.
  initial begin
    forever begin
      wait (xbar_tb.hold_slice1_release && xbar_tb.core_rst_n === 1'b0);
      force xbar_tb.dut.u_slice1.u_core_reset.stage = 2'b00;
      wait (xbar_tb.core_rst_n === 1'b1);
      @(posedge xbar_tb.core_clk);
      @(negedge xbar_tb.core_clk);
      release xbar_tb.dut.u_slice1.u_core_reset.stage;
    end
  end

  // The same for slice 1's ring reset synchronizer, held clear through the first rising edge of
  // ring_clk after ring_rst_n rises and let go at the falling edge after it.
  initial begin
    forever begin
      wait (xbar_tb.hold_slice1_ring_release && xbar_tb.ring_rst_n === 1'b0);
      force xbar_tb.dut.u_slice1.u_ring_reset.stage = 2'b00;
      wait (xbar_tb.ring_rst_n === 1'b1);
      @(posedge xbar_tb.ring_clk);
      @(negedge xbar_tb.ring_clk);
      release xbar_tb.dut.u_slice1.u_ring_reset.stage;
    end
  end

endmodule
