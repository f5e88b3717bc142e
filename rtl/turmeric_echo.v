module turmeric_echo #(
  parameter TAG_BITS = 12
) (
  input                 clk,
  input                 rst,
  input                 test_enable,

  input  [23:0]         thresholds,
  input  [31:0]         levels,
  input  [10:0]         echo_delay1,
  input  [10:0]         echo_delay2,
  input  [1:0]          lms_enable,
  input  [1:0]          weight_write,
  input  [9:0]          weight_write_data,
  output [9:0]          weight1,
  output [9:0]          weight2,

  input                 word_valid,
  input                 word_flush,
  input  [TAG_BITS-1:0] word_tag,
  input  [127:0]        word_data,

  output                result_valid,
  output                result_flush,
  output [TAG_BITS-1:0] result_tag,
  output [127:0]        result_samples,
  output [31:0]         result_decisions
);

  integer lane;
  integer tap;

  // stage registers
  reg                s1_valid;
  reg                s1_flush;
  reg [TAG_BITS-1:0] s1_tag;
  reg [127:0]        s1_samples;
  reg [7:0]          s1_lanes;
  reg [1:0]          s1_from_memory;
  reg [1:0]          s1_half;
  reg [5:0]          s1_slot;
  reg [1:0]          s1_current_exists;
  reg [1:0]          s1_previous_exists;

  reg                s2_valid;
  reg                s2_flush;
  reg [TAG_BITS-1:0] s2_tag;
  reg [127:0]        s2_samples;
  reg [63:0]         s2_codes;
  reg [31:0]         s2_term;

  reg                s3_valid;
  reg                s3_flush;
  reg [TAG_BITS-1:0] s3_tag;
  reg [223:0]        s3_sums;
  reg [31:0]         s3_sign;
  reg [31:0]         s3_term;

  reg                s4_valid;
  reg                s4_flush;
  reg [TAG_BITS-1:0] s4_tag;
  reg [127:0]        s4_samples;
  reg [31:0]         s4_sign;
  reg [31:0]         s4_term;

  reg                s5_valid;
  reg                s5_flush;
  reg [TAG_BITS-1:0] s5_tag;
  reg [127:0]        s5_samples;
  reg [31:0]         s5_decisions;
  reg [6:0]          s5_index;
  reg [31:0]         s5_sign;
  reg [31:0]         s5_term;

  reg                s6_valid;
  reg [31:0]         s6_agree;
  reg [31:0]         s6_disagree;

  reg [6:0]          word_index;
  reg                word_index_wrapped;
  reg [6:0]          decided_index;
  reg [21:0]         last_delay;
  reg [31:0]         window [0:7];
  reg [63:0]         previous_word;

  reg [2:0]          apply_slot;
  reg                apply_ready;
  reg [2:0]          step_slot;
  reg [1:0]          step_up [0:7];
  reg [1:0]          step_down [0:7];
  reg [1:0]          queued_up;
  reg [1:0]          queued_down;
  reg [19:0]         weight;
  reg [1:0]          weight_load;
  reg [9:0]          weight_load_data;
  reg [23:0]         weight_times_one;
  reg [23:0]         weight_times_minus_one;
  reg [23:0]         weight_times_three;
  reg [23:0]         weight_times_minus_three;

  assign weight1 = weight[9:0];
  assign weight2 = weight[19:10];

  assign result_valid = s5_valid;
  assign result_flush = s5_flush;
  assign result_tag = s5_tag;
  assign result_samples = s5_samples;
  assign result_decisions = s5_decisions;

  // clock gates
  // The valid chain runs while any word is in flight. Each stage's data
  // registers load only when the stage before holds a word or a flush, so a
  // gap between words leaves the datapath still.
  wire control_enable = rst | word_valid | word_flush | s1_valid | s1_flush | s2_valid | s2_flush |
                        s3_valid | s3_flush | s4_valid | s4_flush | s5_valid | s5_flush;
  wire [4:0] stage_enable = {rst | s4_valid | s4_flush,
                             rst | s3_valid | s3_flush,
                             rst | s2_valid | s2_flush,
                             rst | s1_valid | s1_flush,
                             rst | word_valid | word_flush};
  wire weight_enable = rst | s1_valid | (|weight_write) | (|weight_load);
  wire vote_enable = rst | s5_valid | s6_valid;
  wire canceller_clk;
  wire control_clk;
  wire [4:0] stage_clk;
  wire weight_clk;
  wire vote_clk;

  turmeric_clock_gate canceller_gate (
    .clk(clk),
    .enable(control_enable | weight_enable | vote_enable),
    .test_enable(test_enable),
    .gated_clk(canceller_clk)
  );

  turmeric_clock_gate control_gate (
    .clk(canceller_clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  genvar stage;
  generate
    for (stage = 0; stage < 5; stage = stage + 1) begin : stage_gate
      turmeric_clock_gate gate (
        .clk(canceller_clk),
        .enable(stage_enable[stage]),
        .test_enable(test_enable),
        .gated_clk(stage_clk[stage])
      );
    end
  endgenerate

  turmeric_clock_gate weight_gate (
    .clk(canceller_clk),
    .enable(weight_enable),
    .test_enable(test_enable),
    .gated_clk(weight_clk)
  );

  turmeric_clock_gate vote_gate (
    .clk(canceller_clk),
    .enable(vote_enable),
    .test_enable(test_enable),
    .gated_clk(vote_clk)
  );

  // delay line addressing
  wire [21:0] delay = {echo_delay2, echo_delay1};
  wire [13:0] delay_words = {delay[21:15], delay[10:4]};
  wire [7:0]  delay_lanes = {delay[14:11], delay[3:0]};
  wire [13:0] source_index;
  wire [1:0]  current_exists;
  wire [1:0]  previous_exists;
  wire [1:0]  from_memory;
  wire [1:0]  delay_changed;
  wire [127:0] memory_read_data;

  genvar line;
  generate
    for (line = 0; line < 2; line = line + 1) begin : delay_line
      wire [6:0] words = delay_words[7*line+6:7*line];

      assign source_index[7*line+6:7*line] = word_index - words;
      assign current_exists[line] = word_index_wrapped | (word_index >= words);
      assign previous_exists[line] = word_index_wrapped | (word_index > words);
      assign from_memory[line] = words >= 7'd8;
      assign delay_changed[line] = delay[11*line+10:11*line] != last_delay[11*line+10:11*line];

      turmeric_ram_2p #(
        .WORDS(64),
        .BITS(64)
      ) memory (
        .clk(clk),
        .read_enable(word_valid & from_memory[line] & current_exists[line]),
        .read_address(source_index[7*line+6:7*line+1]),
        .read_data(memory_read_data[64*line+63:64*line]),
        .write_enable(s5_valid),
        .write_address(s5_index[6:1]),
        .write_mask(s5_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
        .write_data({s5_decisions, s5_decisions})
      );
    end
  endgenerate

  // stage 1: decisions of words w-q and w-q-1
  reg [63:0] current_word;
  reg [63:0] aligned;
  reg [31:0] term;
  reg [63:0] extended;
  reg [63:0] shifted;
  reg [31:0] memory_word;

  always @(*) begin
    for (tap = 0; tap < 2; tap = tap + 1) begin
      memory_word = s1_half[tap] ? memory_read_data[64*tap+32 +: 32] : memory_read_data[64*tap +: 32];
      current_word[32*tap +: 32] = s1_from_memory[tap] ? memory_word : window[s1_slot[3*tap +: 3]];
      extended = {current_word[32*tap +: 32], previous_word[32*tap +: 32]};
      shifted = extended >> {5'd16 - {1'b0, s1_lanes[4*tap +: 4]}, 1'b0};
      aligned[32*tap +: 32] = shifted[31:0];
      for (lane = 0; lane < 16; lane = lane + 1) begin
        if (lane >= s1_lanes[4*tap +: 4]) begin
          term[16*tap+lane] = s1_current_exists[tap];
        end else begin
          term[16*tap+lane] = s1_previous_exists[tap];
        end
      end
    end
  end

  // stage 2: negated products and sum
  reg [223:0] sums;
  reg [13:0]  lane_sum;
  reg [11:0]  negated [0:1];
  reg [1:0]   code;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      for (tap = 0; tap < 2; tap = tap + 1) begin
        code = s2_codes[32*tap+2*lane +: 2];
        if (~s2_term[16*tap+lane]) begin
          negated[tap] = 12'd0;
        end else begin
          case (code)
            2'd0: negated[tap] = weight_times_three[12*tap +: 12];
            2'd1: negated[tap] = weight_times_one[12*tap +: 12];
            2'd2: negated[tap] = weight_times_minus_one[12*tap +: 12];
            default: negated[tap] = weight_times_minus_three[12*tap +: 12];
          endcase
        end
      end
      lane_sum = {{2{s2_samples[8*lane+7]}}, s2_samples[8*lane +: 8], 4'd0} +
                 {{2{negated[0][11]}}, negated[0]} +
                 {{2{negated[1][11]}}, negated[1]};
      sums[14*lane +: 14] = lane_sum;
    end
  end

  // stage 3: round half away from zero and saturate
  reg [127:0] samples;
  reg [13:0]  rounded;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      rounded = s3_sums[14*lane +: 14] + 14'd7 + {13'd0, ~s3_sums[14*lane+13]};
      if (~rounded[13] & (rounded[12:11] != 2'b00)) begin
        samples[8*lane +: 8] = 8'h7f;
      end else if (rounded[13] & (rounded[12:11] != 2'b11)) begin
        samples[8*lane +: 8] = 8'h80;
      end else begin
        samples[8*lane +: 8] = rounded[11:4];
      end
    end
  end

  // stage 4: slicer
  reg [31:0] decisions;
  reg [1:0]  level_code;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      level_code = {1'b0, $signed(s4_samples[8*lane +: 8]) >= $signed(thresholds[7:0])} +
                   {1'b0, $signed(s4_samples[8*lane +: 8]) >= $signed(thresholds[15:8])} +
                   {1'b0, $signed(s4_samples[8*lane +: 8]) >= $signed(thresholds[23:16])};
      decisions[2*lane +: 2] = level_code;
    end
  end

  // stage 5: sign-sign products
  reg [31:0] agree;
  reg [31:0] disagree;
  reg [8:0]  error;
  reg [7:0]  nominal;
  reg        above;
  reg        below;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      nominal = levels[8*s5_decisions[2*lane +: 2] +: 8];
      error = {s5_samples[8*lane+7], s5_samples[8*lane +: 8]} - {nominal[7], nominal};
      above = ~error[8] & (error != 9'd0);
      below = error[8];
      for (tap = 0; tap < 2; tap = tap + 1) begin
        agree[16*tap+lane] = s5_term[16*tap+lane] & ((above & s5_sign[16*tap+lane]) | (below & ~s5_sign[16*tap+lane]));
        disagree[16*tap+lane] = s5_term[16*tap+lane] & ((above & ~s5_sign[16*tap+lane]) | (below & s5_sign[16*tap+lane]));
      end
    end
  end

  // stage 6: majority vote
  reg [4:0] agree_count;
  reg [4:0] disagree_count;
  reg [1:0] vote_up;
  reg [1:0] vote_down;

  always @(*) begin
    for (tap = 0; tap < 2; tap = tap + 1) begin
      agree_count = 5'd0;
      disagree_count = 5'd0;
      for (lane = 0; lane < 16; lane = lane + 1) begin
        agree_count = agree_count + {4'd0, s6_agree[16*tap+lane]};
        disagree_count = disagree_count + {4'd0, s6_disagree[16*tap+lane]};
      end
      vote_up[tap] = lms_enable[tap] & (agree_count > disagree_count);
      vote_down[tap] = lms_enable[tap] & (agree_count < disagree_count);
    end
  end

  // weight update, one queued step per word entering stage 2
  reg [19:0] weight_next;
  reg [10:0] weight_base;
  reg [10:0] weight_sum;
  reg [11:0] weight_wide;
  reg [23:0] multiple_one;
  reg [23:0] multiple_minus_one;
  reg [23:0] multiple_three;
  reg [23:0] multiple_minus_three;

  always @(*) begin
    for (tap = 0; tap < 2; tap = tap + 1) begin
      weight_base = weight_load[tap] ? {weight_load_data[9], weight_load_data} : {weight[10*tap+9], weight[10*tap +: 10]};
      if (s1_valid & apply_ready & queued_up[tap]) begin
        weight_sum = weight_base + 11'd1;
      end else if (s1_valid & apply_ready & queued_down[tap]) begin
        weight_sum = weight_base - 11'd1;
      end else begin
        weight_sum = weight_base;
      end
      if (weight_sum[10] != weight_sum[9]) begin
        weight_next[10*tap +: 10] = weight_sum[10] ? 10'h200 : 10'h1ff;
      end else begin
        weight_next[10*tap +: 10] = weight_sum[9:0];
      end
      weight_wide = {{2{weight_next[10*tap+9]}}, weight_next[10*tap +: 10]};
      multiple_one[12*tap +: 12] = weight_wide;
      multiple_minus_one[12*tap +: 12] = 12'd0 - weight_wide;
      multiple_three[12*tap +: 12] = weight_wide + {weight_wide[10:0], 1'b0};
      multiple_minus_three[12*tap +: 12] = 12'd0 - weight_wide - {weight_wide[10:0], 1'b0};
    end
  end

  // valid chain
  always @(posedge control_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s4_valid <= 1'b0;
      s4_flush <= 1'b0;
      s5_valid <= 1'b0;
      s5_flush <= 1'b0;
    end else begin
      s1_valid <= word_valid;
      s1_flush <= word_flush;
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
      s3_valid <= s2_valid;
      s3_flush <= s2_flush;
      s4_valid <= s3_valid;
      s4_flush <= s3_flush;
      s5_valid <= s4_valid;
      s5_flush <= s4_flush;
    end
  end

  // stage 1 registers
  always @(posedge stage_clk[0]) begin
    if (rst) begin
      word_index <= 7'd0;
      word_index_wrapped <= 1'b0;
      last_delay <= 22'd0;
    end else if (word_valid) begin
      word_index <= word_index + 7'd1;
      last_delay <= delay;
      if (word_index == 7'd127) begin
        word_index_wrapped <= 1'b1;
      end
    end
  end

  always @(posedge stage_clk[0]) begin
    s1_tag <= word_tag;
    s1_samples <= word_data;
    s1_lanes <= delay_lanes;
    s1_from_memory <= from_memory;
    s1_half <= {source_index[7], source_index[0]};
    s1_slot <= {source_index[9:7], source_index[2:0]};
    s1_current_exists <= current_exists;
    s1_previous_exists <= previous_exists & ~delay_changed;
  end

  // stage 2 registers
  always @(posedge stage_clk[1]) begin
    s2_tag <= s1_tag;
    s2_samples <= s1_samples;
    s2_codes <= aligned;
    s2_term <= term;
    if (s1_valid) begin
      previous_word <= current_word;
    end
  end

  // stage 3 registers
  always @(posedge stage_clk[2]) begin
    s3_tag <= s2_tag;
    s3_sums <= sums;
    for (tap = 0; tap < 2; tap = tap + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        s3_sign[16*tap+lane] <= s2_codes[32*tap+2*lane+1];
      end
    end
    s3_term <= s2_term;
  end

  // stage 4 registers
  always @(posedge stage_clk[3]) begin
    s4_tag <= s3_tag;
    s4_samples <= samples;
    s4_sign <= s3_sign;
    s4_term <= s3_term;
  end

  // stage 5 registers
  always @(posedge stage_clk[4]) begin
    if (rst) begin
      decided_index <= 7'd0;
    end else if (s4_valid) begin
      decided_index <= decided_index + 7'd1;
    end
  end

  always @(posedge stage_clk[4]) begin
    s5_tag <= s4_tag;
    s5_samples <= s4_samples;
    s5_decisions <= decisions;
    s5_index <= decided_index;
    s5_sign <= s4_sign;
    s5_term <= s4_term;
    if (s4_valid) begin
      window[decided_index[2:0]] <= decisions;
    end
  end

  // weight update
  always @(posedge weight_clk) begin
    if (rst) begin
      apply_slot <= 3'd0;
      apply_ready <= 1'b0;
      weight_load <= 2'b00;
      weight <= 20'd0;
      weight_times_one <= 24'd0;
      weight_times_minus_one <= 24'd0;
      weight_times_three <= 24'd0;
      weight_times_minus_three <= 24'd0;
    end else begin
      weight_load <= weight_write;
      if (s1_valid) begin
        apply_slot <= apply_slot + 3'd1;
        if (apply_slot == 3'd7) begin
          apply_ready <= 1'b1;
        end
      end
      weight <= weight_next;
      weight_times_one <= multiple_one;
      weight_times_minus_one <= multiple_minus_one;
      weight_times_three <= multiple_three;
      weight_times_minus_three <= multiple_minus_three;
    end
  end

  // The step for the next word is read ahead to keep the slot lookup out of
  // the weight update. Its slot was written seven words earlier, so the load
  // on the edge that moves the previous word into stage 2 is already final.
  wire [2:0] next_apply_slot = apply_slot + {2'd0, s1_valid};

  always @(posedge weight_clk) begin
    weight_load_data <= weight_write_data;
    queued_up <= step_up[next_apply_slot];
    queued_down <= step_down[next_apply_slot];
  end

  // majority vote registers
  always @(posedge vote_clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      step_slot <= 3'd0;
    end else begin
      s6_valid <= s5_valid;
      if (s6_valid) begin
        step_slot <= step_slot + 3'd1;
      end
    end
  end

  always @(posedge vote_clk) begin
    s6_agree <= agree;
    s6_disagree <= disagree;
    if (s6_valid) begin
      step_up[step_slot] <= vote_up;
      step_down[step_slot] <= vote_down;
    end
  end

endmodule
