module turmeric_decoder_control #(
  parameter SUBDECODERS = 16
) (
  input                        clk,
  input                        rst,
  input                        test_enable,
  input                        frame_ready,
  input                        frame_buffer,
  input  [1:0]                 history_free,
  output                       frame_start,
  output                       frame_parity,
  output                       frame_release,
  output                       buffer_read,
  output                       buffer_select,
  output [7:0]                 buffer_address,
  output [SUBDECODERS-1:0]     row_load,
  output                       step_valid,
  output                       step_first,
  output                       step_last,
  output [3:0]                 step_lane,
  output                       step_parity,
  output                       table_swap
);

  localparam [7:0] LAST_READ = 16 * 15 + SUBDECODERS - 1;
  localparam [4:0] DECODERS = SUBDECODERS;

  reg                   read_active;
  reg  [7:0]            read_count;
  reg  [7:0]            read_address;
  reg                   read_buffer;
  reg                   read_parity;
  reg                   next_parity;
  reg  [SUBDECODERS-1:0] load;
  reg                   release_pulse;
  reg                   step_active;
  reg  [7:0]            step_count;
  reg                   first;
  reg                   last;
  reg                   parity;

  wire [3:0] read_block = read_count[3:0];
  wire       read_done = read_active & (read_count == 8'd255);
  wire       start = frame_ready & ~rst & (~read_active | read_done) & history_free[next_parity];
  wire       read_enable = read_active & ({1'b0, read_block} < DECODERS);

  // step 0 follows the first row load of decoder 15 by one cycle, and decoder
  // 0 loads its second row in the cycle of step 0, so at 16 decoders this
  // start has no slack in either direction.
  wire       step_start = read_active & (read_count == 8'd16);

  // sequencer clock gate
  wire gate_enable = rst | start | read_active | step_active | (|load) | release_pulse;
  wire gated_clk;

  turmeric_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // read sequencer
  always @(posedge gated_clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= 8'd0;
      read_address <= 8'd0;
      read_buffer <= 1'b0;
      read_parity <= 1'b0;
      next_parity <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_count <= 8'd0;
      read_address <= 8'd0;
      read_buffer <= frame_buffer;
      read_parity <= next_parity;
      next_parity <= ~next_parity;
    end else if (read_active) begin
      read_count <= read_count + 8'd1;
      if (read_done)
        read_active <= 1'b0;
      if (read_block == 4'd15)
        read_address <= {4'd0, read_count[7:4]} + 8'd1;
      else
        read_address <= read_address + 8'd14;
    end
  end

  // row loads and buffer release
  wire [15:0] block_select = 16'd1 << read_block;

  always @(posedge gated_clk) begin
    if (rst) begin
      load <= {SUBDECODERS{1'b0}};
      release_pulse <= 1'b0;
    end else begin
      load <= {SUBDECODERS{read_enable}} & block_select[SUBDECODERS-1:0];
      release_pulse <= read_enable & (read_count == LAST_READ);
    end
  end

  // step sequencer
  always @(posedge gated_clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_count <= 8'd0;
      first <= 1'b0;
      last <= 1'b0;
      parity <= 1'b0;
    end else if (step_start) begin
      step_active <= 1'b1;
      step_count <= 8'd0;
      first <= 1'b1;
      last <= 1'b0;
      parity <= read_parity;
    end else if (step_active) begin
      step_count <= step_count + 8'd1;
      first <= 1'b0;
      last <= (step_count == 8'd254);
      if (last)
        step_active <= 1'b0;
    end
  end

  assign frame_start = start;
  assign frame_parity = next_parity;
  assign frame_release = release_pulse;
  assign buffer_read = read_enable;
  assign buffer_select = read_buffer;
  assign buffer_address = read_address;
  assign row_load = load;
  assign step_valid = step_active;
  assign step_first = first;
  assign step_last = last;
  assign step_lane = step_count[3:0];
  assign step_parity = parity;
  assign table_swap = first;

endmodule
