`timescale 1ns/1ps

module reset_x_tb;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;

  wire in_ready;
  wire out_valid;
  wire out_sof;
  wire [31:0] out_data;
  wire [263:0] tx_out;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

  integer core_edges = 0;
  integer fabric_edges = 0;
  integer failures = 0;

  turmeric dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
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
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'h0),
    .hready(1'b0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // both pins low across exactly 10 core and 4 fabric rising edges
  initial begin
    #10.25;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  // a reset ends on the second rising edge after its pin rises
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_edges = core_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n) begin
      fabric_edges = fabric_edges + 1;
    end
  end

  task check(input value, input [8*10-1:0] name, input integer cycle);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("RESET_X FAIL %0s is %b in cycle %0d after the reset (%0t)", name, value, cycle, $realtime);
        failures = failures + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 2 && core_edges < 202) begin
      check(in_ready, "in_ready", core_edges - 2);
      check(out_valid, "out_valid", core_edges - 2);
      check(out_sof, "out_sof", core_edges - 2);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= 2 && fabric_edges < 202) begin
      check(hreadyout, "hreadyout", fabric_edges - 2);
      check(hresp, "hresp", fabric_edges - 2);
    end
  end

  initial begin
    #600;
    if (fabric_edges < 202 || core_edges < 202) begin
      $display("RESET_X FAIL only %0d core and %0d fabric edges after the reset", core_edges, fabric_edges);
    end else if (failures == 0) begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
