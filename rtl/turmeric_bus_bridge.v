module turmeric_bus_bridge (
  input         clk,
  input         rst,
  input         test_enable,
  input         core_reset,

  input         request,
  input  [9:0]  request_address,
  input         request_write,
  input  [31:0] request_write_data,
  output        acknowledge,
  output [31:0] read_data,

  output        access_request,
  output        access_write,
  output [9:0]  access_address,
  output [31:0] access_write_data,
  input         access_done,
  input  [31:0] access_read_data
);

  reg         request_previous;
  reg         busy;
  reg         acknowledge_level;
  reg  [9:0]  address;
  reg         write;
  reg  [31:0] write_data;
  reg  [31:0] read_data_held;

  wire request_synced;

  turmeric_sync request_sync (
    .clk(clk),
    .rst(rst),
    .data_in(request),
    .data_out(request_synced)
  );

  wire rising = request_synced && !request_previous;
  wire capture = rising && !core_reset;
  wire finish = busy && !core_reset && access_done;

  // request fields, held by the fabric while the request is high
  wire capture_clk;

  turmeric_clock_gate capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk) begin
    address <= request_address;
    write <= request_write;
    write_data <= request_write_data;
  end

  // read data, held until the next read
  wire read_data_enable = rst || (finish && !write);
  wire read_data_clk;

  turmeric_clock_gate read_data_gate (
    .clk(clk),
    .enable(read_data_enable),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (rst) begin
      read_data_held <= 32'd0;
    end else begin
      read_data_held <= access_read_data;
    end
  end

  // handshake
  wire control_enable = rst || (request_synced != request_previous) || busy;
  wire control_clk;

  turmeric_clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  // work starts only on a rising edge of the request, so a request first seen in core reset,
  // or cut short by one, is never carried out
  always @(posedge control_clk) begin
    if (rst) begin
      request_previous <= 1'b0;
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      request_previous <= request_synced;

      if (capture) begin
        busy <= 1'b1;
      end

      if (busy && (core_reset || access_done)) begin
        busy <= 1'b0;
      end

      if (finish) begin
        acknowledge_level <= 1'b1;
      end

      if (!request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  assign acknowledge = acknowledge_level;
  assign read_data = read_data_held;

  assign access_request = busy;
  assign access_write = write;
  assign access_address = address;
  assign access_write_data = write_data;

endmodule
