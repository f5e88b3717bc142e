module turmeric_registers #(
  parameter SUBDECODERS = 16
) (
  input          clk,
  input          rst,
  input          test_enable,

  input          access_request,
  input          access_write,
  input  [9:0]   access_address,
  input  [31:0]  access_write_data,
  output         access_done,
  output [31:0]  access_read_data,

  output [23:0]  thresholds,
  output [31:0]  levels,
  output [3:0]   mu,
  output [10:0]  echo_delay1,
  output [10:0]  echo_delay2,
  output         adapt_enable,
  output [1:0]   lms_enable,

  output [1:0]   weight_write,
  output [9:0]   weight_write_data,
  input  [9:0]   weight1,
  input  [9:0]   weight2,

  output         acc_request,
  output         acc_write,
  output [5:0]   acc_index,
  output [23:0]  acc_write_data,
  input          acc_done,
  input  [23:0]  acc_read_data,

  input  [511:0] working_table,

  input          event_frame_in,
  input          event_frame_out,
  input          event_dropped_word,
  input          event_abandoned,
  input          event_flush
);

  localparam [5:0] ID_INDEX         = 6'd0;
  localparam [5:0] CONTROL_INDEX    = 6'd1;
  localparam [5:0] THRESHOLDS_INDEX = 6'd2;
  localparam [5:0] LEVELS_INDEX     = 6'd3;
  localparam [5:0] MU_INDEX         = 6'd4;
  localparam [5:0] DELAY1_INDEX     = 6'd5;
  localparam [5:0] DELAY2_INDEX     = 6'd6;
  localparam [5:0] WEIGHT1_INDEX    = 6'd7;
  localparam [5:0] WEIGHT2_INDEX    = 6'd8;
  localparam [5:0] COUNTER_INDEX    = 6'd9;

  localparam [31:0] IDENTIFICATION = {16'h544D, 8'h01, SUBDECODERS[7:0]};

  // address decode
  wire [5:0] index = access_address[5:0];
  wire in_register_space = (access_address[9:6] == 4'b0000);
  wire in_acc_space = (access_address[9:6] == 4'b0001);
  wire in_table_space = (access_address[9:6] == 4'b0010);

  wire write_strobe = access_request && access_write && in_register_space;
  wire write_control = write_strobe && (index == CONTROL_INDEX);
  wire write_thresholds = write_strobe && (index == THRESHOLDS_INDEX);
  wire write_levels = write_strobe && (index == LEVELS_INDEX);
  wire write_mu = write_strobe && (index == MU_INDEX);
  wire write_delay1 = write_strobe && (index == DELAY1_INDEX);
  wire write_delay2 = write_strobe && (index == DELAY2_INDEX);
  wire write_weight1 = write_strobe && (index == WEIGHT1_INDEX);
  wire write_weight2 = write_strobe && (index == WEIGHT2_INDEX);

  // write clamps
  wire [3:0] mu_field = access_write_data[3:0];
  wire [3:0] mu_clamped = (mu_field < 4'd4) ? 4'd4 :
                          (mu_field > 4'd12) ? 4'd12 :
                          mu_field;

  wire [10:0] delay_field = access_write_data[10:0];
  wire [10:0] delay_clamped = (delay_field < 11'd64) ? 11'd64 :
                              (delay_field > 11'd2000) ? 11'd2000 :
                              delay_field;

  // control
  reg  [2:0] control;
  wire control_clk;

  turmeric_clock_gate control_gate (
    .clk(clk),
    .enable(rst || write_control),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always @(posedge control_clk) begin
    if (rst) begin
      control <= 3'b111;
    end else begin
      control <= access_write_data[2:0];
    end
  end

  // thresholds
  reg  [23:0] thresholds_value;
  wire thresholds_clk;

  turmeric_clock_gate thresholds_gate (
    .clk(clk),
    .enable(rst || write_thresholds),
    .test_enable(test_enable),
    .gated_clk(thresholds_clk)
  );

  always @(posedge thresholds_clk) begin
    if (rst) begin
      thresholds_value <= 24'h4000C0;
    end else begin
      thresholds_value <= access_write_data[23:0];
    end
  end

  // nominal levels
  reg  [31:0] levels_value;
  wire levels_clk;

  turmeric_clock_gate levels_gate (
    .clk(clk),
    .enable(rst || write_levels),
    .test_enable(test_enable),
    .gated_clk(levels_clk)
  );

  always @(posedge levels_clk) begin
    if (rst) begin
      levels_value <= 32'h6020E0A0;
    end else begin
      levels_value <= access_write_data;
    end
  end

  // adaptation step
  reg  [3:0] mu_value;
  wire mu_clk;

  turmeric_clock_gate mu_gate (
    .clk(clk),
    .enable(rst || write_mu),
    .test_enable(test_enable),
    .gated_clk(mu_clk)
  );

  always @(posedge mu_clk) begin
    if (rst) begin
      mu_value <= 4'd8;
    end else begin
      mu_value <= mu_clamped;
    end
  end

  // echo delays
  reg  [10:0] delay1_value;
  reg  [10:0] delay2_value;
  wire delay1_clk;
  wire delay2_clk;

  turmeric_clock_gate delay1_gate (
    .clk(clk),
    .enable(rst || write_delay1),
    .test_enable(test_enable),
    .gated_clk(delay1_clk)
  );

  always @(posedge delay1_clk) begin
    if (rst) begin
      delay1_value <= 11'd64;
    end else begin
      delay1_value <= delay_clamped;
    end
  end

  turmeric_clock_gate delay2_gate (
    .clk(clk),
    .enable(rst || write_delay2),
    .test_enable(test_enable),
    .gated_clk(delay2_clk)
  );

  always @(posedge delay2_clk) begin
    if (rst) begin
      delay2_value <= 11'd128;
    end else begin
      delay2_value <= delay_clamped;
    end
  end

  // weight write strobes
  reg  [1:0] weight_strobe;
  reg  [9:0] weight_data;
  wire weight_clk;

  turmeric_clock_gate weight_gate (
    .clk(clk),
    .enable(rst || write_weight1 || write_weight2 || (weight_strobe != 2'b00)),
    .test_enable(test_enable),
    .gated_clk(weight_clk)
  );

  always @(posedge weight_clk) begin
    if (rst) begin
      weight_strobe <= 2'b00;
      weight_data <= 10'd0;
    end else begin
      weight_strobe <= {write_weight2, write_weight1};
      weight_data <= access_write_data[9:0];
    end
  end

  // event counters
  wire [4:0] events = {event_flush, event_abandoned, event_dropped_word, event_frame_out, event_frame_in};
  wire [31:0] counter_value [0:4];

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : counter
      reg  [31:0] count;
      wire count_clk;

      turmeric_clock_gate gate (
        .clk(clk),
        .enable(rst || events[i]),
        .test_enable(test_enable),
        .gated_clk(count_clk)
      );

      always @(posedge count_clk) begin
        if (rst) begin
          count <= 32'd0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counter_value[i] = count;
    end
  endgenerate

  // accumulator access
  // an access left behind by a fabric reset still runs to its acc_done, so a new one waits for it
  // and only an access started for the current bridge request reports back
  reg        acc_active;
  reg        acc_owned;
  reg        acc_write_value;
  reg  [5:0] acc_index_value;
  reg [23:0] acc_data_value;

  wire acc_start = access_request && in_acc_space && !acc_active;
  wire acc_control_clk;
  wire acc_fields_clk;

  turmeric_clock_gate acc_control_gate (
    .clk(clk),
    .enable(rst || acc_start || acc_active),
    .test_enable(test_enable),
    .gated_clk(acc_control_clk)
  );

  always @(posedge acc_control_clk) begin
    if (rst) begin
      acc_active <= 1'b0;
      acc_owned <= 1'b0;
    end else if (acc_start) begin
      acc_active <= 1'b1;
      acc_owned <= 1'b1;
    end else begin
      if (acc_done) begin
        acc_active <= 1'b0;
      end
      if (acc_done || !access_request) begin
        acc_owned <= 1'b0;
      end
    end
  end

  turmeric_clock_gate acc_fields_gate (
    .clk(clk),
    .enable(rst || acc_start),
    .test_enable(test_enable),
    .gated_clk(acc_fields_clk)
  );

  always @(posedge acc_fields_clk) begin
    if (rst) begin
      acc_write_value <= 1'b0;
      acc_index_value <= 6'd0;
      acc_data_value <= 24'd0;
    end else begin
      acc_write_value <= access_write;
      acc_index_value <= index;
      acc_data_value <= access_write_data[23:0];
    end
  end

  // read multiplexer
  reg [31:0] register_read_data;

  always @(*) begin
    case (index)
      ID_INDEX:             register_read_data = IDENTIFICATION;
      CONTROL_INDEX:        register_read_data = {29'd0, control};
      THRESHOLDS_INDEX:     register_read_data = {8'd0, thresholds_value};
      LEVELS_INDEX:         register_read_data = levels_value;
      MU_INDEX:             register_read_data = {28'd0, mu_value};
      DELAY1_INDEX:         register_read_data = {21'd0, delay1_value};
      DELAY2_INDEX:         register_read_data = {21'd0, delay2_value};
      WEIGHT1_INDEX:        register_read_data = {{22{weight1[9]}}, weight1};
      WEIGHT2_INDEX:        register_read_data = {{22{weight2[9]}}, weight2};
      COUNTER_INDEX:        register_read_data = counter_value[0];
      COUNTER_INDEX + 6'd1: register_read_data = counter_value[1];
      COUNTER_INDEX + 6'd2: register_read_data = counter_value[2];
      COUNTER_INDEX + 6'd3: register_read_data = counter_value[3];
      COUNTER_INDEX + 6'd4: register_read_data = counter_value[4];
      default:              register_read_data = 32'd0;
    endcase
  end

  wire [7:0] table_entry = working_table[8 * index +: 8];

  assign access_read_data = in_register_space ? register_read_data :
                            in_acc_space ? {{8{acc_read_data[23]}}, acc_read_data} :
                            in_table_space ? {{24{table_entry[7]}}, table_entry} :
                            32'd0;

  assign access_done = access_request && (!in_acc_space || (acc_done && acc_owned));

  // outputs
  assign adapt_enable = control[0];
  assign lms_enable = control[2:1];
  assign thresholds = thresholds_value;
  assign levels = levels_value;
  assign mu = mu_value;
  assign echo_delay1 = delay1_value;
  assign echo_delay2 = delay2_value;
  assign weight_write = weight_strobe;
  assign weight_write_data = weight_data;
  assign acc_request = acc_active;
  assign acc_write = acc_write_value;
  assign acc_index = acc_index_value;
  assign acc_write_data = acc_data_value;

endmodule
