module turmeric_frontend #(
  parameter SUBDECODERS = 16
) (
  input          clk,
  input          rst,
  input          test_enable,

  input          in_valid,
  input          in_sof,
  input  [127:0] in_data,
  output         in_ready,

  input  [23:0]  thresholds,
  input  [31:0]  levels,
  input  [3:0]   mu,
  input  [10:0]  echo_delay1,
  input  [10:0]  echo_delay2,
  input          adapt_enable,
  input  [1:0]   lms_enable,

  input  [1:0]   weight_write,
  input  [9:0]   weight_write_data,
  output [9:0]   weight1,
  output [9:0]   weight2,

  input          acc_request,
  input          acc_write,
  input  [5:0]   acc_index,
  input  [23:0]  acc_write_data,
  output         acc_done,
  output [23:0]  acc_read_data,

  output [511:0] working_table,
  input          table_swap,

  input          buffer_read,
  input          buffer_select,
  input  [7:0]   buffer_address,
  output [127:0] buffer_read_data,

  output         frame_ready,
  output         frame_buffer,
  input          frame_start,
  input          frame_release,

  output         event_frame_in,
  output         event_dropped_word,
  output         event_abandoned,
  output         event_flush
);

  localparam FRAME_WORDS = 14 * SUBDECODERS;

  wire [1:0]   buffer_occupied;
  wire         word_valid;
  wire         word_flush;
  wire [127:0] word_data;
  wire [11:0]  word_tag;

  wire         result_valid;
  wire         result_flush;
  wire [11:0]  result_tag;
  wire [127:0] result_samples;
  wire [31:0]  result_decisions;

  wire         table_captured;

  turmeric_input #(
    .FRAME_WORDS(FRAME_WORDS)
  ) framing (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .in_ready(in_ready),
    .table_swap(table_swap),
    .frame_release(frame_release),
    .buffer_occupied(buffer_occupied),
    .word_valid(word_valid),
    .word_flush(word_flush),
    .word_data(word_data),
    .word_tag(word_tag),
    .event_frame_in(event_frame_in),
    .event_dropped_word(event_dropped_word),
    .event_abandoned(event_abandoned),
    .event_flush(event_flush)
  );

  turmeric_echo #(
    .TAG_BITS(12)
  ) canceller (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .thresholds(thresholds),
    .levels(levels),
    .echo_delay1(echo_delay1),
    .echo_delay2(echo_delay2),
    .lms_enable(lms_enable),
    .weight_write(weight_write),
    .weight_write_data(weight_write_data),
    .weight1(weight1),
    .weight2(weight2),
    .word_valid(word_valid),
    .word_flush(word_flush),
    .word_tag(word_tag),
    .word_data(word_data),
    .result_valid(result_valid),
    .result_flush(result_flush),
    .result_tag(result_tag),
    .result_samples(result_samples),
    .result_decisions(result_decisions)
  );

  turmeric_block_buffer #(
    .FRAME_WORDS(FRAME_WORDS)
  ) block_buffer (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_flush(result_flush),
    .result_tag(result_tag),
    .result_samples(result_samples),
    .buffer_occupied(buffer_occupied),
    .table_captured(table_captured),
    .frame_ready(frame_ready),
    .frame_buffer(frame_buffer),
    .frame_start(frame_start),
    .buffer_read(buffer_read),
    .buffer_select(buffer_select),
    .buffer_address(buffer_address),
    .buffer_read_data(buffer_read_data)
  );

  turmeric_adapt adaptation (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .mu(mu),
    .adapt_enable(adapt_enable),
    .result_valid(result_valid),
    .result_flush(result_flush),
    .result_tail(result_tag[11]),
    .result_samples(result_samples),
    .result_decisions(result_decisions),
    .acc_request(acc_request),
    .acc_write(acc_write),
    .acc_index(acc_index),
    .acc_write_data(acc_write_data),
    .acc_done(acc_done),
    .acc_read_data(acc_read_data),
    .table_captured(table_captured),
    .table_swap(table_swap),
    .working_table(working_table)
  );

endmodule
