module turmeric_output (
  input             clk,
  input             rst,
  input             test_enable,
  input             land_valid,
  input             land_first,
  input             land_last,
  input  [31:0]     land_data,
  output            space,
  output            out_valid,
  output            out_sof,
  output [31:0]     out_data,
  input             out_ready,
  output reg        event_frame_out
);

  reg         port_valid;
  reg         port_first;
  reg         port_last;
  reg  [31:0] port_data;
  reg  [1:0]  skid_count;
  reg  [33:0] skid0;
  reg  [33:0] skid1;

  wire [33:0] landing = {land_last, land_first, land_data};
  wire        skid_empty = (skid_count == 2'd0);
  wire        advance = ~port_valid | out_ready;
  wire        pop = advance & ~skid_empty;
  wire        push = land_valid & ~(advance & skid_empty);

  // a read is issued only while the port register, the skid entries and the
  // word landing this cycle leave room for one more, so out_ready reaches
  // nothing but this unit.
  assign space = ({2'b00, port_valid} + {1'b0, skid_count} + {2'b00, land_valid}) <= 3'd2;

  // output clock gate
  wire gate_enable = rst | port_valid | ~skid_empty | land_valid | event_frame_out;
  wire gated_clk;

  turmeric_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // port registers
  always @(posedge gated_clk) begin
    if (advance)
      {port_last, port_data} <= pop ? {skid0[33], skid0[31:0]} : {land_last, land_data};
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      event_frame_out <= 1'b0;
    end else begin
      if (advance) begin
        port_valid <= ~skid_empty | land_valid;
        port_first <= pop ? skid0[32] : land_first;
      end
      event_frame_out <= port_valid & out_ready & port_last;
    end
  end

  // skid buffer
  always @(posedge gated_clk) begin
    if (pop | (push & skid_empty))
      skid0 <= (skid_count == 2'd2) ? skid1 : landing;
    if (push)
      skid1 <= landing;
    if (rst)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
  end

  assign out_valid = port_valid & ~rst;
  assign out_sof = port_first;
  assign out_data = port_data;

endmodule
