// ----------------------------------------------------------------------------
// scu_cdc.sv : resets and crossings between fabric_clk and core_clk
// ----------------------------------------------------------------------------

module scu_cdc (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic core_rst_sync_n,
  output logic fabric_rst_sync_n,
  input  logic start_toggle,
  output logic core_start,
  input  logic core_busy,
  output logic fabric_core_busy,
  input  logic core_alive,
  output logic fabric_core_reset
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_fabric_n;
  logic fabric_rst_core_n;

  scu_sync u_core_rst_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_sync_n)
  );

  scu_sync u_core_rst_fabric (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_fabric_n)
  );

  scu_sync u_fabric_rst_fabric (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_rst_sync_n)
  );

  scu_sync u_fabric_rst_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Start toggle into core_clk
  // --------------------------------------------------------------------------

  logic       start_synced;
  logic       start_reference;
  logic [1:0] quiet_count;
  logic       either_reset_n;

  // The toggle synchronizer and its reference have no reset, so they follow
  // the toggle while either side is in reset and no edge is left over.
  scu_sync u_start (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (start_toggle),
    .q     (start_synced)
  );

  always_ff @(posedge core_clk) begin
    start_reference <= start_synced;
  end

  assign either_reset_n = core_rst_sync_n & fabric_rst_core_n;

  // Edges seen in the 3 cycles after release are taken as the new reference
  // only, since a fabric reset returns the toggle to 0 on its own clock.
  always_ff @(posedge core_clk) begin
    if (!either_reset_n) begin
      quiet_count <= 2'd3;
      core_start  <= 1'b0;
    end else begin
      if (quiet_count != 2'd0) begin
        quiet_count <= quiet_count - 2'd1;
      end
      core_start <= (quiet_count == 2'd0) & (start_synced ^ start_reference);
    end
  end

  // --------------------------------------------------------------------------
  // Core levels into fabric_clk
  // --------------------------------------------------------------------------

  logic alive_synced;
  logic reset_hold;

  scu_sync u_busy (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (fabric_core_busy)
  );

  scu_sync u_alive (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (alive_synced)
  );

  // Core reset copy
  // The hold belongs to the core reset and ignores fabric_rst_n, so a fabric
  // reset never hides a core reset that is still in progress.
  always_ff @(posedge fabric_clk) begin
    if (!core_rst_fabric_n) begin
      reset_hold <= 1'b1;
    end else if (alive_synced) begin
      reset_hold <= 1'b0;
    end
  end

  // The synchronized reset is ORed in without a register, so a busy level
  // that falls because of the reset is never taken for a normal end.
  assign fabric_core_reset = ~core_rst_fabric_n | reset_hold;

endmodule
