// the logic that the clipped-sample ECO adds to release 1.2's netlist; its
// inputs from flip-flops are their QN nets, since every scan flip-flop of the
// layout has only an inverted output
module clip_patch (
  input  [223:0] sums_n,
  input  [4:0]   clipped_n,
  input          valid_n,
  input          test_mode,
  input          core_rst_n,
  input          core_stage2_n,
  input          fabric_rst_n,
  input          bridge_stage2_n,
  input  [31:0]  count_n,
  input  [9:0]   address_n,
  input  [31:0]  read_old,
  output [4:0]   clipped_next,
  output         count_enable,
  output [31:0]  count_next,
  output [31:0]  read_next
);

  integer lane;

  wire [223:0] sums = ~sums_n;
  wire [4:0]   clipped = ~clipped_n;
  wire         valid = ~valid_n;
  wire [31:0]  count = ~count_n;
  wire [9:0]   address = ~address_n;

  // the synchronized resets, as the reset synchronizers form them
  wire core_rst = test_mode ? ~core_rst_n : core_stage2_n;
  wire bridge_rst = test_mode ? ~fabric_rst_n : bridge_stage2_n;

  // clip flags from stage 3's sums, without the rounding adder
  reg  [13:0] sum;
  reg  [15:0] clip;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      sum = sums[14*lane +: 14];
      clip[lane] = sum[13] ? (~sum[12] | (~sum[11] & ~(&sum[10:3] & |sum[2:0])))
                           : (sum[12] | sum[11] | &sum[10:3]);
    end
  end

  reg  [4:0] flags;

  always @(*) begin
    flags = 5'd0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      flags = flags + {4'd0, clip[lane]};
    end
  end

  assign clipped_next = flags;

  // counter
  wire [4:0] increment = valid ? clipped : 5'd0;

  assign count_enable = core_rst | (increment != 5'd0);
  assign count_next = core_rst ? 32'd0 : count + {27'd0, increment};

  // read data: 0x038 read 0 before, and ID moves from version 1 to 2
  wire load = ~bridge_rst;
  wire select_clipped = load & (address == 10'd14);
  wire select_id = load & (address == 10'd0);

  assign read_next = (read_old | ({32{select_clipped}} & count) | {22'd0, select_id, 9'd0}) &
                     ~{23'd0, select_id, 8'd0};

endmodule
