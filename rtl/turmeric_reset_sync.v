module turmeric_reset_sync (
  input  clk,
  input  rst_n_pin,
  input  test_mode,
  output rst
);

  reg stage1;
  reg stage2;

  // no reset on these two, the pin itself is shifted in
  always @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~rst_n_pin : ~stage2;

endmodule
