`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH_LIMIT = 4096;
  localparam int PREFIX_BITS = 64;

  // shift runs both clocks from one tester source at 100 MHz
  logic tester_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire out_sof;
  wire [31:0] out_data;
  wire [263:0] tx_out;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  always #5 tester_clk = ~tester_clk;

  // resets held inactive, since no flop resets asynchronously and scan_en opens every clock gate
  turmeric dut (
    .core_clk(tester_clk),
    .core_rst_n(1'b1),
    .fabric_clk(tester_clk),
    .fabric_rst_n(1'b1),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_data(128'h0),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_data(out_data),
    .out_ready(1'b0),
    .tx_in(264'h0),
    .tx_out(tx_out),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int latches [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [15:0] pattern [];
  int pattern_bits;
  int cycles;
  int longest;
  int failures;

  // chain lengths and polarities come from the netlist, one chain a line
  task automatic read_chains();
    string file_name;
    int file;
    int index;
    int flops;
    int polarity;
    int lockups;
    int count;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN_SHIFT FAIL no +chains file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL cannot open %s", file_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d", index, flops, polarity, lockups) == 4) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > LENGTH_LIMIT || length[index] != 0) begin
        $display("SCAN_SHIFT FAIL bad chain line %0d %0d %0d %0d in %s", index, flops, polarity, lockups, file_name);
        $finish;
      end
      length[index] = flops;
      inverted[index] = polarity != 0;
      latches[index] = lockups;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN_SHIFT FAIL %s holds %0d of %0d chains", file_name, count, CHAINS);
      $finish;
    end
  endtask

  // 0011 repeated, then random bits, so that every chain is flushed twice
  task automatic make_pattern();
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = 2 * longest + PREFIX_BITS;
    cycles = pattern_bits + longest;
    pattern = new[cycles];
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      if (bit_index < PREFIX_BITS) begin
        pattern[bit_index] = (bit_index % 4) >= 2 ? 16'hFFFF : 16'h0000;
      end else begin
        pattern[bit_index] = 16'($urandom);
      end
    end
  endtask

  // the bit that went in at cycle k leaves a chain of n flops before edge k + n
  task automatic compare(input int cycle);
    int bit_index;
    logic [15:0] sent;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_index = cycle - length[chain];
      if (bit_index >= 0 && bit_index < pattern_bits) begin
        sent = pattern[bit_index];
        expected = sent[chain] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = bit_index;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    read_chains();
    make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // sample and drive on the falling edge, half a period from either rising edge
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge tester_clk);
      compare(cycle);
      if (cycle < cycles) begin
        scan_in = pattern[cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == pattern_bits) begin
        $display("chain %2d: %4d flops, %0d lockup latches, %s, %0d bits, pass", chain, length[chain], latches[chain],
                 inverted[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        failures++;
        $display("chain %2d: %4d flops, %0d lockup latches, %s, %0d bits, FAIL (%0d wrong, first at bit %0d)", chain,
                 length[chain], latches[chain], inverted[chain] ? "inverted" : "true", checked[chain],
                 mismatches[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN_SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
