module turmeric_reorder #(
  parameter SUBDECODERS = 16
) (
  input             clk,
  input             rst,
  input             test_enable,
  input             word_valid,
  input             word_last,
  input             word_parity,
  input  [7:0]      word_index,
  input  [31:0]     word_data,
  input             claim,
  input             claim_parity,
  output reg [1:0]  reorder_free,
  input             space,
  output reg        land_valid,
  output reg        land_first,
  output reg        land_last,
  output [31:0]     land_data
);

  localparam [7:0] LAST_WORD = 14 * SUBDECODERS - 1;

  reg  [1:0]  full;
  reg         read_active;
  reg         read_ram;
  reg  [7:0]  read_index;
  reg         land_ram;
  reg         land_half;

  wire [63:0] read_data0;
  wire [63:0] read_data1;

  wire start = ~read_active & full[read_ram];
  wire issue = read_active & space;
  wire read_done = issue & (read_index == LAST_WORD);

  // reorder clock gate
  wire gate_enable = rst | word_valid | claim | start | issue | land_valid;
  wire gated_clk;

  turmeric_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // reorder rams
  wire [63:0] write_mask = word_index[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  turmeric_ram_2p #(
    .WORDS(128),
    .BITS(64)
  ) ram0 (
    .clk(clk),
    .read_enable(issue & ~read_ram),
    .read_address(read_index[7:1]),
    .read_data(read_data0),
    .write_enable(word_valid & ~word_parity),
    .write_address(word_index[7:1]),
    .write_mask(write_mask),
    .write_data({word_data, word_data})
  );

  turmeric_ram_2p #(
    .WORDS(128),
    .BITS(64)
  ) ram1 (
    .clk(clk),
    .read_enable(issue & read_ram),
    .read_address(read_index[7:1]),
    .read_data(read_data1),
    .write_enable(word_valid & word_parity),
    .write_address(word_index[7:1]),
    .write_mask(write_mask),
    .write_data({word_data, word_data})
  );

  // frame flags
  wire [1:0] frame_written = {2{word_valid & word_last}} & {word_parity, ~word_parity};
  wire [1:0] frame_taken = {2{start}} & {read_ram, ~read_ram};
  wire [1:0] claimed = {2{claim}} & {claim_parity, ~claim_parity};
  wire [1:0] frame_read = {2{read_done}} & {read_ram, ~read_ram};

  always @(posedge gated_clk) begin
    if (rst) begin
      full <= 2'b00;
      reorder_free <= 2'b11;
    end else begin
      full <= (full | frame_written) & ~frame_taken;
      reorder_free <= (reorder_free | frame_read) & ~claimed;
    end
  end

  // read sequencer
  always @(posedge gated_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_ram <= 1'b0;
      read_index <= 8'd0;
      land_valid <= 1'b0;
      land_first <= 1'b0;
      land_last <= 1'b0;
    end else begin
      if (start) begin
        read_active <= 1'b1;
        read_index <= 8'd0;
      end else if (issue) begin
        read_index <= read_index + 8'd1;
        if (read_done) begin
          read_active <= 1'b0;
          read_ram <= ~read_ram;
        end
      end
      land_valid <= issue;
      land_first <= issue & (read_index == 8'd0);
      land_last <= read_done;
    end
  end

  always @(posedge gated_clk) begin
    land_ram <= read_ram;
    land_half <= read_index[0];
  end

  wire [63:0] land_row = land_ram ? read_data1 : read_data0;

  assign land_data = land_half ? land_row[63:32] : land_row[31:0];

endmodule
