module turmeric_ahb_slave (
  input         clk,
  input         rst,
  input         test_enable,

  input         hsel,
  input  [11:0] haddr,
  // only htrans[1] matters, sequential and non-sequential transfers are served alike
  // verilator lint_off UNUSEDSIGNAL
  input  [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output        hreadyout,
  output        hresp,
  output [31:0] hrdata,

  input         core_reset_n,

  output        request,
  output [9:0]  request_address,
  output        request_write,
  output [31:0] request_write_data,
  input         acknowledge,
  input  [31:0] acknowledge_read_data
);

  localparam IDLE        = 3'd0;
  localparam ISSUE       = 3'd1;
  localparam WAIT        = 3'd2;
  localparam ERROR_FIRST = 3'd3;
  localparam ERROR_LAST  = 3'd4;

  reg  [2:0]  state;
  reg         request_level;
  reg         ready_level;
  reg         error_level;
  reg  [31:0] read_data;
  reg  [9:0]  held_address;
  reg         held_write;
  reg  [31:0] held_write_data;

  wire acknowledge_synced;
  wire core_reset_n_synced;

  // handshake crossings
  turmeric_sync acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // the core reset pin is synchronized here instead of the core's own synchronized reset, so
  // that after both resets the core is seen out of reset in the cycle in which the fabric reset
  // ends. it has no reset, so it is valid in the first cycle after a fabric reset
  turmeric_sync core_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(core_reset_n),
    .data_out(core_reset_n_synced)
  );

  wire core_in_reset = !core_reset_n_synced;

  // transfer decode
  wire open_for_transfer = (state == IDLE) || (state == ERROR_LAST);
  wire accept = hsel && htrans[1] && hready && open_for_transfer;
  wire legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  wire start = accept && legal;

  // a request dropped on ERROR may still be acknowledged by a core access that finished just
  // before the core reset. that acknowledge shows here within the two ERROR cycles, so a new
  // request always waits for the acknowledge to be seen low
  wire raise = (state == ISSUE) && !acknowledge_synced && !core_in_reset;
  wire complete = (state == WAIT) && acknowledge_synced;

  // address and write flag
  wire address_clk;

  turmeric_clock_gate address_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    held_address <= haddr[11:2];
    held_write <= hwrite;
  end

  // write data, stable while the request is high
  wire write_data_enable = raise && held_write;
  wire write_data_clk;

  turmeric_clock_gate write_data_gate (
    .clk(clk),
    .enable(write_data_enable),
    .test_enable(test_enable),
    .gated_clk(write_data_clk)
  );

  always @(posedge write_data_clk) begin
    held_write_data <= hwdata;
  end

  // read data from the core, qualified by the synchronized acknowledge
  wire read_data_enable = rst || (complete && !held_write);
  wire read_data_clk;

  turmeric_clock_gate read_data_gate (
    .clk(clk),
    .enable(read_data_enable),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (rst) begin
      read_data <= 32'd0;
    end else begin
      read_data <= acknowledge_read_data;
    end
  end

  // transfer state
  wire control_enable = rst || accept || (state != IDLE);
  wire control_clk;

  turmeric_clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
      request_level <= 1'b0;
      ready_level <= 1'b1;
      error_level <= 1'b0;
    end else begin
      case (state)
        ISSUE: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            error_level <= 1'b1;
          end else if (raise) begin
            state <= WAIT;
            request_level <= 1'b1;
          end
        end

        WAIT: begin
          if (acknowledge_synced) begin
            state <= IDLE;
            request_level <= 1'b0;
            ready_level <= 1'b1;
          end else if (core_in_reset) begin
            state <= ERROR_FIRST;
            request_level <= 1'b0;
            error_level <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ready_level <= 1'b1;
        end

        default: begin
          if (start) begin
            state <= ISSUE;
            ready_level <= 1'b0;
            error_level <= 1'b0;
          end else if (accept) begin
            state <= ERROR_FIRST;
            ready_level <= 1'b0;
            error_level <= 1'b1;
          end else begin
            state <= IDLE;
            error_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // the reset term covers the first cycle of a fabric reset, before the registers have taken it
  assign hreadyout = ready_level || rst;
  assign hresp = error_level && !rst;
  assign hrdata = read_data;

  assign request = request_level;
  assign request_address = held_address;
  assign request_write = held_write;
  assign request_write_data = held_write_data;

endmodule
