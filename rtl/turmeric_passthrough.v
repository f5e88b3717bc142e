module turmeric_passthrough (
  input          clk,
  input  [263:0] tx_in,
  output [263:0] tx_out
);

  // no reset and no gate, the transmit DSP counts on exactly two stages
  reg [263:0] north_bank;
  reg [263:0] south_bank;

  always @(posedge clk) begin
    north_bank <= tx_in;
    south_bank <= north_bank;
  end

  assign tx_out = south_bank;

endmodule
