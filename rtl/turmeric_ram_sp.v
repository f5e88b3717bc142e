module turmeric_ram_sp #(
  parameter WORDS = 256,
  parameter BITS  = 128
) (
  input                      clk,
  input                      enable,
  input                      write,
  input  [$clog2(WORDS)-1:0] address,
  input  [BITS-1:0]          write_data,
  output [BITS-1:0]          read_data
);

  fakeram_256x128 macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
