// the ACC slot mend as it is added to the frozen RTL's netlist; inputs from
// flip-flops are their QN nets, since every flip-flop of the netlist has
// only an inverted output
module acc_slot_patch (
  input        test_mode,
  input        core_rst_n,
  input        core_stage2_n,
  input        acc_request_n,
  input        bus_busy_n,
  input        result_valid_n,
  input        adapt_enable_n,
  input  [7:0] bus_wait_n,
  input        word_hold_n,
  input        ready_load,
  input        control_enable,
  output [7:0] bus_wait_next,
  output       word_hold_next,
  output       ready_next,
  output       control_enable_next
);

  // the core reset, as its synchronizer forms it
  wire rst = test_mode ? ~core_rst_n : core_stage2_n;

  wire [7:0] bus_wait = ~bus_wait_n;
  wire word_hold = ~word_hold_n;
  wire bus_waiting = ~acc_request_n & bus_busy_n & ~result_valid_n & ~adapt_enable_n;

  assign bus_wait_next = (rst | ~bus_waiting) ? 8'd0 : bus_wait + 8'd1;
  assign word_hold_next = ~rst & bus_waiting & (&bus_wait);

  // ready_load is the frozen netlist's next ready, 1 in reset
  assign ready_next = ready_load & (rst | ~word_hold);
  assign control_enable_next = control_enable | word_hold;

endmodule
