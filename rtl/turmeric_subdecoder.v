module turmeric_subdecoder (
  input          clk,
  input          rst,
  input          test_enable,
  input          row_load,
  input  [127:0] row_data,
  input          step_valid,
  input          step_first,
  input          step_last,
  input  [3:0]   step_lane,
  input  [23:0]  thresholds,
  input  [511:0] working_table,
  output         surv_valid,
  output [7:0]   surv,
  output         end_valid,
  output [1:0]   end_state
);

  localparam SURVIVOR_LATENCY = 3;
  localparam END_LATENCY = 4;

  reg stage2_valid;
  reg stage3_valid;
  reg survivor_valid;
  reg end_pending;
  reg end_pulse;

  // clock gate
  wire gate_enable;
  wire gated_clk;

  assign gate_enable = rst | row_load | step_valid | stage2_valid | stage3_valid | survivor_valid | end_pending | end_pulse;

  turmeric_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // row registers
  // Lane 0 is always taken from the next row as it moves, so the current row
  // keeps lanes 1 to 15 only.
  reg [127:0] next_row;
  reg [127:8] current_row;
  wire row_advance;

  assign row_advance = step_valid & (step_lane == 4'd0);

  always @(posedge gated_clk) begin
    if (row_advance)
      current_row <= next_row[127:8];

    if (row_load)
      next_row <= row_data;
  end

  // stage 1: sample and slicer
  wire [127:0] sample_row;
  wire [7:0] sample;
  wire above0;
  wire above1;
  wire above2;
  wire [1:0] code;

  assign sample_row = {current_row, next_row[7:0]};
  assign sample = sample_row[8 * step_lane +: 8];

  assign above0 = $signed(sample) >= $signed(thresholds[7:0]);
  assign above1 = $signed(sample) >= $signed(thresholds[15:8]);
  assign above2 = $signed(sample) >= $signed(thresholds[23:16]);
  assign code = {1'b0, above0} + {1'b0, above1} + {1'b0, above2};

  // tentative symbols one and two back
  reg [1:0] code_back1;
  reg [1:0] code_back2;
  wire [1:0] context_back1;
  wire [1:0] context_back2;

  assign context_back1 = step_first ? 2'd0 : code_back1;
  assign context_back2 = step_first ? 2'd0 : code_back2;

  always @(posedge gated_clk) begin
    if (step_valid) begin
      code_back1 <= code;
      code_back2 <= context_back1;
    end
  end

  // stage 1 registers
  // The one-hot context is cleared on idle cycles, so the reference selection
  // passes zeros and working table updates cannot toggle the metric logic.
  reg stage2_first;
  reg stage2_last;
  reg [7:0] stage2_sample;
  reg [3:0] stage2_context;

  always @(posedge gated_clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= step_valid;

    if (rst)
      stage2_context <= 4'd0;
    else if (step_valid)
      stage2_context <= 4'd1 << context_back2;
    else
      stage2_context <= 4'd0;

    if (step_valid) begin
      stage2_first <= step_first;
      stage2_last <= step_last;
      stage2_sample <= sample;
    end
  end

  // stage 2: references and branch metrics
  wire [127:0] branch_metrics;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < 4; a = a + 1) begin : from_state
      for (b = 0; b < 4; b = b + 1) begin : to_state
        wire [7:0] reference;
        wire [8:0] difference;
        wire [8:0] magnitude;

        assign reference = ({8{stage2_context[0]}} & working_table[8 * (4 * a + b) +: 8])
                         | ({8{stage2_context[1]}} & working_table[8 * (16 + 4 * a + b) +: 8])
                         | ({8{stage2_context[2]}} & working_table[8 * (32 + 4 * a + b) +: 8])
                         | ({8{stage2_context[3]}} & working_table[8 * (48 + 4 * a + b) +: 8]);

        assign difference = {stage2_sample[7], stage2_sample} - {reference[7], reference};
        assign magnitude = difference[8] ? -difference : difference;

        // state b collects its four branches in one 32-bit group
        assign branch_metrics[32 * b + 8 * a +: 8] = magnitude[7:0];
      end
    end
  endgenerate

  // stage 2 registers
  // These load on every gated edge without an enable. Their contents matter
  // only with stage3_valid, and on idle cycles the isolated inputs keep them
  // at one constant value.
  reg stage3_first;
  reg stage3_last;
  reg [127:0] stage3_branch_metrics;

  always @(posedge gated_clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;

    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_branch_metrics <= branch_metrics;
  end

  // stage 3: add-compare-select
  reg [39:0] path_metrics;
  wire [39:0] prior_metrics;
  wire [39:0] next_metrics;
  wire [7:0] survivors;

  assign prior_metrics = stage3_first ? 40'd0 : path_metrics;

  generate
    for (b = 0; b < 4; b = b + 1) begin : state
      turmeric_add_compare_select add_compare_select (
        .path_metrics(prior_metrics),
        .branch_metrics(stage3_branch_metrics[32 * b +: 32]),
        .new_metric(next_metrics[10 * b +: 10]),
        .survivor(survivors[2 * b +: 2])
      );
    end
  endgenerate

  reg [7:0] survivor_data;

  always @(posedge gated_clk) begin
    if (rst)
      survivor_valid <= 1'b0;
    else
      survivor_valid <= stage3_valid;

    if (rst)
      end_pending <= 1'b0;
    else
      end_pending <= stage3_valid & stage3_last;

    if (stage3_valid)
      path_metrics <= next_metrics;

    survivor_data <= survivors;
  end

  assign surv_valid = survivor_valid;
  assign surv = survivor_data;

  // end state
  wire [9:0] end_gap01;
  wire [9:0] end_gap02;
  wire [9:0] end_gap03;
  wire [9:0] end_gap12;
  wire [9:0] end_gap13;
  wire [9:0] end_gap23;
  wire [1:0] best_state;

  assign end_gap01 = path_metrics[19:10] - path_metrics[9:0];
  assign end_gap02 = path_metrics[29:20] - path_metrics[9:0];
  assign end_gap03 = path_metrics[39:30] - path_metrics[9:0];
  assign end_gap12 = path_metrics[29:20] - path_metrics[19:10];
  assign end_gap13 = path_metrics[39:30] - path_metrics[19:10];
  assign end_gap23 = path_metrics[39:30] - path_metrics[29:20];

  assign best_state = (~end_gap01[9] & ~end_gap02[9] & ~end_gap03[9]) ? 2'd0
                    : (~end_gap12[9] & ~end_gap13[9]) ? 2'd1
                    : ~end_gap23[9] ? 2'd2
                    : 2'd3;

  reg [1:0] end_state_data;

  always @(posedge gated_clk) begin
    if (rst)
      end_pulse <= 1'b0;
    else
      end_pulse <= end_pending;

    if (end_pending)
      end_state_data <= best_state;
  end

  assign end_valid = end_pulse;
  assign end_state = end_state_data;

endmodule
