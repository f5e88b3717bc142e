`timescale 1ns/1ps

module turmeric_tb;

  localparam int GAP_CYCLES = 600;
  localparam int IDLE_CYCLES = 600;
  localparam int WORD_LIMIT = 8192;
  localparam int FRAME_LIMIT = 128;
  localparam int LINE_LIMIT = 256;
  localparam int CANDIDATE_LIMIT = 16384;
  localparam int STALL_LIMIT = 8000;
  localparam int DELIVERY_LIMIT = 20000;
  localparam int BUS_LIMIT = 1000;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLDS = 12'h008;
  localparam logic [11:0] ADDRESS_LEVELS = 12'h00C;
  localparam logic [11:0] ADDRESS_MU = 12'h010;
  localparam logic [11:0] ADDRESS_ECHO_DELAY1 = 12'h014;
  localparam logic [11:0] ADDRESS_ECHO_DELAY2 = 12'h018;
  localparam logic [11:0] ADDRESS_ECHO_WEIGHT1 = 12'h01C;
  localparam logic [11:0] ADDRESS_ECHO_WEIGHT2 = 12'h020;
  localparam logic [11:0] ADDRESS_FRAMES_IN = 12'h024;
  localparam logic [11:0] ADDRESS_FRAMES_OUT = 12'h028;
  localparam logic [11:0] ADDRESS_DROPPED_WORDS = 12'h02C;
  localparam logic [11:0] ADDRESS_ABANDONED_FRAMES = 12'h030;
  localparam logic [11:0] ADDRESS_FLUSHES = 12'h034;
  localparam logic [11:0] ADDRESS_ACC = 12'h100;
  localparam logic [11:0] ADDRESS_TABLE = 12'h200;
  localparam logic [11:0] ADDRESS_END = 12'hFFF;

  localparam int PACE_FULL = 0;
  localparam int PACE_ALTERNATE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int MONITOR_IGNORE = 0;
  localparam int MONITOR_SILENT = 1;
  localparam int MONITOR_COMPARE = 2;
  localparam int MONITOR_COUNT = 3;

  // ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [127:0] in_data = '0;
  wire in_ready;
  wire out_valid;
  wire out_sof;
  wire [31:0] out_data;
  logic out_ready = 1'b0;

  logic [263:0] tx_in = '0;
  wire [263:0] tx_out;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  turmeric dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .out_ready(out_ready),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real core_period = 1.0;
  real fabric_period = 2.5;
  int core_reset_cycles = 10;
  int fabric_reset_cycles = 4;
  int error_count = 0;
  int error_limit = 1;

  // case data
  string case_name = "";
  logic [131:0] input_words [0:WORD_LIMIT-1];
  logic [35:0] output_words [0:WORD_LIMIT-1];
  logic [511:0] frame_tables [0:FRAME_LIMIT-1];
  logic [43:0] settings_lines [0:LINE_LIMIT-1];
  logic [43:0] change_lines [0:LINE_LIMIT-1];
  logic [43:0] final_lines [0:LINE_LIMIT-1];
  int case_frames = 0;
  int case_words = 0;
  logic [43:0] traffic_lines [0:LINE_LIMIT-1];
  logic [35:0] candidate_words [0:CANDIDATE_LIMIT-1];
  logic [31:0] received_words [0:WORD_LIMIT-1];

  // core side state
  int core_cycle = 0;
  logic [263:0] tx_sent [0:2];
  int tx_count = 0;

  bit stream_running = 1'b0;
  bit random_traffic = 1'b0;
  bit garbage_when_idle = 1'b0;
  bit input_done = 1'b0;
  real input_done_time = 0.0;
  bit word_accepted = 1'b0;
  bit word_arrived = 1'b0;
  int word_index = 0;
  int gap_left = 0;
  int pace = PACE_FULL;
  int stall_cycles = 0;
  bit change_waiting = 1'b0;
  bit change_applied = 1'b0;
  bit single_pending = 1'b0;
  logic single_sof = 1'b0;

  int ready_mode = READY_HIGH;
  int monitor_mode = MONITOR_IGNORE;
  int output_index = 0;
  int expected_frame = -1;
  int expected_word = 0;
  int words_taken = 0;
  int sof_seen = 0;
  int sof_cycle [0:FRAME_LIMIT-1];
  int sof_words [0:FRAME_LIMIT-1];
  real sof_time [0:FRAME_LIMIT-1];
  bit hold_pending = 1'b0;
  logic hold_sof = 1'b0;
  logic [31:0] hold_data = '0;
  int in_ready_low_held = 0;

  bit reset_checks = 1'b0;
  bit outputs_judged = 1'b0;
  bit require_in_ready = 1'b0;
  bit expect_accept_after_reset = 1'b0;
  bit core_reset_before = 1'b0;

  // fabric side state
  bit hready_forced = 1'b0;
  int fabric_resets = 0;
  int fabric_cycle = 0;
  bit bus_stop = 1'b0;

  // reset synchronizer models
  logic [1:0] core_reset_stages = 2'b11;
  logic [1:0] fabric_reset_stages = 2'b11;

  always @(posedge core_clk) begin
    core_reset_stages <= {core_reset_stages[0], core_rst_n};
  end

  always @(posedge fabric_clk) begin
    fabric_reset_stages <= {fabric_reset_stages[0], fabric_rst_n};
  end

  // with test_mode high a reset follows its pin. A cycle then counts as in reset
  // from the pin's fall, but the ports are judged only once an edge has seen the
  // pin low and while it stays low.
  wire core_in_reset = test_mode ? !core_reset_stages[0] || !core_rst_n : !core_reset_stages[1];
  wire core_reset_held = test_mode ? !core_reset_stages[0] && !core_rst_n : !core_reset_stages[1];
  wire fabric_in_reset = test_mode ? !fabric_reset_stages[0] || !fabric_rst_n : !fabric_reset_stages[1];
  wire fabric_reset_held = test_mode ? !fabric_reset_stages[0] && !fabric_rst_n : !fabric_reset_stages[1];

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, reason, core_cycle, $realtime);
    error_count++;
    if (error_count >= error_limit) begin
      $finish;
    end
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // register semantics
  function automatic logic [31:0] sign_extend10(input logic [31:0] value);
    return {{22{value[9]}}, value[9:0]};
  endfunction

  function automatic logic [31:0] sign_extend24(input logic [31:0] value);
    return {{8{value[23]}}, value[23:0]};
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [31:0] nominal_level(input int code);
    case (code % 4)
      0: return -32'sd96;
      1: return -32'sd32;
      2: return 32'sd32;
      default: return 32'sd96;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address >= ADDRESS_ACC && address < ADDRESS_ACC + 12'h100) begin
      return nominal_level(int'(address[7:2])) << 16;
    end
    if (address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 12'h100) begin
      return nominal_level(int'(address[7:2]));
    end
    case (address)
      ADDRESS_CONTROL: return 32'h7;
      ADDRESS_THRESHOLDS: return 32'h0040_00C0;
      ADDRESS_LEVELS: return 32'h6020_E0A0;
      ADDRESS_MU: return 32'd8;
      ADDRESS_ECHO_DELAY1: return 32'd64;
      ADDRESS_ECHO_DELAY2: return 32'd128;
      default: return 32'h0;
    endcase
  endfunction

  // what a read returns after a write of value, for writable addresses
  function automatic logic [31:0] written_value(input logic [11:0] address, input logic [31:0] value);
    if (address >= ADDRESS_ACC && address < ADDRESS_ACC + 12'h100) begin
      return sign_extend24(value);
    end
    case (address)
      ADDRESS_CONTROL: return value & 32'h7;
      ADDRESS_THRESHOLDS: return value & 32'h00FF_FFFF;
      ADDRESS_LEVELS: return value;
      ADDRESS_MU: return 32'(clamp(int'(value[3:0]), 4, 12));
      ADDRESS_ECHO_DELAY1: return 32'(clamp(int'(value[10:0]), 64, 2000));
      ADDRESS_ECHO_DELAY2: return 32'(clamp(int'(value[10:0]), 64, 2000));
      ADDRESS_ECHO_WEIGHT1: return sign_extend10(value);
      ADDRESS_ECHO_WEIGHT2: return sign_extend10(value);
      default: return reset_value(address);
    endcase
  endfunction

  // case files
  task automatic load_case(input string name);
    string folder;
    bit found;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "settings.hex"}, settings_lines);
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "output.hex"}, output_words);
    $readmemh({folder, "tables.hex"}, frame_tables);
    $readmemh({folder, "final.hex"}, final_lines);

    found = 1'b0;
    for (int i = 0; i < LINE_LIMIT && !found; i++) begin
      found = settings_lines[i][43:32] == ADDRESS_END;
    end
    if (!found) begin
      fail({"no end line in settings.hex of ", name});
    end
    found = 1'b0;
    for (int i = 0; i < LINE_LIMIT && !found; i++) begin
      found = final_lines[i][43:32] == ADDRESS_END;
    end
    if (!found) begin
      fail({"no end line in final.hex of ", name});
    end
    found = 1'b0;
    for (int i = 0; i < WORD_LIMIT && !found; i++) begin
      found = input_words[i][131];
    end
    if (!found) begin
      fail({"no end of stream in input.hex of ", name});
    end

    // register changes during the stream
    found = 1'b0;
    for (int i = 0; i < WORD_LIMIT && !input_words[i][131] && !found; i++) begin
      found = input_words[i][130];
    end
    if (found) begin
      foreach (change_lines[i]) begin
        change_lines[i] = '0;
      end
      $readmemh({folder, "settings2.hex"}, change_lines);
      found = 1'b0;
      for (int i = 0; i < LINE_LIMIT && !found; i++) begin
        found = change_lines[i][43:32] == ADDRESS_END;
      end
      if (!found) begin
        fail({"no end line in settings2.hex of ", name});
      end
    end

    case_frames = 0;
    case_words = 0;
    while (case_words < WORD_LIMIT && !output_words[case_words][35]) begin
      if (output_words[case_words][32]) begin
        case_frames++;
      end
      case_words++;
    end
    if (case_words == WORD_LIMIT) begin
      fail({"no end marker in output.hex of ", name});
    end
  endtask

  // drive a quarter period after the edge, sample at half
  function automatic void drive_core();
    logic [131:0] word;
    logic [287:0] tx_random;

    tx_random = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    tx_in = tx_random[263:0];
    tx_sent[2] = tx_sent[1];
    tx_sent[1] = tx_sent[0];
    tx_sent[0] = tx_in;
    tx_count++;

    case (ready_mode)
      READY_LOW: out_ready = 1'b0;
      READY_RANDOM: out_ready = ($urandom % 4) != 0;
      default: out_ready = 1'b1;
    endcase

    if (word_accepted) begin
      word_accepted = 1'b0;
      word_index++;
      word_arrived = 1'b1;
    end

    if (random_traffic) begin
      in_valid = 1'($urandom % 2);
      in_sof = ($urandom % 160) == 0;
      in_data = random_word();
    end else if (stream_running) begin
      word = input_words[word_index];
      if (word_arrived) begin
        word_arrived = 1'b0;
        gap_left = word[129] ? GAP_CYCLES : 0;
        change_applied = 1'b0;
      end
      if (word[131]) begin
        stream_running = 1'b0;
        input_done = 1'b1;
        input_done_time = $realtime;
        in_valid = 1'b0;
      end else if (gap_left > 0) begin
        gap_left--;
        idle_inputs();
      end else if (word[130] && !change_applied) begin
        change_waiting = 1'b1;
        idle_inputs();
      end else if (offer_now()) begin
        in_valid = 1'b1;
        in_sof = word[128];
        in_data = word[127:0];
      end else begin
        idle_inputs();
      end
    end else if (single_pending) begin
      in_valid = 1'b1;
      in_sof = single_sof;
      in_data = random_word();
    end else begin
      idle_inputs();
    end
  endfunction

  function automatic bit offer_now();
    case (pace)
      PACE_ALTERNATE: return core_cycle[0];
      default: return 1'b1;
    endcase
  endfunction

  function automatic void idle_inputs();
    in_valid = 1'b0;
    if (garbage_when_idle) begin
      in_sof = 1'($urandom % 2);
      in_data = random_word();
    end
  endfunction

  function automatic void sample_core();
    // pass-through
    if (tx_count >= 3 && tx_out != tx_sent[2]) begin
      fail("tx_out differs from tx_in of two core cycles earlier");
    end

    // core reset
    if (reset_checks && core_reset_held) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready high while the core domain is in reset");
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid high while the core domain is in reset");
      end
    end
    if (core_in_reset) begin
      hold_pending = 1'b0;
      outputs_judged = reset_checks;
    end
    if (!core_in_reset && core_reset_before) begin
      if (expect_accept_after_reset) begin
        expect_accept_after_reset = 1'b0;
        if (in_valid && !in_ready) begin
          fail("first word not accepted in the first cycle after the core reset ended");
        end
      end
    end
    core_reset_before = core_in_reset;

    // samples
    if (require_in_ready && !in_ready) begin
      fail("in_ready low while the block is idle");
    end
    if (in_valid && in_ready && !random_traffic) begin
      word_accepted = 1'b1;
      single_pending = 1'b0;
    end
    if (stream_running && in_valid && !in_ready) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("in_ready low for %0d cycles with word %0d of %s offered", stall_cycles, word_index, case_name));
      end
    end else begin
      stall_cycles = 0;
    end
    if (ready_mode == READY_LOW) begin
      if (!in_ready) begin
        in_ready_low_held++;
      end
    end

    // decisions
    if (outputs_judged && hold_pending) begin
      if (!out_valid || out_sof != hold_sof || out_data != hold_data) begin
        fail($sformatf("decision output changed while out_ready was low (held sof %0d data %08x, now valid %0d sof %0d data %08x)",
                       hold_sof, hold_data, out_valid, out_sof, out_data));
      end
    end
    hold_pending = out_valid && !out_ready && !core_in_reset;
    hold_sof = out_sof;
    hold_data = out_data;
    if (out_valid && out_ready) begin
      take_word();
    end
  endfunction

  function automatic void take_word();
    logic [35:0] expected;

    if (out_sof) begin
      if (sof_seen < FRAME_LIMIT) begin
        sof_cycle[sof_seen] = core_cycle;
        sof_words[sof_seen] = words_taken;
        sof_time[sof_seen] = $realtime;
      end
      sof_seen++;
    end
    words_taken++;

    case (monitor_mode)
      MONITOR_SILENT: begin
        fail($sformatf("decision word (sof %0d data %08x) delivered while no frame was due", out_sof, out_data));
      end
      MONITOR_COMPARE, MONITOR_COUNT: begin
        expected = output_words[output_index];
        if (expected[35]) begin
          fail($sformatf("decision word %0d (sof %0d data %08x) beyond the %0d words of %s",
                         output_index, out_sof, out_data, case_words, case_name));
        end else begin
          if (expected[32]) begin
            expected_frame++;
            expected_word = 0;
          end
          received_words[output_index] = out_data;
          if (out_sof != expected[32] || (monitor_mode == MONITOR_COMPARE && out_data != expected[31:0])) begin
            fail($sformatf("%s frame %0d word %0d (output word %0d): expected sof %0d data %08x, got sof %0d data %08x",
                           case_name, expected_frame, expected_word, output_index,
                           expected[32], expected[31:0], out_sof, out_data));
          end
          expected_word++;
          output_index++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_cycle > WATCHDOG_CYCLES) begin
        fail("watchdog");
        $finish;
      end
      #(core_period / 4.0);
      drive_core();
      #(core_period / 4.0);
      sample_core();
    end
  endtask

  // hready follows hreadyout
  task automatic fabric_loop();
    forever begin
      @(posedge fabric_clk);
      fabric_cycle++;
      #(fabric_period / 4.0);
      if (!hready_forced) begin
        hready = hreadyout;
      end
      #(fabric_period / 4.0);
      if (reset_checks && fabric_reset_held && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("hreadyout low or hresp high while the fabric reset lasts");
      end
    end
  endtask

  // points in a cycle
  task automatic core_drive_point();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic core_control_point();
    @(posedge core_clk);
    #(core_period * 0.75);
  endtask

  task automatic fabric_drive_point();
    @(posedge fabric_clk);
    #(fabric_period / 4.0);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) begin
      core_control_point();
    end
  endtask

  task automatic wait_fabric_cycles(input int cycles);
    repeat (cycles) begin
      fabric_drive_point();
    end
  endtask

  // AHB master, one transfer at a time with an idle cycle between
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error_response);
    bit ready_at_edge;
    bit error_started;
    int waited;
    int resets_before;

    resets_before = fabric_resets;
    fabric_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;

    // address phase
    waited = 0;
    do begin
      #(fabric_period / 4.0);
      ready_at_edge = hready;
      fabric_drive_point();
      waited++;
      if (waited > BUS_LIMIT) begin
        fail($sformatf("address phase to 0x%03x never accepted", address));
        break;
      end
    end while (!ready_at_edge);

    // data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? value : $urandom;
    error_started = 1'b0;
    waited = 0;
    read_data = '0;
    error_response = 1'b0;
    forever begin
      #(fabric_period / 4.0);
      if (hreadyout) begin
        if (fabric_resets == resets_before) begin
          if (hresp && !error_started) begin
            fail($sformatf("ERROR response from 0x%03x lasted one cycle", address));
          end
          if (!hresp && error_started) begin
            fail($sformatf("ERROR response from 0x%03x dropped hresp in its second cycle", address));
          end
        end
        read_data = hrdata;
        error_response = hresp;
        break;
      end
      if (fabric_resets == resets_before && error_started) begin
        fail($sformatf("ERROR response from 0x%03x held hreadyout low for more than one cycle", address));
      end
      error_started = hresp;
      waited++;
      if (waited > BUS_LIMIT) begin
        fail($sformatf("transfer to 0x%03x never completed", address));
        break;
      end
      fabric_drive_point();
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error_response;

    bus_transfer(1'b1, address, value, 3'd2, unused, error_response);
    if (error_response) begin
      fail($sformatf("write of %08x to 0x%03x ended with ERROR", value, address));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit error_response;

    bus_transfer(1'b0, address, 32'h0, 3'd2, value, error_response);
    if (error_response) begin
      fail($sformatf("read of 0x%03x ended with ERROR", address));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s of 0x%03x: expected %08x, got %08x", what, address, expected, value));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] unused;
    bit error_response;

    bus_transfer(write, address, 32'hFFFF_FFFF, size, unused, error_response);
    if (!error_response) begin
      fail($sformatf("%s to 0x%03x ended with OKAY, expected ERROR", what, address));
    end
  endtask

  task automatic apply_settings();
    for (int i = 0; i < LINE_LIMIT && settings_lines[i][43:32] != ADDRESS_END; i++) begin
      register_write(settings_lines[i][43:32], settings_lines[i][31:0]);
    end
  endtask

  task automatic check_settings_kept();
    for (int i = 0; i < LINE_LIMIT && settings_lines[i][43:32] != ADDRESS_END; i++) begin
      register_expect(settings_lines[i][43:32],
                      written_value(settings_lines[i][43:32], settings_lines[i][31:0]),
                      {case_name, " setting"});
    end
  endtask

  task automatic check_final_values();
    for (int i = 0; i < LINE_LIMIT && final_lines[i][43:32] != ADDRESS_END; i++) begin
      register_expect(final_lines[i][43:32], final_lines[i][31:0], {case_name, " final value"});
    end
  endtask

  task automatic check_reset_values(input bit with_tables, input int sample);
    for (logic [11:0] address = ADDRESS_ID + 12'd4; address <= ADDRESS_FLUSHES; address += 12'd4) begin
      register_expect(address, reset_value(address), "reset value");
    end
    for (int p = 0; p < 64; p++) begin
      if (with_tables || p == sample % 64) begin
        register_expect(ADDRESS_ACC + 12'(4 * p), reset_value(ADDRESS_ACC + 12'(4 * p)), "reset value");
        register_expect(ADDRESS_TABLE + 12'(4 * p), reset_value(ADDRESS_TABLE + 12'(4 * p)), "reset value");
      end
    end
  endtask

  task automatic read_subdecoders(output int subdecoders);
    logic [31:0] value;

    register_read(ADDRESS_ID, value);
    subdecoders = int'(value[7:0]);
    if (value[31:8] !== 24'h544D01 || subdecoders < 13 || subdecoders > 16) begin
      fail($sformatf("ID reads %08x", value));
    end
  endtask

  // resets
  task automatic core_reset_pulse();
    core_drive_point();
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) begin
      core_drive_point();
    end
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_long(input int cycles);
    core_drive_point();
    core_rst_n = 1'b0;
    repeat (cycles) begin
      core_drive_point();
    end
    core_rst_n = 1'b1;
  endtask

  // both pins fall and rise together on core drive points, long enough for either clock
  task automatic both_reset_pulse();
    core_drive_point();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_resets++;
    repeat (core_reset_cycles) begin
      core_drive_point();
    end
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_resets_over();
    do begin
      core_control_point();
    end while (core_in_reset || fabric_in_reset);
  endtask

  // the fabric view of the core reset lags by its synchronizer
  task automatic wait_bus_settled();
    wait_resets_over();
    wait_fabric_cycles(4);
  endtask

  task automatic power_on_reset();
    core_drive_point();
    reset_checks = 1'b1;
    both_reset_pulse();
    wait_bus_settled();
    monitor_mode = MONITOR_SILENT;
  endtask

  // streams
  task automatic start_stream(input int pace_mode, input int mode);
    core_control_point();
    word_index = 0;
    word_arrived = 1'b1;
    word_accepted = 1'b0;
    input_done = 1'b0;
    gap_left = 0;
    stall_cycles = 0;
    change_waiting = 1'b0;
    pace = pace_mode;
    output_index = 0;
    expected_frame = -1;
    expected_word = 0;
    sof_seen = 0;
    words_taken = 0;
    monitor_mode = mode;
    stream_running = 1'b1;
  endtask

  task automatic stop_stream();
    stream_running = 1'b0;
    random_traffic = 1'b0;
    change_waiting = 1'b0;
    word_accepted = 1'b0;
    monitor_mode = MONITOR_SILENT;
  endtask

  function automatic bit output_complete();
    return output_words[output_index][35];
  endfunction

  task automatic finish_stream();
    int waited;

    while (!input_done) begin
      core_control_point();
      if (change_waiting) begin
        apply_change();
      end
    end
    waited = 0;
    while (!output_complete()) begin
      core_control_point();
      waited++;
      if (waited > DELIVERY_LIMIT) begin
        fail($sformatf("%s: %0d of %0d decision words delivered %0d cycles after the last input word",
                       case_name, output_index, case_words, waited));
        break;
      end
    end
    wait_core_cycles(IDLE_CYCLES);
    monitor_mode = MONITOR_SILENT;
  endtask

  // settings2 of the case, once every frame so far has left the block
  task automatic apply_change();
    logic [31:0] frames_in;
    logic [31:0] frames_out;
    int start;

    start = core_cycle;
    do begin
      register_read(ADDRESS_FRAMES_IN, frames_in);
      register_read(ADDRESS_FRAMES_OUT, frames_out);
      if (core_cycle - start > DELIVERY_LIMIT) begin
        fail($sformatf("%s: FRAMES_OUT %0d short of FRAMES_IN %0d before the register change", case_name, frames_out, frames_in));
        break;
      end
    end while (frames_out != frames_in);
    for (int i = 0; i < LINE_LIMIT && change_lines[i][43:32] != ADDRESS_END; i++) begin
      register_write(change_lines[i][43:32], change_lines[i][31:0]);
    end
    change_waiting = 1'b0;
    change_applied = 1'b1;
  endtask

  // one word, with in_valid high only in the cycle that accepts it
  task automatic offer_single_word(input bit sof, input int idle_cycles);
    single_sof = sof;
    single_pending = 1'b1;
    while (single_pending) begin
      core_control_point();
    end
    wait_core_cycles(idle_cycles);
  endtask

  task automatic play_case(input string name, input int pace_mode, input bit check_final);
    load_case(name);
    apply_settings();
    start_stream(pace_mode, MONITOR_COMPARE);
    finish_stream();
    if (check_final) begin
      check_final_values();
    end
  endtask

  // a register change during traffic at a word that the case leaves free, so the
  // decisions must equal one of the case's candidates, one for each first word
  task automatic play_traffic_case(input string name, input int pace_mode);
    string folder;
    int trigger;
    int candidates;
    int matched;
    bit same;

    load_case(name);
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "traffic.hex"}, traffic_lines);
    $readmemh({folder, "candidates.hex"}, candidate_words);
    trigger = int'(traffic_lines[0][43:32]);
    candidates = int'(traffic_lines[0][31:0]);
    if (candidates < 1 || candidates * case_words > CANDIDATE_LIMIT) begin
      fail($sformatf("%s: %0d candidates of %0d words do not fit", name, candidates, case_words));
    end
    apply_settings();
    start_stream(pace_mode, MONITOR_COUNT);
    fork
      finish_stream();
      begin
        while (word_index < trigger) begin
          core_control_point();
        end
        for (int i = 1; i < LINE_LIMIT && traffic_lines[i][43:32] != ADDRESS_END; i++) begin
          register_write(traffic_lines[i][43:32], traffic_lines[i][31:0]);
        end
      end
    join

    matched = -1;
    for (int candidate = 0; candidate < candidates && matched < 0; candidate++) begin
      same = output_index == case_words;
      for (int i = 0; i < case_words && same; i++) begin
        same = received_words[i] == candidate_words[candidate * case_words + i][31:0];
      end
      if (same) begin
        matched = candidate;
      end
    end
    if (matched < 0) begin
      fail($sformatf("%s: decisions match none of the %0d candidates from word %0d on", name, candidates, trigger));
    end else begin
      $display("%s: the change took effect from word %0d", name, trigger + matched);
    end
    check_final_values();
  endtask

  // bus length of a read in core cycles, to place resets inside it
  task automatic measure_read(output int core_cycles, output int fabric_cycles);
    logic [31:0] value;
    int core_start;
    int fabric_start;

    fabric_drive_point();
    core_start = core_cycle;
    fabric_start = fabric_cycle;
    register_read(ADDRESS_LEVELS, value);
    core_cycles = core_cycle - core_start + 1;
    fabric_cycles = fabric_cycle - fabric_start + 1;
  endtask

  task automatic run_workload();
    int subdecoders;
    int cycles;
    int decisions;
    int expected_cycles;
    int expected_decisions;
    longint scaled;

    power_on_reset();
    read_subdecoders(subdecoders);
    $display("FIGURE subdecoders %0d", subdecoders);
    play_case("sustained", PACE_FULL, 1'b0);
    if (sof_seen < 13) begin
      fail($sformatf("only %0d frames delivered, 13 needed for the measurement", sof_seen));
    end
    cycles = sof_cycle[12] - sof_cycle[2];
    decisions = 16 * (sof_words[12] - sof_words[2]);
    scaled = (longint'(decisions) * 1000 + longint'(cycles / 2)) / longint'(cycles);
    $display("FIGURE decisions_per_cycle %0d.%03d", scaled / 1000, scaled % 1000);
    print_load_window();
    expected_cycles = 10 * 256;
    expected_decisions = 10 * 14 * subdecoders * 16;
    if (cycles != expected_cycles || decisions != expected_decisions) begin
      fail($sformatf("frames 2 to 11 took %0d cycles for %0d decisions, expected %0d cycles for %0d",
                     cycles, decisions, expected_cycles, expected_decisions));
    end
  endtask

  // the power window of each load is its steady part, after start-up
  task automatic run_idle();
    power_on_reset();
    wait_core_cycles(16);
    require_in_ready = 1'b1;
    $display("FIGURE steady_start_ns %0d", $rtoi($realtime));
    wait_core_cycles(3000);
    $display("FIGURE steady_end_ns %0d", $rtoi($realtime));
    require_in_ready = 1'b0;
  endtask

  task automatic run_half();
    power_on_reset();
    play_case("sustained", PACE_ALTERNATE, 1'b0);
    if (sof_seen < 13) begin
      fail($sformatf("only %0d frames delivered, 13 needed for the measurement", sof_seen));
    end
    print_load_window();
  endtask

  // A load's window runs from output frame 2 while the input is still
  // offered at its pace, and ends at frame 12 or at the last input word,
  // whichever comes first. Once the input stops, the block drains the frames
  // it holds, which is no longer the load being measured.
  function automatic void print_load_window();
    real window_end;

    window_end = sof_time[12];
    if (input_done && input_done_time < window_end) begin
      window_end = input_done_time;
    end
    $display("FIGURE steady_start_ns %0d", $rtoi(sof_time[2]));
    $display("FIGURE steady_end_ns %0d", $rtoi(window_end));
  endfunction

  task automatic run_backpressure();
    int held;

    power_on_reset();
    load_case("sustained");
    apply_settings();
    ready_mode = READY_RANDOM;
    start_stream(PACE_FULL, MONITOR_COMPARE);

    // hold the output from the first decision word on
    while (words_taken == 0) begin
      core_control_point();
    end
    ready_mode = READY_LOW;
    in_ready_low_held = 0;
    held = 0;
    while (held < 2000 || (in_ready_low_held < 200 && held < 4000)) begin
      core_control_point();
      held++;
    end
    if (in_ready_low_held == 0) begin
      fail($sformatf("in_ready stayed high while the output was held for %0d cycles", held));
    end
    ready_mode = READY_RANDOM;
    finish_stream();
    ready_mode = READY_HIGH;
    check_final_values();

    // end states and carries, with frames waiting in both buffers
    core_reset_pulse();
    wait_bus_settled();
    ready_mode = READY_RANDOM;
    play_case("end_state", PACE_FULL, 1'b1);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_framing();
    power_on_reset();
    garbage_when_idle = 1'b1;
    play_case("framing", PACE_FULL, 1'b1);

    // lone words while a frame start is due, the input idle around each
    for (int i = 0; i < 3; i++) begin
      offer_single_word(1'b0, 20);
    end
    for (int i = 0; i < 3; i++) begin
      offer_single_word(1'b1, 20);
    end
    register_expect(ADDRESS_DROPPED_WORDS, final_value(ADDRESS_DROPPED_WORDS) + 32'd3, "DROPPED_WORDS after lone words");
    register_expect(ADDRESS_ABANDONED_FRAMES, final_value(ADDRESS_ABANDONED_FRAMES) + 32'd2,
                    "ABANDONED_FRAMES after lone words");
    register_expect(ADDRESS_FRAMES_IN, final_value(ADDRESS_FRAMES_IN), "FRAMES_IN after lone words");
    register_expect(ADDRESS_FLUSHES, final_value(ADDRESS_FLUSHES), "FLUSHES after lone words");
  endtask

  task automatic run_echo();
    power_on_reset();
    play_case("echo", PACE_FULL, 1'b1);

    // delays changed between frames while the block is empty
    core_reset_pulse();
    wait_bus_settled();
    play_case("delay_change", PACE_FULL, 1'b1);

    // delay changed during traffic, with the canceller busy between words
    core_reset_pulse();
    wait_bus_settled();
    play_traffic_case("delay_traffic", PACE_ALTERNATE);
  endtask

  task automatic run_adapt();
    power_on_reset();
    play_case("adapt_mu4", PACE_FULL, 1'b1);
    core_reset_pulse();
    wait_bus_settled();
    check_reset_values(1'b0, 37);
    play_case("adapt_mu12", PACE_FULL, 1'b1);

    // written tables, with samples on ties that one wrong reference bit breaks
    core_reset_pulse();
    wait_bus_settled();
    play_case("reference_ties", PACE_FULL, 1'b1);
  endtask

  task automatic check_table_read(input int p, input logic [31:0] value, input int sof_before, input int sof_after);
    bit allowed;
    int first;
    int last;
    logic [7:0] entry;

    allowed = sof_before == 0 && value == reset_value(ADDRESS_TABLE + 12'(4 * p));
    first = sof_before > 0 ? sof_before - 1 : 0;
    last = sof_after + 3 < case_frames ? sof_after + 3 : case_frames - 1;
    for (int f = first; f <= last; f++) begin
      entry = frame_tables[f][8 * p +: 8];
      allowed |= value == {{24{entry[7]}}, entry};
    end
    if (!allowed) begin
      fail($sformatf("TABLE[%0d] read %08x, no table of frames %0d to %0d holds it", p, value, first, last));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int subdecoders;
    int p;
    int sof_before;
    int reads;
    logic [11:0] address;
    logic [11:0] unused_addresses [0:6];
    logic [31:0] delays [0:11];

    power_on_reset();

    // reset values
    read_subdecoders(subdecoders);
    check_reset_values(1'b1, 0);

    // read and write
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFF8);
    register_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
    register_write(ADDRESS_CONTROL, 32'h5);
    register_expect(ADDRESS_CONTROL, 32'h5, "CONTROL");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFA);
    register_expect(ADDRESS_CONTROL, 32'h2, "CONTROL");
    register_write(ADDRESS_THRESHOLDS, 32'hA5F0_3C81);
    register_expect(ADDRESS_THRESHOLDS, 32'h00F0_3C81, "THRESHOLDS");
    register_write(ADDRESS_THRESHOLDS, 32'h5A0F_C37E);
    register_expect(ADDRESS_THRESHOLDS, 32'h000F_C37E, "THRESHOLDS");
    register_write(ADDRESS_LEVELS, 32'h1234_5678);
    register_expect(ADDRESS_LEVELS, 32'h1234_5678, "LEVELS");
    register_write(ADDRESS_LEVELS, 32'hEDCB_A987);
    register_expect(ADDRESS_LEVELS, 32'hEDCB_A987, "LEVELS");
    for (int mu = 0; mu < 16; mu++) begin
      register_write(ADDRESS_MU, 32'(mu));
      register_expect(ADDRESS_MU, written_value(ADDRESS_MU, 32'(mu)), "MU clamp");
    end
    delays = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'd1000, 32'd1999, 32'd2000, 32'd2001, 32'd2047, 32'h555, 32'h2AA};
    foreach (delays[i]) begin
      register_write(ADDRESS_ECHO_DELAY1, delays[i]);
      register_write(ADDRESS_ECHO_DELAY2, delays[11 - i]);
      register_expect(ADDRESS_ECHO_DELAY1, written_value(ADDRESS_ECHO_DELAY1, delays[i]), "ECHO_DELAY1 clamp");
      register_expect(ADDRESS_ECHO_DELAY2, written_value(ADDRESS_ECHO_DELAY2, delays[11 - i]), "ECHO_DELAY2 clamp");
    end
    foreach (delays[i]) begin
      pattern = {$urandom} ^ (32'h155 << (i % 3));
      register_write(ADDRESS_ECHO_WEIGHT1, pattern);
      register_write(ADDRESS_ECHO_WEIGHT2, ~pattern);
      register_expect(ADDRESS_ECHO_WEIGHT1, sign_extend10(pattern), "ECHO_WEIGHT1");
      register_expect(ADDRESS_ECHO_WEIGHT2, sign_extend10(~pattern), "ECHO_WEIGHT2");
    end
    for (int q = 0; q < 64; q++) begin
      register_write(ADDRESS_ACC + 12'(4 * q), 32'hC300_0000 ^ (32'h0002_4B37 * 32'(q + 1)));
    end
    for (int q = 0; q < 64; q++) begin
      register_expect(ADDRESS_ACC + 12'(4 * q), sign_extend24(32'hC300_0000 ^ (32'h0002_4B37 * 32'(q + 1))), "ACC");
    end

    // read-only and unused addresses
    for (address = ADDRESS_ID; address <= ADDRESS_FLUSHES; address += 12'd4) begin
      if (address == ADDRESS_ID || address >= ADDRESS_FRAMES_IN) begin
        register_write(address, 32'hFFFF_FFFF);
        register_expect(address, address == ADDRESS_ID ? {24'h544D01, 8'(subdecoders)} : 32'h0, "read-only register after write");
      end
    end
    for (int q = 0; q < 64; q += 9) begin
      register_write(ADDRESS_TABLE + 12'(4 * q), 32'h0000_0011);
      register_expect(ADDRESS_TABLE + 12'(4 * q), reset_value(ADDRESS_TABLE + 12'(4 * q)), "TABLE after write");
    end
    unused_addresses = '{12'h038, 12'h03C, 12'h0FC, 12'h300, 12'h5A4, 12'h800, 12'hFFC};
    foreach (unused_addresses[i]) begin
      register_write(unused_addresses[i], 32'hFFFF_FFFF);
      register_expect(unused_addresses[i], 32'h0, "unused address");
    end

    // illegal transfers end with ERROR and change nothing
    register_write(ADDRESS_CONTROL, 32'h5);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDRESS_CONTROL, 3'(size), $sformatf("write of size %0d", size));
        expect_error(1'b0, ADDRESS_CONTROL, 3'(size), $sformatf("read of size %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDRESS_CONTROL + 12'(offset), 3'd2, "unaligned write");
      expect_error(1'b0, ADDRESS_MU + 12'(offset), 3'd2, "unaligned read");
      expect_error(1'b1, ADDRESS_ACC + 12'(offset), 3'd2, "unaligned write");
    end
    register_expect(ADDRESS_CONTROL, 32'h5, "CONTROL after illegal writes");

    // address phases that are not transfers
    ignored_phase(1'b1, 2'b10, 1'b0);
    ignored_phase(1'b0, 2'b10, 1'b1);
    ignored_phase(1'b1, 2'b01, 1'b1);
    ignored_phase(1'b1, 2'b00, 1'b1);
    register_expect(ADDRESS_CONTROL, 32'h5, "CONTROL after ignored address phases");
    burst_write(ADDRESS_CONTROL, 32'h3, 32'h0012_3456);
    register_expect(ADDRESS_CONTROL, 32'h3, "CONTROL after a burst");
    register_expect(ADDRESS_THRESHOLDS, 32'h0012_3456, "THRESHOLDS after a burst");

    // back to reset settings while empty, the weights last
    register_write(ADDRESS_CONTROL, 32'h7);
    register_write(ADDRESS_THRESHOLDS, reset_value(ADDRESS_THRESHOLDS));
    register_write(ADDRESS_LEVELS, reset_value(ADDRESS_LEVELS));
    register_write(ADDRESS_MU, 32'd8);
    register_write(ADDRESS_ECHO_DELAY1, 32'd64);
    register_write(ADDRESS_ECHO_DELAY2, 32'd128);
    for (int q = 0; q < 64; q++) begin
      register_write(ADDRESS_ACC + 12'(4 * q), reset_value(ADDRESS_ACC + 12'(4 * q)));
    end
    register_write(ADDRESS_ECHO_WEIGHT1, 32'h0000_01A3);
    register_write(ADDRESS_ECHO_WEIGHT2, 32'hFFFF_FE11);
    register_write(ADDRESS_ECHO_WEIGHT1, 32'h0);
    register_write(ADDRESS_ECHO_WEIGHT2, 32'h0);

    // table reads during traffic
    load_case("short");
    apply_settings();
    start_stream(PACE_FULL, MONITOR_COMPARE);
    reads = 0;
    fork
      finish_stream();
      while (!output_complete()) begin
        p = $urandom % 64;
        sof_before = sof_seen;
        register_read(ADDRESS_TABLE + 12'(4 * p), value);
        check_table_read(p, value, sof_before, sof_seen);
        reads++;
      end
    join
    if (reads < 20) begin
      fail($sformatf("only %0d TABLE reads during traffic", reads));
    end
    check_final_values();

    // accumulator writes during traffic with adaptation off
    register_write(ADDRESS_CONTROL, 32'h6);
    start_stream(PACE_FULL, MONITOR_COUNT);
    fork
      finish_stream();
      while (!output_complete()) begin
        p = $urandom % 64;
        pattern = $urandom;
        register_write(ADDRESS_ACC + 12'(4 * p), pattern);
        register_expect(ADDRESS_ACC + 12'(4 * p), sign_extend24(pattern), "ACC during traffic");
      end
    join
  endtask

  task automatic ignored_phase(input bit select, input logic [1:0] transfer, input bit ready);
    fabric_drive_point();
    hsel = select;
    htrans = transfer;
    haddr = ADDRESS_CONTROL;
    hwrite = 1'b1;
    hsize = 3'd2;
    hready_forced = !ready;
    hready = ready;
    fabric_drive_point();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0;
    hready_forced = 1'b0;
    repeat (6) begin
      #(fabric_period / 4.0);
      if (!hreadyout || hresp) begin
        fail("slave responded to an address phase that is not a transfer");
      end
      fabric_drive_point();
    end
  endtask

  // two-beat INCR burst, the second address phase waits out the first data phase
  task automatic burst_write(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    bit ready_at_edge;
    bit error_response;

    fabric_drive_point();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    hburst = 3'b001;
    do begin
      #(fabric_period / 4.0);
      ready_at_edge = hready;
      fabric_drive_point();
    end while (!ready_at_edge);

    htrans = 2'b11;
    haddr = address + 12'd4;
    hwdata = first;
    error_response = 1'b0;
    do begin
      #(fabric_period / 4.0);
      ready_at_edge = hreadyout;
      error_response |= hresp;
      fabric_drive_point();
    end while (!ready_at_edge);

    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hburst = 3'b000;
    hwdata = second;
    do begin
      #(fabric_period / 4.0);
      ready_at_edge = hreadyout;
      error_response |= hresp;
      fabric_drive_point();
    end while (!ready_at_edge);
    if (error_response) begin
      fail("burst write ended with ERROR");
    end
  endtask

  // the core keeps running until its synchronizer passes the pin on
  task automatic wait_core_reset_active();
    do begin
      core_control_point();
    end while (!core_in_reset);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit error_response;
    int read_cycles;
    int read_fabric_cycles;
    int reset_start;

    power_on_reset();
    load_case("sustained");
    apply_settings();
    start_stream(PACE_FULL, MONITOR_COMPARE);
    while (sof_seen < 3) begin
      core_control_point();
    end
    wait_core_cycles(100);

    // reset in mid-traffic, short offered from its first cycle
    fork
      core_reset_pulse();
      begin
        wait_core_reset_active();
        stop_stream();
        load_case("short");
        start_stream(PACE_FULL, MONITOR_COMPARE);
        expect_accept_after_reset = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        wait_core_cycles(2);
        bus_transfer(1'b0, ADDRESS_ECHO_DELAY1, 32'h0, 3'd2, value, error_response);
        if (!error_response) begin
          fail($sformatf("read during the core reset ended with OKAY (%08x)", value));
        end
      end
    join
    finish_stream();
    check_final_values();

    // a write that reaches the core late in a long reset is never carried out
    fork
      core_reset_long(40);
      begin
        @(negedge core_rst_n);
        reset_start = core_cycle;
        wait_core_cycles(8);
        expect_error(1'b0, ADDRESS_THRESHOLDS, 3'd2, "read during the core reset");
        while (core_cycle < reset_start + 34) begin
          core_control_point();
        end
        expect_error(1'b1, ADDRESS_THRESHOLDS, 3'd2, "write late in the core reset");
      end
    join
    wait_bus_settled();
    register_expect(ADDRESS_THRESHOLDS, reset_value(ADDRESS_THRESHOLDS), "THRESHOLDS after a write during reset");

    // reset at each cycle of a read
    measure_read(read_cycles, read_fabric_cycles);
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      register_write(ADDRESS_THRESHOLDS, 32'h0050_F0A0 + 32'(offset));
      fork
        bus_transfer(1'b0, ADDRESS_THRESHOLDS, 32'h0, 3'd2, value, error_response);
        begin
          repeat (offset) begin
            core_drive_point();
          end
          core_reset_pulse();
        end
      join
      if (!error_response && value !== 32'h0050_F0A0 + 32'(offset)) begin
        fail($sformatf("read hit by a core reset at offset %0d ended OKAY with %08x", offset, value));
      end
      wait_bus_settled();
      register_expect(ADDRESS_THRESHOLDS, reset_value(ADDRESS_THRESHOLDS), "access after the core reset");
    end
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    bit error_response;
    int read_cycles;
    int read_fabric_cycles;
    int resets;

    power_on_reset();
    load_case("sustained");
    apply_settings();
    start_stream(PACE_FULL, MONITOR_COMPARE);
    resets = 0;
    fork
      finish_stream();
      begin
        wait_core_cycles(300);
        measure_read(read_cycles, read_fabric_cycles);
        for (int offset = 0; offset <= read_fabric_cycles + 1; offset++) begin
          fork
            bus_transfer(1'b0, ADDRESS_ECHO_DELAY2, 32'h0, 3'd2, value, error_response);
            begin
              repeat (offset) begin
                fabric_drive_point();
              end
              fabric_drive_point();
              fabric_rst_n = 1'b0;
              fabric_resets++;
              repeat (2) begin
                fabric_drive_point();
              end

              // a write while the reset lasts is ignored
              hsel = 1'b1;
              htrans = 2'b10;
              haddr = ADDRESS_ECHO_DELAY1;
              hwrite = 1'b1;
              hsize = 3'd2;
              fabric_drive_point();
              hsel = 1'b0;
              htrans = 2'b00;
              hwrite = 1'b0;
              hwdata = 32'd77;
              repeat (fabric_reset_cycles - 3) begin
                fabric_drive_point();
              end
              fabric_rst_n = 1'b1;
            end
          join

          // first fabric cycle after the reset ends
          fabric_drive_point();
          register_expect(ADDRESS_ECHO_DELAY1, written_value(ADDRESS_ECHO_DELAY1, settings_value(ADDRESS_ECHO_DELAY1)),
                          "first access after the fabric reset");
          resets++;
          wait_core_cycles(50);
        end
        check_settings_kept();
      end
    join
    if (resets < 4) begin
      fail($sformatf("only %0d fabric resets during traffic", resets));
    end
  endtask

  function automatic logic [31:0] final_value(input logic [11:0] address);
    for (int i = 0; i < LINE_LIMIT && final_lines[i][43:32] != ADDRESS_END; i++) begin
      if (final_lines[i][43:32] == address) begin
        return final_lines[i][31:0];
      end
    end
    fail($sformatf("no final value for 0x%03x in %s", address, case_name));
    return '0;
  endfunction

  function automatic logic [31:0] settings_value(input logic [11:0] address);
    logic [31:0] value;

    value = reset_value(address);
    for (int i = 0; i < LINE_LIMIT && settings_lines[i][43:32] != ADDRESS_END; i++) begin
      if (settings_lines[i][43:32] == address) begin
        value = settings_lines[i][31:0];
      end
    end
    return value;
  endfunction

  task automatic random_bus_traffic();
    logic [31:0] value;
    logic [11:0] address;
    bit error_response;
    int choice;

    while (!bus_stop) begin
      choice = $urandom % 16;
      if (choice < 6) begin
        address = 12'(4 * ($urandom % 14) + 4);
      end else if (choice < 11) begin
        address = ADDRESS_ACC + 12'(4 * ($urandom % 64));
      end else if (choice < 14) begin
        address = ADDRESS_TABLE + 12'(4 * ($urandom % 64));
      end else begin
        address = 12'($urandom);
      end
      bus_transfer(1'($urandom % 2), address, $urandom, ($urandom % 8) == 0 ? 3'($urandom) : 3'd2, value, error_response);
      wait_fabric_cycles($urandom % 3);
    end
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    bit error_response;
    int read_cycles;
    int read_fabric_cycles;
    int rounds;

    power_on_reset();
    measure_read(read_cycles, read_fabric_cycles);
    rounds = read_cycles + 3;
    for (int round = 0; round < rounds; round++) begin

      // random start state
      ready_mode = READY_RANDOM;
      monitor_mode = MONITOR_IGNORE;
      garbage_when_idle = 1'b1;
      core_control_point();
      random_traffic = 1'b1;
      bus_stop = 1'b0;
      fork
        random_bus_traffic();
        begin
          wait_core_cycles(100 + $urandom % 200);
          bus_stop = 1'b1;
        end
      join

      // both resets at this offset into a read
      fork
        bus_transfer(1'b0, ADDRESS_MU, 32'h0, 3'd2, value, error_response);
        begin
          repeat (round) begin
            core_drive_point();
          end
          both_reset_pulse();
        end
        begin
          @(negedge core_rst_n);
          wait_core_reset_active();
          stop_stream();
          ready_mode = READY_HIGH;
        end
      join
      wait_bus_settled();
      check_reset_values(round == rounds - 1, round);
    end
    garbage_when_idle = 1'b0;
    play_case("short", PACE_FULL, 1'b1);

    switch_test_mode(1'b1);
    test_mode_checks();
    switch_test_mode(1'b0);
    check_reset_values(1'b0, 23);
    play_case("short", PACE_FULL, 1'b1);
  endtask

  // test_mode changes only while both resets are held
  task automatic switch_test_mode(input bit mode);
    core_drive_point();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_resets++;
    repeat (core_reset_cycles) begin
      core_drive_point();
    end
    test_mode = mode;
    core_drive_point();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_bus_settled();
  endtask

  // test_mode high and scan_en low, so the resets follow their pins
  task automatic test_mode_checks();
    logic [31:0] value;
    bit error_response;
    int subdecoders;

    // bus accesses through both halves of the handshake
    read_subdecoders(subdecoders);
    register_write(ADDRESS_THRESHOLDS, 32'h0038_F4C8);
    register_expect(ADDRESS_THRESHOLDS, 32'h0038_F4C8, "THRESHOLDS in test mode");
    register_write(ADDRESS_ACC + 12'h014, 32'h00AB_CDEF);
    register_expect(ADDRESS_ACC + 12'h014, 32'hFFAB_CDEF, "ACC in test mode");

    // in_ready falls once one edge has seen core_rst_n low
    core_control_point();
    if (in_ready !== 1'b1) begin
      fail("in_ready low in test mode with the block idle");
    end
    fork
      core_reset_pulse();
      begin
        @(negedge core_rst_n);
        core_control_point();
        if (in_ready !== 1'b0) begin
          fail("in_ready high in test mode after an edge with core_rst_n low");
        end
      end
    join
    wait_bus_settled();
    check_reset_values(1'b0, 5);

    // core reset in mid-traffic, short offered from its first cycle
    load_case("short");
    apply_settings();
    start_stream(PACE_FULL, MONITOR_COMPARE);
    while (sof_seen < 1) begin
      core_control_point();
    end
    wait_core_cycles(50);
    fork
      core_reset_pulse();
      begin
        wait_core_reset_active();
        stop_stream();
        load_case("short");
        start_stream(PACE_FULL, MONITOR_COMPARE);
        expect_accept_after_reset = 1'b1;
      end
    join
    finish_stream();
    check_final_values();

    // fabric reset inside a read
    fork
      bus_transfer(1'b0, ADDRESS_MU, 32'h0, 3'd2, value, error_response);
      begin
        wait_fabric_cycles(2);
        fabric_rst_n = 1'b0;
        fabric_resets++;
        wait_fabric_cycles(fabric_reset_cycles);
        fabric_rst_n = 1'b1;
      end
    join
    wait_bus_settled();
    register_expect(ADDRESS_MU, reset_value(ADDRESS_MU), "MU after a fabric reset in test mode");
  endtask

  initial begin
    tx_sent[0] = '0;
    tx_sent[1] = '0;
    tx_sent[2] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("errors=%d", error_limit));
    core_reset_cycles = 10;
    while (core_reset_cycles * core_period < 4.0 * fabric_period) begin
      core_reset_cycles++;
    end
    fabric_reset_cycles = 4;
    while (fabric_reset_cycles * fabric_period < 10.0 * core_period) begin
      fabric_reset_cycles++;
    end

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(0.37);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
      core_loop();
      fabric_loop();
    join_none

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "half": run_half();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "echo": run_echo();
      "adapt": run_adapt();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
