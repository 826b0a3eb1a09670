// ----------------------------------------------------------------------------
// scu_egress.sv : result FIFO and registered result stream
// ----------------------------------------------------------------------------

module scu_egress
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic         push_last,
  input  logic [127:0] push_data,

  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [127:0] dout_data,
  output logic         dout_last,

  output logic         sent_last
);

  // The skid and output registers hold two beats, so with the FIFO the stream
  // holds the MAX_VARS + 1 beats of an instance.
  localparam int DEPTH = MAX_VARS - 1;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   fill;
  logic         pop;
  logic [128:0] entry [DEPTH];
  logic [128:0] head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push_valid)
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      if (pop)
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      fill <= fill + 4'(push_valid) - 4'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] value;

    scu_clock_gate u_entry_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (push_valid & (write_pointer == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_last, push_data};
    end

    assign entry[i] = value;
  end

  assign head = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // Only the output and skid registers see dout_ready, and only through their
  // load enables. The FIFO pops on registered state alone, and a beat popped
  // while the output stalls waits in the skid register.
  logic         skid_valid;
  logic [128:0] skid;
  logic         output_load;
  logic         output_clk;
  logic         skid_clk;

  assign pop         = (fill != 4'd0) & ~skid_valid;
  assign output_load = ~dout_valid | dout_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      skid_valid <= 1'b0;
      sent_last  <= 1'b0;
    end else begin
      if (output_load) begin
        dout_valid <= skid_valid | pop;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
      sent_last <= dout_valid & dout_ready & dout_last;
    end
  end

  scu_clock_gate u_output_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (output_load & (skid_valid | pop)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      dout_last <= 1'b0;
    else
      dout_last <= skid_valid ? skid[128] : head[128];
  end

  always_ff @(posedge output_clk) begin
    dout_data <= skid_valid ? skid[127:0] : head[127:0];
  end

  scu_clock_gate u_skid_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (~output_load & pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= head;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!push_valid || (fill != 4'(DEPTH)) || pop) else $error("scu_egress: result FIFO overflow");
    end
  end

endmodule
