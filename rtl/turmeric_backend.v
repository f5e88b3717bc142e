module turmeric_backend #(
  parameter SUBDECODERS = 16
) (
  input          clk,
  input          rst,
  input          test_enable,
  input  [23:0]  thresholds,
  input  [511:0] working_table,
  output         table_swap,
  output         buffer_read,
  output         buffer_select,
  output [7:0]   buffer_address,
  input  [127:0] buffer_read_data,
  input          frame_ready,
  input          frame_buffer,
  output         frame_start,
  output         frame_release,
  output         out_valid,
  output         out_sof,
  output [31:0]  out_data,
  input          out_ready,
  output         event_frame_out
);

  // decoder control
  wire [1:0]               history_free;
  wire                     frame_parity;
  wire [SUBDECODERS-1:0]   row_load;
  wire                     step_valid;
  wire                     step_first;
  wire                     step_last;
  wire [3:0]               step_lane;
  wire                     step_parity;

  turmeric_decoder_control #(
    .SUBDECODERS(SUBDECODERS)
  ) control (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .frame_ready(frame_ready),
    .frame_buffer(frame_buffer),
    .history_free(history_free),
    .frame_start(frame_start),
    .frame_parity(frame_parity),
    .frame_release(frame_release),
    .buffer_read(buffer_read),
    .buffer_select(buffer_select),
    .buffer_address(buffer_address),
    .row_load(row_load),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_lane(step_lane),
    .step_parity(step_parity),
    .table_swap(table_swap)
  );

  // sub-decoder array
  wire [SUBDECODERS-1:0]   survivor_valid;
  wire [8*SUBDECODERS-1:0] survivors;
  wire [SUBDECODERS-1:0]   end_valid;
  wire [2*SUBDECODERS-1:0] end_states;

  genvar i;

  generate
    for (i = 0; i < SUBDECODERS; i = i + 1) begin : subdecoder
      turmeric_subdecoder unit (
        .clk(clk),
        .rst(rst),
        .test_enable(test_enable),
        .row_load(row_load[i]),
        .row_data(buffer_read_data),
        .step_valid(step_valid),
        .step_first(step_first),
        .step_last(step_last),
        .step_lane(step_lane),
        .thresholds(thresholds),
        .working_table(working_table),
        .surv_valid(survivor_valid[i]),
        .surv(survivors[8*i +: 8]),
        .end_valid(end_valid[i]),
        .end_state(end_states[2*i +: 2])
      );
    end
  endgenerate

  // history and traceback
  wire [1:0]               reorder_free;
  wire                     trace_start;
  wire                     trace_parity;
  wire                     decision_valid;
  wire                     decision_parity;
  wire [2*SUBDECODERS-1:0] decisions;

  turmeric_history #(
    .SUBDECODERS(SUBDECODERS)
  ) history (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .frame_start(frame_start),
    .frame_parity(frame_parity),
    .history_free(history_free),
    .step_valid(step_valid),
    .step_last(step_last),
    .step_parity(step_parity),
    .survivor_valid(survivor_valid[0]),
    .survivors(survivors),
    .end_valid(end_valid[0]),
    .end_states(end_states),
    .reorder_free(reorder_free),
    .trace_start(trace_start),
    .trace_parity(trace_parity),
    .decision_valid(decision_valid),
    .decision_parity(decision_parity),
    .decisions(decisions)
  );

  // transpose
  wire        word_valid;
  wire        word_last;
  wire        word_parity;
  wire [7:0]  word_index;
  wire [31:0] word_data;

  turmeric_transpose #(
    .SUBDECODERS(SUBDECODERS)
  ) transpose (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .decision_valid(decision_valid),
    .decision_parity(decision_parity),
    .decisions(decisions),
    .word_valid(word_valid),
    .word_last(word_last),
    .word_parity(word_parity),
    .word_index(word_index),
    .word_data(word_data)
  );

  // reorder
  wire        space;
  wire        land_valid;
  wire        land_first;
  wire        land_last;
  wire [31:0] land_data;

  turmeric_reorder #(
    .SUBDECODERS(SUBDECODERS)
  ) reorder (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .word_valid(word_valid),
    .word_last(word_last),
    .word_parity(word_parity),
    .word_index(word_index),
    .word_data(word_data),
    .claim(trace_start),
    .claim_parity(trace_parity),
    .reorder_free(reorder_free),
    .space(space),
    .land_valid(land_valid),
    .land_first(land_first),
    .land_last(land_last),
    .land_data(land_data)
  );

  // output
  turmeric_output output_port (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .land_valid(land_valid),
    .land_first(land_first),
    .land_last(land_last),
    .land_data(land_data),
    .space(space),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .out_ready(out_ready),
    .event_frame_out(event_frame_out)
  );

endmodule
