module turmeric_block_buffer #(
  parameter FRAME_WORDS = 224
) (
  input          clk,
  input          rst,
  input          test_enable,

  input          result_valid,
  input          result_flush,
  input  [11:0]  result_tag,
  input  [127:0] result_samples,
  input  [1:0]   buffer_occupied,

  input          table_captured,
  output         frame_ready,
  output         frame_buffer,
  input          frame_start,

  input          buffer_read,
  input          buffer_select,
  input  [7:0]   buffer_address,
  output [127:0] buffer_read_data
);

  localparam [7:0] TAIL_ADDRESS = FRAME_WORDS + 1;

  reg [127:0] carry;
  reg [127:0] deferred;
  reg         deferred_valid;
  reg         deferred_buffer;
  reg [1:0]   carry_pending;
  reg         read_select;
  reg         ready;
  reg         start_pointer;

  assign frame_ready = ready;
  assign frame_buffer = start_pointer;

  wire       word_buffer = result_tag[0];
  wire [7:0] word_address = result_tag[8:1];
  wire       word_first = result_tag[9];
  wire       word_last = result_tag[10];
  wire       word_tail = result_tag[11];

  // the first word waits while its buffer still holds an older frame
  wire defer = result_valid & word_first & buffer_occupied[word_buffer];
  wire carry_direct = result_valid & word_last & ~buffer_occupied[~word_buffer];
  wire carry_defer = result_valid & word_last & buffer_occupied[~word_buffer];

  // write port of each buffer
  reg [1:0]   reading;
  reg [1:0]   arrival;
  reg [1:0]   deferred_write;
  reg [1:0]   carry_write;
  reg [1:0]   memory_enable;
  reg [1:0]   memory_write;
  reg [15:0]  memory_address;
  reg [255:0] memory_data;
  reg [7:0]   arrival_address;
  reg [127:0] arrival_data;
  integer     buffer;

  always @(*) begin
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
      reading[buffer] = buffer_read & (buffer_select == buffer[0]);
      arrival_address = word_address;
      arrival_data = result_samples;
      arrival[buffer] = 1'b0;
      if (word_buffer == buffer[0]) begin
        if (result_valid & ~defer) begin
          arrival[buffer] = 1'b1;
        end
        if (result_flush) begin
          arrival[buffer] = 1'b1;
          arrival_address = TAIL_ADDRESS;
          arrival_data = carry;
        end
      end else begin
        if (result_valid & word_tail) begin
          arrival[buffer] = 1'b1;
          arrival_address = TAIL_ADDRESS;
        end
        if (carry_direct) begin
          arrival[buffer] = 1'b1;
          arrival_address = 8'd0;
        end
      end
      deferred_write[buffer] = ~reading[buffer] & ~arrival[buffer] & ~buffer_occupied[buffer] &
                               deferred_valid & (deferred_buffer == buffer[0]);
      carry_write[buffer] = ~reading[buffer] & ~arrival[buffer] & ~buffer_occupied[buffer] &
                            ~deferred_write[buffer] & carry_pending[buffer];
      memory_enable[buffer] = reading[buffer] | arrival[buffer] | deferred_write[buffer] | carry_write[buffer];
      memory_write[buffer] = ~reading[buffer];
      if (reading[buffer]) begin
        memory_address[8*buffer +: 8] = buffer_address;
      end else if (arrival[buffer]) begin
        memory_address[8*buffer +: 8] = arrival_address;
      end else if (deferred_write[buffer]) begin
        memory_address[8*buffer +: 8] = 8'd1;
      end else begin
        memory_address[8*buffer +: 8] = 8'd0;
      end
      if (arrival[buffer]) begin
        memory_data[128*buffer +: 128] = arrival_data;
      end else if (deferred_write[buffer]) begin
        memory_data[128*buffer +: 128] = deferred;
      end else begin
        memory_data[128*buffer +: 128] = carry;
      end
    end
  end

  wire [255:0] memory_read_data;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : frame_memory
      turmeric_ram_sp #(
        .WORDS(256),
        .BITS(128)
      ) memory (
        .clk(clk),
        .enable(memory_enable[bank]),
        .write(memory_write[bank]),
        .address(memory_address[8*bank +: 8]),
        .write_data(memory_data[128*bank +: 128]),
        .read_data(memory_read_data[128*bank +: 128])
      );
    end
  endgenerate

  assign buffer_read_data = read_select ? memory_read_data[255:128] : memory_read_data[127:0];

  // clock gates
  wire control_enable = rst | result_valid | result_flush | deferred_valid | (|carry_pending) |
                        buffer_read | table_captured | frame_start;
  wire control_clk;
  wire carry_clk;
  wire deferred_clk;

  turmeric_clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  turmeric_clock_gate carry_gate (
    .clk(clk),
    .enable(rst | (result_valid & word_last)),
    .test_enable(test_enable),
    .gated_clk(carry_clk)
  );

  turmeric_clock_gate deferred_gate (
    .clk(clk),
    .enable(defer),
    .test_enable(test_enable),
    .gated_clk(deferred_clk)
  );

  always @(posedge carry_clk) begin
    if (rst) begin
      carry <= 128'd0;
    end else begin
      carry <= result_samples;
    end
  end

  always @(posedge deferred_clk) begin
    deferred <= result_samples;
  end

  // pending writes and frame hand-over
  always @(posedge control_clk) begin
    if (rst) begin
      deferred_valid <= 1'b0;
      deferred_buffer <= 1'b0;
      carry_pending <= 2'b01;
      read_select <= 1'b0;
      ready <= 1'b0;
      start_pointer <= 1'b0;
    end else begin
      if (defer) begin
        deferred_valid <= 1'b1;
        deferred_buffer <= word_buffer;
      end else if (|deferred_write) begin
        deferred_valid <= 1'b0;
      end
      if (carry_defer) begin
        carry_pending[~word_buffer] <= 1'b1;
      end
      if (carry_write[0]) begin
        carry_pending[0] <= 1'b0;
      end
      if (carry_write[1]) begin
        carry_pending[1] <= 1'b0;
      end
      if (buffer_read) begin
        read_select <= buffer_select;
      end
      if (frame_start) begin
        ready <= 1'b0;
        start_pointer <= ~start_pointer;
      end else if (table_captured) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
