module turmeric_transpose #(
  parameter SUBDECODERS = 16
) (
  input                        clk,
  input                        rst,
  input                        test_enable,
  input                        decision_valid,
  input                        decision_parity,
  input  [2*SUBDECODERS-1:0]   decisions,
  output reg                   word_valid,
  output reg                   word_last,
  output reg                   word_parity,
  output reg [7:0]             word_index,
  output reg [31:0]            word_data
);

  // the 16 x 16 array shifts one line per decision. a group that entered
  // column by column leaves row by row while the next group enters row by
  // row, and the other way round, so both groups share the array. this holds
  // only because the decisions of a group arrive without a gap.
  localparam [4:0] DECODERS = SUBDECODERS;

  reg          direction;

  // write side
  reg  [3:0]   write_count;
  reg  [3:0]   write_group;
  reg          write_parity;

  // read side
  reg          read_active;
  reg  [3:0]   read_count;
  reg  [7:0]   read_index;
  reg          read_parity;
  reg          read_last;

  wire         group_done = decision_valid & (write_count == 4'd15);
  wire         frame_first = (write_count == 4'd0) & (write_group == 4'd13);
  wire [3:0]   read_block = ~read_count;
  wire         shift = decision_valid | read_active;

  // transpose clock gates
  wire gate_enable = rst | decision_valid | read_active | word_valid;
  wire array_enable = rst | shift;
  wire gated_clk;
  wire array_clk;

  turmeric_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  turmeric_clock_gate array_gate (
    .clk(clk),
    .enable(array_enable),
    .test_enable(test_enable),
    .gated_clk(array_clk)
  );

  // shift array
  wire [511:0] grid;
  wire [31:0] bottom_row;
  wire [31:0] right_column;

  genvar a;
  genvar b;

  generate
    for (a = 0; a < 16; a = a + 1) begin : line
      for (b = 0; b < 16; b = b + 1) begin : entry
        wire [1:0] from_left;
        wire [1:0] from_above;
        reg  [1:0] value;

        if (b > 0) begin : inner_column
          assign from_left = grid[2*(16*a+b-1) +: 2];
        end else if (a < SUBDECODERS) begin : first_column
          assign from_left = decisions[2*a +: 2];
        end else begin : unused_row
          assign from_left = 2'b00;
        end

        if (a > 0) begin : inner_row
          assign from_above = grid[2*(16*(a-1)+b) +: 2];
        end else if (b < SUBDECODERS) begin : first_row
          assign from_above = decisions[2*b +: 2];
        end else begin : unused_column
          assign from_above = 2'b00;
        end

        always @(posedge array_clk)
          value <= direction ? from_above : from_left;

        assign grid[2*(16*a+b) +: 2] = value;
      end

      assign bottom_row[2*a +: 2] = grid[2*(16*15+a) +: 2];
      assign right_column[2*a +: 2] = grid[2*(16*a+15) +: 2];
    end
  endgenerate

  // group counters
  always @(posedge gated_clk) begin
    if (rst) begin
      direction <= 1'b0;
      write_count <= 4'd0;
      write_group <= 4'd13;
      write_parity <= 1'b0;
    end else if (decision_valid) begin
      write_count <= write_count + 4'd1;
      if (frame_first)
        write_parity <= decision_parity;
      if (write_count == 4'd15) begin
        direction <= ~direction;
        write_group <= (write_group == 4'd0) ? 4'd13 : write_group - 4'd1;
      end
    end
  end

  // read-out
  always @(posedge gated_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= 4'd0;
      read_index <= 8'd0;
      read_parity <= 1'b0;
      read_last <= 1'b0;
    end else if (group_done) begin
      read_active <= 1'b1;
      read_count <= 4'd0;
      read_index <= 8'd210 + {4'd0, write_group};
      read_parity <= write_parity;
      read_last <= (write_group == 4'd0);
    end else if (read_active) begin
      read_count <= read_count + 4'd1;
      read_index <= read_index - 8'd14;
      if (read_count == 4'd15)
        read_active <= 1'b0;
    end
  end

  // leaving line
  always @(posedge gated_clk) begin
    word_data <= direction ? bottom_row : right_column;
    word_index <= read_index;
    word_parity <= read_parity;
    if (rst) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= read_active & ({1'b0, read_block} < DECODERS);
      word_last <= read_active & read_last & (read_count == 4'd15);
    end
  end

endmodule
