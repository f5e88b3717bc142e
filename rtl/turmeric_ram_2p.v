module turmeric_ram_2p #(
  parameter WORDS = 64,
  parameter BITS  = 64
) (
  input                      clk,
  input                      read_enable,
  input  [$clog2(WORDS)-1:0] read_address,
  output [BITS-1:0]          read_data,
  input                      write_enable,
  input  [$clog2(WORDS)-1:0] write_address,
  input  [BITS-1:0]          write_mask,
  input  [BITS-1:0]          write_data
);

  generate
    if (WORDS == 128) begin : deep
      fakeregfile_128x64 macro (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wmask_in(write_mask),
        .wdata_in(write_data)
      );
    end else begin : shallow
      fakeregfile_64x64 macro (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wmask_in(write_mask),
        .wdata_in(write_data)
      );
    end
  endgenerate

endmodule
