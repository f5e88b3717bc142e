module turmeric_history #(
  parameter SUBDECODERS = 16
) (
  input                          clk,
  input                          rst,
  input                          test_enable,
  input                          frame_start,
  input                          frame_parity,
  output reg [1:0]               history_free,
  input                          step_valid,
  input                          step_last,
  input                          step_parity,
  input                          survivor_valid,
  input  [8*SUBDECODERS-1:0]     survivors,
  input                          end_valid,
  input  [2*SUBDECODERS-1:0]     end_states,
  input  [1:0]                   reorder_free,
  output                         trace_start,
  output                         trace_parity,
  output reg                     decision_valid,
  output                         decision_parity,
  output [2*SUBDECODERS-1:0]     decisions
);

  // the ram is handed back while the traceback still has FREE_ROW - 17 rows
  // to read. the next frame writes its first row at least 19 cycles after
  // its start, so the last read always comes first.
  localparam FREE_ROW = 8'd32;

  // survivor rows
  reg                        row_valid;
  reg  [8*SUBDECODERS-1:0]   row;
  reg  [7:0]                 write_row;
  reg                        write_parity;
  reg  [1:0]                 rows_done;

  // end states
  reg                        end_parity;
  reg  [2*SUBDECODERS-1:0]   end_set0;
  reg  [2*SUBDECODERS-1:0]   end_set1;
  reg  [1:0]                 end_done;

  // traceback
  reg                        trace_active;
  reg  [7:0]                 trace_row;
  reg                        trace_ram;
  reg                        trace_next;
  reg                        data_valid;
  reg  [7:0]                 data_row;
  reg  [2*SUBDECODERS-1:0]   trace_state;

  wire [127:0]               write_data;
  wire [127:0]               read_data0;
  wire [127:0]               read_data1;
  wire [127:0]               read_data = trace_ram ? read_data1 : read_data0;
  wire [2*SUBDECODERS-1:0]   previous_state;

  wire trace_idle = ~trace_active & ~data_valid & ~decision_valid;
  wire trace_ready = rows_done[trace_next] & end_done[trace_next] & reorder_free[trace_next];
  wire start = trace_idle & trace_ready;
  wire step_end = step_valid & step_last;

  // history and traceback clock gate
  wire gate_enable = rst | frame_start | survivor_valid | row_valid | step_end | end_valid
                     | start | trace_active | data_valid | decision_valid;
  wire gated_clk;

  turmeric_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // survivor rows and end states load on their own edges only
  wire row_clk;
  wire end_clk;

  turmeric_clock_gate row_gate (
    .clk(gated_clk),
    .enable(rst | survivor_valid | row_valid),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  turmeric_clock_gate end_gate (
    .clk(gated_clk),
    .enable(rst | end_valid),
    .test_enable(test_enable),
    .gated_clk(end_clk)
  );

  // history rams
  wire write0 = row_valid & ~write_parity;
  wire write1 = row_valid & write_parity;
  wire read0 = trace_active & ~trace_ram;
  wire read1 = trace_active & trace_ram;

  turmeric_ram_sp #(
    .WORDS(256),
    .BITS(128)
  ) ram0 (
    .clk(clk),
    .enable(write0 | read0),
    .write(write0),
    .address(write0 ? write_row : trace_row),
    .write_data(write_data),
    .read_data(read_data0)
  );

  turmeric_ram_sp #(
    .WORDS(256),
    .BITS(128)
  ) ram1 (
    .clk(clk),
    .enable(write1 | read1),
    .write(write1),
    .address(write1 ? write_row : trace_row),
    .write_data(write_data),
    .read_data(read_data1)
  );

  // row writes
  always @(posedge row_clk) begin
    row <= survivors;
    if (rst) begin
      row_valid <= 1'b0;
      write_row <= 8'd0;
      write_parity <= 1'b0;
    end else begin
      row_valid <= survivor_valid;
      if (row_valid) begin
        write_row <= write_row + 8'd1;
        if (write_row == 8'd255)
          write_parity <= ~write_parity;
      end
    end
  end

  // end-state sets
  always @(posedge gated_clk) begin
    if (rst)
      end_parity <= 1'b0;
    else if (step_end)
      end_parity <= step_parity;
  end

  always @(posedge end_clk) begin
    if (end_valid & ~end_parity)
      end_set0 <= end_states;
    if (end_valid & end_parity)
      end_set1 <= end_states;
  end

  // frame flags
  wire [1:0] rows_written = {2{row_valid & (write_row == 8'd255)}} & {write_parity, ~write_parity};
  wire [1:0] end_written = {2{end_valid}} & {end_parity, ~end_parity};
  wire [1:0] trace_taken = {2{start}} & {trace_next, ~trace_next};
  wire [1:0] claimed = {2{frame_start}} & {frame_parity, ~frame_parity};
  wire [1:0] handed_back = {2{trace_active & (trace_row == FREE_ROW)}} & {trace_ram, ~trace_ram};

  always @(posedge gated_clk) begin
    if (rst) begin
      rows_done <= 2'b00;
      end_done <= 2'b00;
      history_free <= 2'b11;
    end else begin
      rows_done <= (rows_done | rows_written) & ~trace_taken;
      end_done <= (end_done | end_written) & ~trace_taken;
      history_free <= (history_free | handed_back) & ~claimed;
    end
  end

  // traceback reads
  always @(posedge gated_clk) begin
    if (rst) begin
      trace_active <= 1'b0;
      trace_row <= 8'd0;
      trace_ram <= 1'b0;
      trace_next <= 1'b0;
      data_valid <= 1'b0;
      data_row <= 8'd0;
      decision_valid <= 1'b0;
    end else begin
      if (start) begin
        trace_active <= 1'b1;
        trace_row <= 8'd255;
        trace_ram <= trace_next;
        trace_next <= ~trace_next;
      end else if (trace_active) begin
        trace_row <= trace_row - 8'd1;
        if (trace_row == 8'd17)
          trace_active <= 1'b0;
      end
      data_valid <= trace_active;
      data_row <= trace_row;
      decision_valid <= data_valid & (data_row <= 8'd240);
    end
  end

  // survivor selection
  genvar d;

  generate
    if (SUBDECODERS < 16) begin : pad
      assign write_data = {{(128 - 8 * SUBDECODERS){1'b0}}, row};
    end else begin : full
      assign write_data = row;
    end
  endgenerate

  generate
    for (d = 0; d < SUBDECODERS; d = d + 1) begin : follow
      wire [1:0] state = trace_state[2*d +: 2];
      wire [7:0] column = read_data[8*d +: 8];
      assign previous_state[2*d +: 2] = column[2*state +: 2];
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (start)
      trace_state <= trace_next ? end_set1 : end_set0;
    else if (data_valid)
      trace_state <= previous_state;
  end

  assign trace_start = start;
  assign trace_parity = trace_next;
  assign decision_parity = trace_ram;
  assign decisions = trace_state;

endmodule
