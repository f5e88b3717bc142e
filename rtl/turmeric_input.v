module turmeric_input #(
  parameter FRAME_WORDS = 224
) (
  input          clk,
  input          rst,
  input          test_enable,

  input          in_valid,
  input          in_sof,
  input  [127:0] in_data,
  output         in_ready,

  input          table_swap,
  input          frame_release,
  output [1:0]   buffer_occupied,

  output         word_valid,
  output         word_flush,
  output [127:0] word_data,
  output [11:0]  word_tag,

  output reg     event_frame_in,
  output reg     event_dropped_word,
  output reg     event_abandoned,
  output reg     event_flush
);

  reg         ready;
  reg         pin_valid;
  reg         pin_sof;
  reg         pin_ready;
  reg [127:0] pin_data;

  reg [7:0]   position;
  reg         frame_buffer;
  reg         tail_due;
  reg         copy_busy;
  reg [1:0]   occupied;
  reg         release_pointer;
  reg [7:0]   idle_count;

  assign in_ready = ready & ~rst;
  assign buffer_occupied = occupied;

  // framing of the registered word
  wire start_due = position == 8'd0;
  wire word_start = pin_valid & pin_sof;
  wire word_drop = pin_valid & ~pin_sof & start_due;
  wire word_enter = pin_valid & ~word_drop;
  wire word_continue = word_enter & ~pin_sof;
  wire word_last = word_continue & (position == FRAME_WORDS - 1);
  wire word_tail = word_start & tail_due;
  wire word_abandon = word_start & ~start_due;
  wire idle_cycle = tail_due & pin_ready & ~word_enter;
  wire flush = idle_cycle & (idle_count == 8'd255);

  wire [7:0] word_address = word_start ? 8'd1 : position + 8'd1;
  wire tag_buffer = flush ? ~frame_buffer : frame_buffer;

  assign word_valid = word_enter;
  assign word_flush = flush;
  assign word_data = pin_data;
  assign word_tag = {word_tail, word_last, word_start, word_address, tag_buffer};

  // next state
  reg [7:0] position_next;
  reg [1:0] occupied_next;

  always @(*) begin
    if (word_start) begin
      position_next = 8'd1;
    end else if (word_last) begin
      position_next = 8'd0;
    end else if (word_continue) begin
      position_next = position + 8'd1;
    end else begin
      position_next = position;
    end
  end

  wire frame_buffer_next = word_last ? ~frame_buffer : frame_buffer;
  wire tail_due_next = word_last | (tail_due & ~word_tail & ~flush);
  wire copy_busy_next = word_tail | flush | (copy_busy & ~table_swap);

  always @(*) begin
    occupied_next = occupied;
    if (frame_release) begin
      occupied_next[release_pointer] = 1'b0;
    end
    if (word_last) begin
      occupied_next[frame_buffer] = 1'b1;
    end
  end

  // in_ready for the next cycle
  // a word accepted in this cycle is still unseen here, so while in_ready is
  // high the next word must be safe after any one further word
  wire next_start_due = position_next == 8'd0;
  wire next_first_done = position_next == 8'd1;
  wire next_before_last = position_next == FRAME_WORDS - 1;
  wire next_buffer_busy = occupied_next[frame_buffer_next];
  wire tail_blocked = tail_due_next & copy_busy_next;

  wire safe_one = next_start_due ? ~tail_blocked :
                  next_first_done ? ~next_buffer_busy :
                  1'b1;
  wire safe_two = safe_one & (next_start_due ? ~next_buffer_busy :
                              next_before_last ? ~copy_busy_next :
                              1'b1);
  wire ready_next = in_ready ? safe_two : safe_one;

  // clock gates
  wire events_live = event_frame_in | event_dropped_word | event_abandoned | event_flush;
  wire control_enable = rst | in_valid | pin_valid | table_swap | frame_release | tail_due | events_live | (ready_next ^ ready);
  wire control_clk;
  wire data_clk;

  turmeric_clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  turmeric_clock_gate data_gate (
    .clk(clk),
    .enable(in_valid & ready),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  // pin registers
  always @(posedge data_clk) begin
    pin_data <= in_data;
  end

  always @(posedge control_clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_sof <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_valid & in_ready;
      pin_sof <= in_sof;
      pin_ready <= in_ready;
    end
  end

  // frame state
  always @(posedge control_clk) begin
    if (rst) begin
      ready <= 1'b1;
      position <= 8'd0;
      frame_buffer <= 1'b0;
      tail_due <= 1'b0;
      copy_busy <= 1'b0;
      occupied <= 2'b00;
      release_pointer <= 1'b0;
      idle_count <= 8'd0;
    end else begin
      ready <= ready_next;
      position <= position_next;
      frame_buffer <= frame_buffer_next;
      tail_due <= tail_due_next;
      copy_busy <= copy_busy_next;
      occupied <= occupied_next;
      if (frame_release) begin
        release_pointer <= ~release_pointer;
      end
      if (~tail_due) begin
        idle_count <= 8'd0;
      end else if (idle_cycle) begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

  // counter events
  always @(posedge control_clk) begin
    if (rst) begin
      event_frame_in <= 1'b0;
      event_dropped_word <= 1'b0;
      event_abandoned <= 1'b0;
      event_flush <= 1'b0;
    end else begin
      event_frame_in <= word_last;
      event_dropped_word <= word_drop;
      event_abandoned <= word_abandon;
      event_flush <= flush;
    end
  end

endmodule
