module turmeric_adapt (
  input          clk,
  input          rst,
  input          test_enable,

  input  [3:0]   mu,
  input          adapt_enable,

  input          result_valid,
  input          result_flush,
  input          result_tail,
  input  [127:0] result_samples,
  input  [31:0]  result_decisions,

  input          acc_request,
  input          acc_write,
  input  [5:0]   acc_index,
  input  [23:0]  acc_write_data,
  output         acc_done,
  output [23:0]  acc_read_data,

  output         table_captured,
  input          table_swap,
  output [511:0] working_table
);

  integer entry;

  reg         s1_update;
  reg         s1_read;
  reg         s1_write;
  reg         s1_capture;
  reg [5:0]   s1_pattern;
  reg [23:0]  s1_target;

  reg         s2_update;
  reg         s2_read;
  reg         s2_write;
  reg         s2_capture;
  reg [5:0]   s2_pattern;
  reg [23:0]  s2_target;
  reg         s2_written;

  reg         s3_update;
  reg         s3_read;
  reg         s3_write;
  reg         s3_capture;
  reg [5:0]   s3_pattern;
  reg [23:0]  s3_base;
  reg [23:0]  s3_target_scaled;
  reg [23:0]  s3_low_mask;
  reg [8:0]   s3_shift;
  reg         s3_forward;

  reg         s4_stores;
  reg         s4_done;
  reg         s4_capture;
  reg [5:0]   s4_pattern;
  reg [23:0]  s4_result;
  reg [23:0]  s4_read_data;

  reg         s5_stores;
  reg         s5_done;
  reg         s5_capture;
  reg [5:0]   s5_pattern;
  reg [23:0]  s5_result;

  reg         bus_busy;
  reg [3:0]   lane;
  reg [3:0]   previous_tail;

  reg [63:0]  written;
  reg [511:0] shadow;
  reg [511:0] pending;
  reg [511:0] working;

  assign acc_done = s4_done;
  assign acc_read_data = s4_read_data;
  assign table_captured = s5_capture;
  assign working_table = working;

  // update or bus access for the next slot
  wire word_update = result_valid & adapt_enable;
  wire bus_issue = acc_request & ~bus_busy & ~word_update;

  wire [35:0] pattern_codes = {result_decisions, previous_tail} >> {lane, 1'b0};
  wire [5:0]  word_pattern = {pattern_codes[1:0], pattern_codes[3:2], pattern_codes[5:4]};
  wire [7:0]  word_sample = result_samples[8*lane +: 8];

  // clock gates
  wire s1_live = s1_update | s1_read | s1_write | s1_capture;
  wire s2_live = s2_update | s2_read | s2_write | s2_capture;
  wire s3_live = s3_update | s3_read | s3_write | s3_capture;
  wire s4_live = s4_stores | s4_done | s4_capture;
  wire s5_live = s5_stores | s5_done | s5_capture;
  wire pipeline_enable = rst | result_valid | result_flush | bus_busy | acc_request |
                         s1_live | s2_live | s3_live | s4_live | s5_live;
  wire [4:0] stage_enable = {rst | s4_stores,
                             rst | s3_update | s3_read | s3_write,
                             rst | s2_update | s2_read | s2_write,
                             rst | s1_update | s1_read | s1_write,
                             rst | word_update | bus_issue};
  wire adaptation_clk;
  wire pipeline_clk;
  wire [4:0] stage_clk;
  wire shadow_clk;
  wire pending_clk;
  wire working_clk;

  turmeric_clock_gate adaptation_gate (
    .clk(clk),
    .enable(pipeline_enable | table_swap),
    .test_enable(test_enable),
    .gated_clk(adaptation_clk)
  );

  turmeric_clock_gate pipeline_gate (
    .clk(adaptation_clk),
    .enable(pipeline_enable),
    .test_enable(test_enable),
    .gated_clk(pipeline_clk)
  );

  // the data of each stage loads only when the stage before holds an access
  genvar stage;
  generate
    for (stage = 0; stage < 5; stage = stage + 1) begin : stage_gate
      turmeric_clock_gate gate (
        .clk(adaptation_clk),
        .enable(stage_enable[stage]),
        .test_enable(test_enable),
        .gated_clk(stage_clk[stage])
      );
    end
  endgenerate

  turmeric_clock_gate shadow_gate (
    .clk(adaptation_clk),
    .enable(rst | s4_stores),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  turmeric_clock_gate pending_gate (
    .clk(adaptation_clk),
    .enable(rst | s5_capture),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  turmeric_clock_gate working_gate (
    .clk(adaptation_clk),
    .enable(rst | table_swap),
    .test_enable(test_enable),
    .gated_clk(working_clk)
  );

  // accumulator memory
  wire [63:0] memory_read_data;

  turmeric_ram_2p #(
    .WORDS(64),
    .BITS(64)
  ) accumulators (
    .clk(clk),
    .read_enable(s1_update | s1_read),
    .read_address(s1_pattern),
    .read_data(memory_read_data),
    .write_enable(s4_stores),
    .write_address(s4_pattern),
    .write_mask({64{1'b1}}),
    .write_data({40'd0, s4_result})
  );

  // stage 2: forward results not yet written
  wire [23:0] initial_value = s2_pattern[1] ? (s2_pattern[0] ? 24'h600000 : 24'h200000) :
                                              (s2_pattern[0] ? 24'he00000 : 24'ha00000);
  wire [23:0] stored_value = s2_written ? memory_read_data[23:0] : initial_value;
  wire        match_stage4 = s4_stores & (s4_pattern == s2_pattern);
  wire        match_stage5 = s5_stores & (s5_pattern == s2_pattern);
  wire        match_stage3 = (s3_update | s3_write) & (s3_pattern == s2_pattern);
  wire [23:0] base = s2_write ? s2_target : match_stage4 ? s4_result : match_stage5 ? s5_result : stored_value;

  // mu is decoded one cycle early to keep the shifter in the loop shallow
  wire [3:0] shift_amount = mu < 4'd4 ? 4'd4 : mu > 4'd12 ? 4'd12 : mu;
  wire [8:0] shift_select = 9'd1 << (shift_amount - 4'd4);

  // stage 3: acc += ((y << 16) - acc) >>> mu
  // the low 16 bits of y << 16 are zero and mu is below 16, so the shifted
  // difference is (target >>> mu) - (acc >>> mu) - 1 when acc has bits below mu.
  // this leaves one carry chain in the loop through the forwarding mux.
  // a bus write enters with acc = target and an empty mask, which returns target.
  wire [23:0] accumulator = s3_forward ? s4_result : s3_base;
  wire [215:0] scaled_options;
  reg  [23:0]  accumulator_scaled;
  integer      option;

  genvar amount;
  generate
    for (amount = 0; amount < 9; amount = amount + 1) begin : scale
      assign scaled_options[24*amount +: 24] = $signed(accumulator) >>> (amount + 4);
    end
  endgenerate

  always @(*) begin
    accumulator_scaled = 24'd0;
    for (option = 0; option < 9; option = option + 1) begin
      accumulator_scaled = accumulator_scaled | ({24{s3_shift[option]}} & scaled_options[24*option +: 24]);
    end
  end
  wire        remainder = |(accumulator & s3_low_mask);
  wire [23:0] updated = accumulator + ~accumulator_scaled + s3_target_scaled + {23'd0, ~remainder};

  // stage 4: rounded table entry
  wire [24:0] entry_sum = {s4_result[23], s4_result} + 25'h008000 - {24'd0, s4_result[23]};
  wire [7:0]  entry_value = (~entry_sum[24] & entry_sum[23]) ? 8'h7f : entry_sum[23:16];

  always @(posedge pipeline_clk) begin
    if (rst) begin
      s1_update <= 1'b0;
      s1_read <= 1'b0;
      s1_write <= 1'b0;
      s1_capture <= 1'b0;
      s2_update <= 1'b0;
      s2_read <= 1'b0;
      s2_write <= 1'b0;
      s2_capture <= 1'b0;
      s3_update <= 1'b0;
      s3_read <= 1'b0;
      s3_write <= 1'b0;
      s3_capture <= 1'b0;
      s4_stores <= 1'b0;
      s4_done <= 1'b0;
      s4_capture <= 1'b0;
      s5_stores <= 1'b0;
      s5_done <= 1'b0;
      s5_capture <= 1'b0;
      bus_busy <= 1'b0;
      lane <= 4'd0;
      previous_tail <= 4'd0;
    end else begin
      s1_update <= word_update;
      s1_read <= bus_issue & ~acc_write;
      s1_write <= bus_issue & acc_write;
      s1_capture <= result_flush | (result_valid & result_tail);
      s2_update <= s1_update;
      s2_read <= s1_read;
      s2_write <= s1_write;
      s2_capture <= s1_capture;
      s3_update <= s2_update;
      s3_read <= s2_read;
      s3_write <= s2_write;
      s3_capture <= s2_capture;
      s4_stores <= s3_update | s3_write;
      s4_done <= s3_read | s3_write;
      s4_capture <= s3_capture;
      s5_stores <= s4_stores;
      s5_done <= s4_done;
      s5_capture <= s4_capture;
      if (bus_issue) begin
        bus_busy <= 1'b1;
      end else if (s5_done) begin
        bus_busy <= 1'b0;
      end
      if (result_valid) begin
        lane <= lane + 4'd1;
        previous_tail <= result_decisions[31:28];
      end
    end
  end

  always @(posedge stage_clk[0]) begin
    s1_pattern <= word_update ? word_pattern : acc_index;
    s1_target <= word_update ? {word_sample, 16'd0} : acc_write_data;
  end

  always @(posedge stage_clk[1]) begin
    s2_pattern <= s1_pattern;
    s2_target <= s1_target;
    s2_written <= written[s1_pattern];
  end

  always @(posedge stage_clk[2]) begin
    s3_pattern <= s2_pattern;
    s3_base <= base;
    s3_target_scaled <= $signed(s2_target) >>> shift_amount;
    s3_low_mask <= s2_write ? 24'd0 : ~({24{1'b1}} << shift_amount);
    s3_shift <= shift_select;
    s3_forward <= match_stage3 & ~s2_write;
  end

  always @(posedge stage_clk[3]) begin
    s4_pattern <= s3_pattern;
    s4_result <= updated;
    s4_read_data <= accumulator;
  end

  always @(posedge stage_clk[4]) begin
    s5_pattern <= s4_pattern;
    s5_result <= s4_result;
  end

  // shadow table and written flags
  // one always block per entry: Yosys kept only the first entry of a loop
  // reset that shared its block with an indexed part-select write
  genvar pattern;
  generate
    for (pattern = 0; pattern < 64; pattern = pattern + 1) begin : shadow_entry
      always @(posedge shadow_clk) begin
        if (rst) begin
          written[pattern] <= 1'b0;
          shadow[8*pattern +: 8] <= initial_entry(pattern % 4);
        end else if (s4_pattern == pattern) begin
          written[pattern] <= 1'b1;
          shadow[8*pattern +: 8] <= entry_value;
        end
      end
    end
  endgenerate

  // pending and working copies
  always @(posedge pending_clk) begin
    if (rst) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        pending[8*entry +: 8] <= initial_entry(entry[1:0]);
      end
    end else begin
      pending <= shadow;
    end
  end

  always @(posedge working_clk) begin
    if (rst) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        working[8*entry +: 8] <= initial_entry(entry[1:0]);
      end
    end else begin
      working <= pending;
    end
  end

  function [7:0] initial_entry;
    input [1:0] level;
    begin
      case (level)
        2'd0: initial_entry = 8'ha0;
        2'd1: initial_entry = 8'he0;
        2'd2: initial_entry = 8'h20;
        default: initial_entry = 8'h60;
      endcase
    end
  endfunction

endmodule
