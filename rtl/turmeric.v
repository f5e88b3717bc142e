module turmeric #(
  parameter SUBDECODERS = 16
) (
  input          core_clk,
  input          core_rst_n,
  input          fabric_clk,
  input          fabric_rst_n,

  input          in_valid,
  input          in_sof,
  input  [127:0] in_data,
  output         in_ready,

  output         out_valid,
  output         out_sof,
  output [31:0]  out_data,
  input          out_ready,

  input  [263:0] tx_in,
  output [263:0] tx_out,

  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  // burst and protection attributes do not change how a register access is served
  // verilator lint_off UNUSEDSIGNAL
  input  [2:0]   hburst,
  input  [3:0]   hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  [31:0]  hwdata,
  input          hready,
  output         hreadyout,
  output         hresp,
  output [31:0]  hrdata,

  input          scan_en,
  input          test_mode,
  // the scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0]  scan_out
);

  wire core_rst;
  wire fabric_rst;
  wire bridge_rst;

  // resets
  turmeric_reset_sync core_reset_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  turmeric_reset_sync fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n_pin(fabric_rst_n),
    .test_mode(test_mode),
    .rst(fabric_rst)
  );

  turmeric_reset_sync bridge_reset_sync (
    .clk(core_clk),
    .rst_n_pin(fabric_rst_n),
    .test_mode(test_mode),
    .rst(bridge_rst)
  );

  // transmit pass-through
  turmeric_passthrough passthrough (
    .clk(core_clk),
    .tx_in(tx_in),
    .tx_out(tx_out)
  );

  // bus handshake
  wire        request;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_write_data;
  wire        acknowledge;
  wire [31:0] acknowledge_read_data;

  turmeric_ahb_slave ahb_slave (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .test_enable(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .core_reset_n(core_rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .acknowledge_read_data(acknowledge_read_data)
  );

  wire        access_request;
  wire        access_write;
  wire [9:0]  access_address;
  wire [31:0] access_write_data;
  wire        access_done;
  wire [31:0] access_read_data;

  turmeric_bus_bridge bus_bridge (
    .clk(core_clk),
    .rst(bridge_rst),
    .test_enable(scan_en),
    .core_reset(core_rst),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .read_data(acknowledge_read_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  // register file
  wire [23:0]  thresholds;
  wire [31:0]  levels;
  wire [3:0]   mu;
  wire [10:0]  echo_delay1;
  wire [10:0]  echo_delay2;
  wire         adapt_enable;
  wire [1:0]   lms_enable;
  wire [1:0]   weight_write;
  wire [9:0]   weight_write_data;
  wire [9:0]   weight1;
  wire [9:0]   weight2;
  wire         acc_request;
  wire         acc_write;
  wire [5:0]   acc_index;
  wire [23:0]  acc_write_data;
  wire         acc_done;
  wire [23:0]  acc_read_data;
  wire [511:0] working_table;
  wire         event_frame_in;
  wire         event_frame_out;
  wire         event_dropped_word;
  wire         event_abandoned;
  wire         event_flush;

  turmeric_registers #(
    .SUBDECODERS(SUBDECODERS)
  ) registers (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .thresholds(thresholds),
    .levels(levels),
    .mu(mu),
    .echo_delay1(echo_delay1),
    .echo_delay2(echo_delay2),
    .adapt_enable(adapt_enable),
    .lms_enable(lms_enable),
    .weight_write(weight_write),
    .weight_write_data(weight_write_data),
    .weight1(weight1),
    .weight2(weight2),
    .acc_request(acc_request),
    .acc_write(acc_write),
    .acc_index(acc_index),
    .acc_write_data(acc_write_data),
    .acc_done(acc_done),
    .acc_read_data(acc_read_data),
    .working_table(working_table),
    .event_frame_in(event_frame_in),
    .event_frame_out(event_frame_out),
    .event_dropped_word(event_dropped_word),
    .event_abandoned(event_abandoned),
    .event_flush(event_flush)
  );

  // sample path
  wire         table_swap;
  wire         buffer_read;
  wire         buffer_select;
  wire [7:0]   buffer_address;
  wire [127:0] buffer_read_data;
  wire         frame_ready;
  wire         frame_buffer;
  wire         frame_start;
  wire         frame_release;

  turmeric_frontend #(
    .SUBDECODERS(SUBDECODERS)
  ) frontend (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .in_ready(in_ready),
    .thresholds(thresholds),
    .levels(levels),
    .mu(mu),
    .echo_delay1(echo_delay1),
    .echo_delay2(echo_delay2),
    .adapt_enable(adapt_enable),
    .lms_enable(lms_enable),
    .weight_write(weight_write),
    .weight_write_data(weight_write_data),
    .weight1(weight1),
    .weight2(weight2),
    .acc_request(acc_request),
    .acc_write(acc_write),
    .acc_index(acc_index),
    .acc_write_data(acc_write_data),
    .acc_done(acc_done),
    .acc_read_data(acc_read_data),
    .working_table(working_table),
    .table_swap(table_swap),
    .buffer_read(buffer_read),
    .buffer_select(buffer_select),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data),
    .frame_ready(frame_ready),
    .frame_buffer(frame_buffer),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .event_frame_in(event_frame_in),
    .event_dropped_word(event_dropped_word),
    .event_abandoned(event_abandoned),
    .event_flush(event_flush)
  );

  // decoders and output
  turmeric_backend #(
    .SUBDECODERS(SUBDECODERS)
  ) backend (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .thresholds(thresholds),
    .working_table(working_table),
    .table_swap(table_swap),
    .buffer_read(buffer_read),
    .buffer_select(buffer_select),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data),
    .frame_ready(frame_ready),
    .frame_buffer(frame_buffer),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .out_ready(out_ready),
    .event_frame_out(event_frame_out)
  );

  assign scan_out = 16'd0;

endmodule
