// ----------------------------------------------------------------------------
// xsim_top_tb.v : four-state reset testbench for scu
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsim_top_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_PHASE  = 0.3;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 64;
  localparam int  REPORT_LIMIT  = 20;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg core_clk     = 1'b0;
  reg fabric_clk   = 1'b0;
  reg core_rst_n   = 1'b0;
  reg fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Top level
  // --------------------------------------------------------------------------

  reg  [11:0]  haddr  = 12'h000;
  reg          hsel   = 1'b0;
  reg  [1:0]   htrans = 2'b00;
  reg  [2:0]   hsize  = 3'b010;
  wire         din_ready;
  wire         dout_valid;
  wire [127:0] dout_data;
  wire         dout_last;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire [8:0]   scan_out;

  // One slave on the bus, so hready is its own hreadyout
  scu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .din_valid    (1'b0),
    .din_ready    (din_ready),
    .din_data     ({512{1'bx}}),
    .dout_valid   (dout_valid),
    .dout_ready   (1'b1),
    .dout_data    (dout_data),
    .dout_last    (dout_last),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (1'b0),
    .hsize        (hsize),
    .hwdata       ({32{1'bx}}),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  reg     checking      = 1'b0;
  integer core_cycles   = 0;
  integer fabric_cycles = 0;
  integer reads         = 0;
  integer unknown       = 0;
  integer mismatches    = 0;

  task check(input [8*16-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= REPORT_LIMIT)
        $display("XSIM unknown %0t %0s %b", $time, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles = core_cycles + 1;
      check("din_ready", din_ready);
      check("dout_valid", dout_valid);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles = fabric_cycles + 1;
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      check("irq", irq);
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite reads
  // --------------------------------------------------------------------------

  // A transfer phase ends at the first rising edge with hreadyout high
  task wait_ready;
    integer waited;
    begin
      waited = 0;
      @(posedge fabric_clk);
      while (hreadyout !== 1'b1 && waited < 8) begin
        waited = waited + 1;
        @(posedge fabric_clk);
      end
      if (hreadyout !== 1'b1) begin
        mismatches = mismatches + 1;
        $display("XSIM mismatch %0t hreadyout low for 8 cycles", $time);
      end
    end
  endtask

  // Values are taken at the edge that ends the data phase, before any flop
  // output changes
  task ahb_read(input [11:0] address, input [31:0] expected, input error_expected);
    begin
      @(negedge fabric_clk);
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = address;
      wait_ready;

      @(negedge fabric_clk);
      hsel   = 1'b0;
      htrans = 2'b00;
      wait_ready;

      reads = reads + 1;
      if (hresp !== error_expected) begin
        mismatches = mismatches + 1;
        $display("XSIM mismatch %0t read 0x%03h hresp %b, expected %b", $time, address, hresp, error_expected);
      end else if (!error_expected && $isunknown(hrdata)) begin
        unknown = unknown + 1;
        $display("XSIM unknown %0t hrdata %b (read 0x%03h)", $time, hrdata, address);
      end else if (!error_expected && hrdata !== expected) begin
        mismatches = mismatches + 1;
        $display("XSIM mismatch %0t read 0x%03h returned 0x%08h, expected 0x%08h", $time, address, hrdata, expected);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Both resets are held for the specification's minimum, 16 core_clk
  // cycles, which spans 8 fabric_clk cycles.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking     = 1'b1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    ahb_read(12'h010, 32'h0000000c, 1'b0);
    ahb_read(12'h004, 32'h00000000, 1'b0);
    ahb_read(12'h008, 32'h00000000, 1'b0);
    ahb_read(12'h00c, 32'h00000000, 1'b0);
    ahb_read(12'h020, 32'h00000000, 1'b0);
    ahb_read(12'h03c, 32'h00000000, 1'b0);
    ahb_read(12'h000, 32'h00000000, 1'b0);
    ahb_read(12'h100, 32'h00000000, 1'b1);

    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    $display("XSIM summary level=scu core_cycles=%0d fabric_cycles=%0d reads=%0d unknown=%0d mismatches=%0d",
             core_cycles, fabric_cycles, reads, unknown, mismatches);
    $finish;
  end

endmodule
