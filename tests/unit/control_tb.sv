// ----------------------------------------------------------------------------
// control_tb.sv : unit testbench of the register slave and crossings
// ----------------------------------------------------------------------------

module control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_NUM_VARS   = 12'h010;
  localparam logic [11:0] ADDR_SEED0      = 12'h020;

  localparam logic [1:0]  TRANS_IDLE      = 2'b00;
  localparam logic [1:0]  TRANS_BUSY      = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  TRANS_SEQ       = 2'b11;

  localparam logic [2:0]  SIZE_WORD       = 3'b010;

  localparam int          OKAY            = 0;
  localparam int          ERROR           = 1;
  localparam int          EITHER          = -1;

  localparam real         CORE_PERIOD     = 1.0;
  localparam real         FABRIC_PERIOD   = 2.0;
  localparam real         RESET_MIN       = 16.0;   // 16 core_clk and 4 fabric_clk cycles
  localparam real         DRIVE_DELAY     = 0.5;    // inputs change this long after a fabric edge
  localparam real         WATCHDOG        = 2.0e6;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  real  fabric_phase = 0.37;
  real  last_fabric_edge;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("fabric_phase=%f", fabric_phase));
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  always @(posedge fabric_clk) last_fabric_edge = $realtime;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = TRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = SIZE_WORD;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         start_toggle;
  logic [3:0]   num_vars;
  logic [255:0] seeds;
  logic         core_rst_sync_n;
  logic         fabric_rst_sync_n;
  logic         core_start;
  logic         core_busy;
  logic         fabric_core_busy;
  logic         core_alive;
  logic         fabric_core_reset;

  scu_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_sync_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .start_toggle (start_toggle),
    .num_vars     (num_vars),
    .seeds        (seeds),
    .core_busy    (fabric_core_busy),
    .core_reset   (fabric_core_reset),
    .core_rst_n   (core_rst_n)
  );

  scu_cdc u_cdc (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .start_toggle      (start_toggle),
    .core_start        (core_start),
    .core_busy         (core_busy),
    .fabric_core_busy  (fabric_core_busy),
    .core_alive        (core_alive),
    .fabric_core_reset (fabric_core_reset)
  );

  // A second crossing with its own resets and a toggle driven by the bench,
  // to place toggle edges exactly around a reset release
  logic solo_core_rst_n = 1'b1;
  logic solo_fabric_rst_n = 1'b1;
  logic solo_toggle = 1'b0;
  logic solo_start;
  int   solo_starts = 0;

  scu_cdc u_cdc_solo (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (solo_core_rst_n),
    .fabric_rst_n      (solo_fabric_rst_n),
    .core_rst_sync_n   (),
    .fabric_rst_sync_n (),
    .start_toggle      (solo_toggle),
    .core_start        (solo_start),
    .core_busy         (1'b0),
    .fabric_core_busy  (),
    .core_alive        (1'b1),
    .fabric_core_reset ()
  );

  always @(posedge core_clk) begin
    if (solo_start === 1'b1) solo_starts++;
  end

  // A second register slave whose core levels the bench drives directly, to
  // place a busy fall in a chosen cycle relative to the core reset copy
  logic        solo_hsel = 1'b0;
  logic [11:0] solo_haddr = '0;
  logic        solo_hwrite = 1'b0;
  logic [31:0] solo_hwdata = '0;
  logic        solo_busy = 1'b0;
  logic        solo_core_reset = 1'b0;
  logic        solo_irq;

  scu_ahb u_ahb_solo (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_sync_n),
    .hsel         (solo_hsel),
    .haddr        (solo_haddr),
    .htrans       (TRANS_NONSEQ),
    .hwrite       (solo_hwrite),
    .hsize        (SIZE_WORD),
    .hwdata       (solo_hwdata),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .irq          (solo_irq),
    .start_toggle (),
    .num_vars     (),
    .seeds        (),
    .core_busy    (solo_busy),
    .core_reset   (solo_core_reset),
    .core_rst_n   (1'b1)
  );

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  int    errors = 0;
  string test_name = "init";

  function automatic void fail(string message);
    errors++;
    $display("%0.2f ns BENCH ERROR [%s] %s", $realtime, test_name, message);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer model
  // --------------------------------------------------------------------------

  // The core reset passes the top and tile reset registers before the core
  // reports itself alive, as in the sequencer.
  logic         top_rst_n;
  logic         tile_rst_n;
  int           instance_cycles = 40;
  int           remaining = 0;
  int           normal_ends = 0;
  int           killed_instances = 0;
  real          busy_fall_time = 0.0;
  real          alive_rise_time = 0.0;
  real          core_reset_fall_time = 0.0;
  logic [3:0]   snapshot_num_vars;
  logic [255:0] snapshot_seeds;
  logic [3:0]   instance_num_vars;
  logic [255:0] instance_seeds;

  always @(posedge core_clk) begin
    top_rst_n  <= core_rst_sync_n;
    tile_rst_n <= top_rst_n;
    core_alive <= tile_rst_n;
  end

  always @(posedge core_alive) alive_rise_time = $realtime;
  always @(negedge fabric_core_reset) core_reset_fall_time = $realtime;

  always @(posedge core_clk) begin
    if (!top_rst_n) begin
      if (core_busy === 1'b1) begin
        killed_instances++;
      end
      core_busy <= 1'b0;
      remaining <= 0;
    end else if (core_start) begin
      if (core_busy) begin
        fail("core_start while the core is busy");
      end
      if (!core_alive) begin
        fail("core_start before the core is alive");
      end
      core_busy         <= 1'b1;
      remaining         <= instance_cycles;
      instance_num_vars <= num_vars;
      instance_seeds    <= seeds;
      if (num_vars !== snapshot_num_vars || seeds !== snapshot_seeds) begin
        fail($sformatf("core took n=%0d and seeds that differ from the values at START (n=%0d)", num_vars, snapshot_num_vars));
      end
    end else if (core_busy) begin
      remaining <= remaining - 1;
      if (remaining == 1) begin
        core_busy <= 1'b0;
        busy_fall_time = $realtime;
        normal_ends++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start accounting
  // --------------------------------------------------------------------------

  // Every accepted START owes exactly one core_start. A reset may absorb a
  // START in flight, in which case the test forgives the debt afterwards.
  int starts_owed = 0;
  int core_starts = 0;
  int start_width = 0;

  always @(posedge core_clk) begin
    if (core_start === 1'b1) begin
      core_starts++;
      start_width++;
      if (start_width > 1) begin
        fail("core_start longer than one cycle");
      end
      if (starts_owed == 0) begin
        fail("false core_start");
      end else begin
        starts_owed--;
      end
    end else begin
      start_width = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Bus monitors
  // --------------------------------------------------------------------------

  int   irq_rises = 0;
  int   irq_width = 0;
  int   irq_pulses_one_cycle = 0;
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;
  logic previous_irq = 1'b0;
  logic reset_at_edge = 1'b1;

  always @(posedge fabric_clk) begin
    #(DRIVE_DELAY / 2.0);
    if (reset_at_edge && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("hreadyout or hresp active during fabric reset");
    end
    if (hresp === 1'b1 && hreadyout === 1'b1 && !(previous_resp === 1'b1 && previous_ready === 1'b0)) begin
      fail("second ERROR cycle without the first");
    end
    if (previous_resp === 1'b1 && previous_ready === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1) && fabric_rst_sync_n) begin
      fail("first ERROR cycle not followed by the second");
    end
    if (irq === 1'b1 && previous_irq !== 1'b1) begin
      irq_rises++;
      irq_width = 0;
    end
    if (irq === 1'b1) begin
      irq_width++;
    end
    if (irq !== 1'b1 && previous_irq === 1'b1 && irq_width == 1) begin
      irq_pulses_one_cycle++;
    end
    previous_ready = hreadyout;
    previous_resp  = hresp;
    previous_irq   = irq;
  end

  always @(posedge fabric_clk) reset_at_edge = ~fabric_rst_sync_n;

  // --------------------------------------------------------------------------
  // Bus functional model
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    bit          other;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] mask;
    int          resp;
    int          waits;
    int          got_resp;
    int          got_waits;
    logic [31:0] got_data;
    logic        core_reset_at_address;
    real         address_time;
  } transfer_t;

  transfer_t requests[$];
  transfer_t results[$];
  bit        other_phase = 1'b0;
  logic      other_ready;
  int        other_waits = 0;

  // A second slave with two wait states shares the bus, so hready can be low
  // while this slave sees an address phase.
  assign hready = other_phase ? other_ready : hreadyout;

  function automatic transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] data, int resp, int waits);
    transfer_t t;
    t.write = write;
    t.other = 1'b0;
    t.trans = TRANS_NONSEQ;
    t.addr  = addr;
    t.size  = SIZE_WORD;
    t.data  = data;
    t.mask  = 32'hFFFF_FFFF;
    t.resp  = resp;
    t.waits = waits;
    t.got_resp = -1;
    t.got_waits = 0;
    t.got_data = '0;
    t.core_reset_at_address = 1'b0;
    t.address_time = 0.0;
    return t;
  endfunction

  function automatic void write_word(logic [11:0] addr, logic [31:0] data, int resp = OKAY, int waits = 0);
    requests.push_back(make_transfer(1'b1, addr, data, resp, waits));
  endfunction

  function automatic void read_word(logic [11:0] addr, logic [31:0] data, logic [31:0] mask = 32'hFFFF_FFFF, int resp = OKAY);
    transfer_t t;
    t = make_transfer(1'b0, addr, data, resp, 0);
    t.mask = mask;
    requests.push_back(t);
  endfunction

  function automatic void odd_transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [1:0] trans, int resp, int waits = 0);
    transfer_t t;
    t = make_transfer(write, addr, $urandom, resp, waits);
    t.size = size;
    t.trans = trans;
    t.mask = '0;
    requests.push_back(t);
  endfunction

  function automatic void other_transfer();
    transfer_t t;
    t = make_transfer(1'b1, 12'h010, 32'h0, OKAY, 2);
    t.other = 1'b1;
    requests.push_back(t);
  endfunction

  task automatic align();
    if ($realtime - last_fabric_edge < DRIVE_DELAY - 0.01 || $realtime - last_fabric_edge > DRIVE_DELAY + 0.01) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic check_result(transfer_t t);
    if (t.resp != EITHER && t.got_resp != t.resp) begin
      fail($sformatf("%s 0x%03h: response %0d, expected %0d", t.write ? "write" : "read", t.addr, t.got_resp, t.resp));
    end
    if (t.waits >= 0 && t.got_waits != t.waits) begin
      fail($sformatf("%s 0x%03h: %0d wait cycles, expected %0d", t.write ? "write" : "read", t.addr, t.got_waits, t.waits));
    end
    if (!t.write && t.got_resp == OKAY && ((t.got_data ^ t.data) & t.mask) != 0) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", t.addr, t.got_data, t.data));
    end
  endtask

  // Runs the queued transfers back to back, one address phase per cycle in
  // which hready is high, and checks each response.
  task automatic run_bus();
    transfer_t address_slot;
    transfer_t data_slot;
    bit        address_valid;
    bit        data_valid;
    bit        first_error;
    bit        ready_now;
    bit        read_taken;
    logic [31:0] read_data;

    results.delete();
    align();
    address_valid = requests.size() != 0;
    data_valid = 1'b0;
    first_error = 1'b0;
    read_taken = 1'b1;
    read_data = hrdata;
    if (address_valid) begin
      address_slot = requests.pop_front();
    end

    while (address_valid || data_valid) begin
      hsel   = address_valid & ~address_slot.other;
      htrans = address_valid ? address_slot.trans : TRANS_IDLE;
      haddr  = address_valid ? address_slot.addr : 12'($urandom);
      hwrite = address_valid ? address_slot.write : 1'($urandom);
      hsize  = address_valid ? address_slot.size : SIZE_WORD;
      hwdata = (data_valid && data_slot.write) ? data_slot.data : $urandom;
      other_phase = data_valid & data_slot.other;
      other_ready = other_waits >= 2;
      #0.01;
      ready_now = hready;
      address_slot.core_reset_at_address = fabric_core_reset;
      address_slot.address_time = $realtime;

      // hrdata holds except behind a read address phase
      if (!read_taken && hrdata !== read_data) begin
        fail("hrdata changed without a read");
      end
      read_taken = ready_now & address_valid & address_slot.trans[1] & ~address_slot.write & ~address_slot.other;
      read_data = hrdata;

      if (data_valid && data_slot.other) begin
        if (!other_ready) begin
          other_waits++;
        end
      end else if (data_valid) begin
        if (!hreadyout && !hresp) begin
          if (first_error) begin
            fail("wait state after the first ERROR cycle");
          end
          data_slot.got_waits++;
        end else if (!hreadyout && hresp) begin
          if (first_error) begin
            fail("first ERROR cycle repeated");
          end
          first_error = 1'b1;
        end else begin
          data_slot.got_resp = hresp ? ERROR : OKAY;
          data_slot.got_data = hrdata;
          // A fabric reset ends a transfer with OKAY, even in its first ERROR
          // cycle (Interface 6.3)
          if (hresp != first_error && fabric_rst_sync_n) begin
            fail("ERROR response without its first cycle");
          end
          if (data_slot.write && data_slot.addr == ADDR_CONTROL && data_slot.data[0] && !hresp && fabric_rst_sync_n) begin
            starts_owed++;
            snapshot_num_vars = num_vars;
            snapshot_seeds = seeds;
          end
          check_result(data_slot);
          results.push_back(data_slot);
        end
      end

      if (ready_now) begin
        if (data_valid && !data_slot.other && data_slot.got_resp < 0) begin
          fail("data phase ended without a response");
        end
        data_valid = address_valid & address_slot.trans[1];
        data_slot = address_slot;
        first_error = 1'b0;
        other_waits = 0;
        if (address_valid && !address_slot.trans[1]) begin
          address_slot.got_resp = OKAY;
          results.push_back(address_slot);
        end
        address_valid = requests.size() != 0;
        if (address_valid) begin
          address_slot = requests.pop_front();
        end
      end

      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end

    hsel = 1'b0;
    htrans = TRANS_IDLE;
    other_phase = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------

  logic [3:0]  shadow_num_vars;
  logic [31:0] shadow_seed [8];
  logic        shadow_enable;

  function automatic void shadow_reset();
    shadow_num_vars = 4'd12;
    shadow_enable = 1'b0;
    for (int i = 0; i < 8; i++) begin
      shadow_seed[i] = '0;
    end
  endfunction

  function automatic void read_all(logic done, logic busy, logic core_reset);
    read_word(ADDR_CONTROL, 32'd0);
    read_word(ADDR_STATUS, {30'd0, core_reset, busy});
    read_word(ADDR_IRQ_STATUS, {31'd0, done});
    read_word(ADDR_IRQ_ENABLE, {31'd0, shadow_enable});
    read_word(ADDR_NUM_VARS, {28'd0, shadow_num_vars});
    for (int i = 0; i < 8; i++) begin
      read_word(ADDR_SEED0 + 12'(4 * i), shadow_seed[i]);
    end
  endfunction

  function automatic void write_config(logic [3:0] n, logic enable);
    shadow_num_vars = n;
    shadow_enable = enable;
    write_word(ADDR_NUM_VARS, {28'($urandom), n}, OKAY, 1);
    write_word(ADDR_IRQ_ENABLE, {31'($urandom), enable});
    for (int i = 0; i < 8; i++) begin
      shadow_seed[i] = $urandom;
      write_word(ADDR_SEED0 + 12'(4 * i), shadow_seed[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bench tasks
  // --------------------------------------------------------------------------

  function automatic real second_fabric_edge(real after);
    return fabric_phase + FABRIC_PERIOD * ($floor((after - fabric_phase) / FABRIC_PERIOD) + 2.0);
  endfunction

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  // A pin that changes exactly on a clock edge leaves the capture edge to the
  // simulator's event order, so every pin change is kept 30 ps off the edges.
  function automatic real clear_of_edges(real t);
    real core_phase;
    real fabric_offset;
    core_phase = (t - CORE_PERIOD / 2.0) - $floor(t - CORE_PERIOD / 2.0);
    fabric_offset = (t - fabric_phase) - FABRIC_PERIOD * $floor((t - fabric_phase) / FABRIC_PERIOD);
    if (core_phase < 0.03 || core_phase > 0.97 || fabric_offset < 0.03 || fabric_offset > FABRIC_PERIOD - 0.03) begin
      return t + 0.07;
    end
    return t;
  endfunction

  task automatic step_off_edges();
    real target;
    target = clear_of_edges($realtime);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic pulse_resets(bit core, bit fabric, real length);
    step_off_edges();
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic read_status(output logic busy, output logic core_reset);
    read_word(ADDR_STATUS, 32'd0, 32'd0);
    run_bus();
    busy = results[0].got_data[0];
    core_reset = results[0].got_data[1];
  endtask

  // Polls STATUS until BUSY and CORE_RESET are both clear
  task automatic wait_ready(int limit = 2000);
    logic busy;
    logic core_reset;
    int   polls = 0;
    do begin
      read_status(busy, core_reset);
      polls++;
    end while ((busy || core_reset) && polls < limit);
    if (busy || core_reset) begin
      fail("STATUS never returned to idle");
    end
  endtask

  // One full instance with its checks, from an idle state
  task automatic run_instance(int cycles, logic enable);
    int starts_before;
    int rises_before;
    starts_before = core_starts;
    rises_before = irq_rises;
    instance_cycles = cycles;
    write_word(ADDR_IRQ_ENABLE, {31'd0, enable});
    shadow_enable = enable;
    write_word(ADDR_CONTROL, 32'h1);
    read_word(ADDR_STATUS, 32'h1);
    write_word(ADDR_CONTROL, 32'h1, ERROR, 1);
    read_word(ADDR_STATUS, 32'h1);
    run_bus();
    wait_ready();
    if (core_starts - starts_before != 1) begin
      fail($sformatf("%0d core_start pulses for one START", core_starts - starts_before));
    end
    if (starts_owed != 0) begin
      fail("START not delivered");
    end
    if (instance_num_vars !== shadow_num_vars) begin
      fail("instance took a wrong n");
    end
    read_word(ADDR_IRQ_STATUS, 32'h1);
    write_word(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    read_word(ADDR_IRQ_STATUS, 32'h1);
    run_bus();
    fabric_cycles(2);
    if (irq !== enable || irq_rises - rises_before != int'(enable)) begin
      fail($sformatf("irq %b after the instance, enable %b", irq, enable));
    end
    write_word(ADDR_IRQ_STATUS, 32'h1);
    read_word(ADDR_IRQ_STATUS, 32'h0);
    run_bus();
    fabric_cycles(2);
    if (irq !== 1'b0) begin
      fail("irq still high after the W1C");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_reset_values();
    test_name = "reset_values";
    shadow_reset();
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    test_name = "registers";

    // IRQ_ENABLE
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_word(ADDR_IRQ_ENABLE, 32'h1);
    write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    read_word(ADDR_IRQ_ENABLE, 32'h0);
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    read_word(ADDR_IRQ_ENABLE, 32'h1);
    write_word(ADDR_IRQ_ENABLE, 32'h0);
    run_bus();

    // NUM_VARS, every legal n, upper bits ignored
    for (int n = 1; n <= 12; n++) begin
      write_word(ADDR_NUM_VARS, {28'($urandom), 4'(n)}, OKAY, 1);
      read_word(ADDR_NUM_VARS, 32'(n));
    end
    run_bus();
    shadow_num_vars = 4'd12;

    // Seeds, each read right behind its write
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      shadow_seed[i] = value;
      write_word(ADDR_SEED0 + 12'(4 * i), value);
      read_word(ADDR_SEED0 + 12'(4 * i), value);
    end
    run_bus();
    for (int i = 7; i >= 0; i--) begin
      read_word(ADDR_SEED0 + 12'(4 * i), shadow_seed[i]);
    end
    run_bus();

    // Outputs towards the core
    if (num_vars !== shadow_num_vars) fail("num_vars output");
    for (int i = 0; i < 8; i++) begin
      if (seeds[32*i +: 32] !== shadow_seed[i]) fail($sformatf("seeds output word %0d", i));
    end

    // Read-only and write-only registers
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    read_word(ADDR_STATUS, 32'h0);
    write_word(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_word(ADDR_IRQ_STATUS, 32'h0);
    write_word(ADDR_CONTROL, 32'h0);
    write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_word(ADDR_CONTROL, 32'h0);
    run_bus();

    // SEQ, IDLE and BUSY transfers
    odd_transfer(1'b1, ADDR_SEED0, SIZE_WORD, TRANS_IDLE, OKAY);
    odd_transfer(1'b1, ADDR_NUM_VARS, SIZE_WORD, TRANS_BUSY, OKAY);
    odd_transfer(1'b1, ADDR_CONTROL, SIZE_WORD, TRANS_IDLE, OKAY);
    read_word(ADDR_SEED0, shadow_seed[0]);
    read_word(ADDR_NUM_VARS, 32'(shadow_num_vars));
    value = $urandom;
    shadow_seed[1] = value;
    write_word(ADDR_SEED0 + 12'h4, value);
    requests[$].trans = TRANS_SEQ;
    read_word(ADDR_SEED0 + 12'h4, value);
    requests[$].trans = TRANS_SEQ;
    run_bus();

    // Another slave's wait states hold this slave's address phase
    write_word(ADDR_SEED0 + 12'h8, 32'h1234_5678);
    other_transfer();
    write_word(ADDR_SEED0 + 12'h8, 32'h9ABC_DEF0);
    other_transfer();
    read_word(ADDR_SEED0 + 12'h8, 32'h9ABC_DEF0);
    other_transfer();
    write_word(ADDR_NUM_VARS, 32'h5, OKAY, 1);
    other_transfer();
    read_word(ADDR_NUM_VARS, 32'h5);
    run_bus();
    shadow_seed[2] = 32'h9ABC_DEF0;
    shadow_num_vars = 4'd5;

    if (core_starts != 0 || starts_owed != 0) fail("a register access started an instance");
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
  endtask

  task automatic test_errors();
    logic [11:0] undecoded [10] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h05C, 12'h060, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    test_name = "errors";

    // Size and alignment
    for (int size = 0; size < 8; size++) begin
      if (3'(size) != SIZE_WORD) begin
        odd_transfer(1'b1, ADDR_SEED0, 3'(size), TRANS_NONSEQ, ERROR);
        odd_transfer(1'b0, ADDR_NUM_VARS, 3'(size), TRANS_NONSEQ, ERROR);
        odd_transfer(1'b1, ADDR_CONTROL, 3'(size), TRANS_NONSEQ, ERROR);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      odd_transfer(1'b1, ADDR_SEED0 + 12'(offset), SIZE_WORD, TRANS_NONSEQ, ERROR);
      odd_transfer(1'b0, ADDR_STATUS + 12'(offset), SIZE_WORD, TRANS_NONSEQ, ERROR);
      odd_transfer(1'b1, ADDR_CONTROL + 12'(offset), SIZE_WORD, TRANS_NONSEQ, ERROR);
    end
    run_bus();

    // Undecoded addresses
    foreach (undecoded[i]) begin
      odd_transfer(1'b1, undecoded[i], SIZE_WORD, TRANS_NONSEQ, ERROR);
      odd_transfer(1'b0, undecoded[i], SIZE_WORD, TRANS_NONSEQ, ERROR);
    end
    run_bus();

    // NUM_VARS out of range, with a wait cycle for the value check
    write_word(ADDR_NUM_VARS, 32'h0, ERROR, 1);
    write_word(ADDR_NUM_VARS, 32'hD, ERROR, 1);
    write_word(ADDR_NUM_VARS, 32'hE, ERROR, 1);
    write_word(ADDR_NUM_VARS, 32'hF, ERROR, 1);
    write_word(ADDR_NUM_VARS, 32'h10, ERROR, 1);
    write_word(ADDR_NUM_VARS, 32'hFFFF_FFF0, ERROR, 1);
    read_word(ADDR_NUM_VARS, 32'(shadow_num_vars));
    run_bus();

    if (core_starts != 0 || starts_owed != 0) fail("an ERROR access started an instance");
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();

    // Writes while busy
    instance_cycles = 400;
    write_word(ADDR_CONTROL, 32'h1);
    write_word(ADDR_NUM_VARS, 32'h3, ERROR);
    for (int i = 0; i < 8; i++) begin
      write_word(ADDR_SEED0 + 12'(4 * i), $urandom, ERROR);
    end
    write_word(ADDR_CONTROL, 32'h1, ERROR, 1);
    write_word(ADDR_CONTROL, 32'hFFFF_FFFF, ERROR, 1);
    write_word(ADDR_CONTROL, 32'h0, OKAY, 1);
    write_word(ADDR_NUM_VARS, 32'hD, ERROR);
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    read_word(ADDR_IRQ_ENABLE, 32'h1);
    write_word(ADDR_IRQ_ENABLE, 32'h0);
    run_bus();
    read_all(1'b0, 1'b1, 1'b0);
    run_bus();
    if (!core_busy) fail("instance not running during the busy checks");
    wait_ready();
    write_word(ADDR_IRQ_STATUS, 32'h1);
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
    if (core_starts != 1 || starts_owed != 0) fail($sformatf("%0d core_start pulses in the busy checks", core_starts));
  endtask

  task automatic test_instances();
    test_name = "instances";
    write_config(4'd7, 1'b1);
    run_bus();
    run_instance(60, 1'b1);
    run_instance(25, 1'b0);
    write_config(4'd1, 1'b0);
    run_bus();
    run_instance(90, 1'b1);

    // DONE with IRQ_ENABLE clear, then enabled afterwards
    instance_cycles = 30;
    write_word(ADDR_IRQ_ENABLE, 32'h0);
    write_word(ADDR_CONTROL, 32'h1);
    run_bus();
    wait_ready();
    fabric_cycles(3);
    if (irq !== 1'b0) fail("irq with IRQ_ENABLE clear");
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    read_word(ADDR_IRQ_STATUS, 32'h1);
    run_bus();
    fabric_cycles(1);
    if (irq !== 1'b1) fail("irq not raised by IRQ_ENABLE");
    write_word(ADDR_IRQ_STATUS, 32'h1);
    run_bus();
    fabric_cycles(1);
    if (irq !== 1'b0) fail("irq not cleared");
  endtask

  // A W1C in every cycle around the end of an instance. DONE is set by the
  // end in the cycle of one W1C, so irq must show exactly one pulse of one
  // cycle, where a winning clear would show none.
  task automatic test_clear_collision();
    int rises_before;
    int pulses_before;
    test_name = "clear_collision";
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    run_bus();
    for (int cycles_left = 2; cycles_left < 8; cycles_left++) begin
      rises_before = irq_rises;
      pulses_before = irq_pulses_one_cycle;
      instance_cycles = 60;
      write_word(ADDR_CONTROL, 32'h1);
      run_bus();
      wait (core_busy === 1'b1 && remaining == cycles_left);
      repeat (16) write_word(ADDR_IRQ_STATUS, 32'h1);
      run_bus();
      wait_ready();
      read_word(ADDR_IRQ_STATUS, 32'h0);
      run_bus();
      if (irq_rises - rises_before != 1 || irq_pulses_one_cycle - pulses_before != 1) begin
        fail($sformatf("%0d irq pulses of one cycle, %0d rises, during the W1C stream", irq_pulses_one_cycle - pulses_before, irq_rises - rises_before));
      end
    end
    write_word(ADDR_IRQ_ENABLE, 32'h0);
    run_bus();
  endtask

  // Fabric reset in mid-instance after an odd number of STARTs, with
  // accesses during the reset and a START in the first cycle after it
  task automatic test_fabric_reset();
    int rises_before;
    int starts_before;
    test_name = "fabric_reset";
    if (start_toggle !== 1'b1) begin
      write_word(ADDR_CONTROL, 32'h1);
      run_bus();
      wait_ready();
    end
    if (start_toggle !== 1'b1) fail("start toggle not at 1 before the fabric reset");

    write_config(4'd9, 1'b1);
    instance_cycles = 300;
    write_word(ADDR_CONTROL, 32'h1);
    run_bus();
    #37.3;
    rises_before = irq_rises;
    starts_before = core_starts;
    fork
      pulse_resets(1'b0, 1'b1, RESET_MIN);
      begin
        #5.0;
        write_word(ADDR_NUM_VARS, 32'h3);
        write_word(ADDR_SEED0, 32'hFFFF_FFFF);
        write_word(ADDR_CONTROL, 32'h1);
        run_bus();
      end
    join
    shadow_reset();

    @(posedge fabric_rst_sync_n);
    #(DRIVE_DELAY);
    write_word(ADDR_CONTROL, 32'h1, ERROR, 1);
    read_all(1'b0, 1'b1, 1'b0);
    write_word(ADDR_NUM_VARS, 32'h4, ERROR);
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    run_bus();
    shadow_enable = 1'b1;
    if (!core_busy) fail("instance stopped by the fabric reset");
    wait_ready();
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
    if (irq_rises != rises_before) fail("irq for an instance started before the fabric reset");
    if (core_starts != starts_before) fail("false start from the fabric reset");

    // A START in the first cycle after a fabric reset while idle
    fork
      pulse_resets(1'b0, 1'b1, RESET_MIN);
    join
    shadow_reset();
    @(posedge fabric_rst_sync_n);
    #(DRIVE_DELAY);
    instance_cycles = 30;
    write_word(ADDR_CONTROL, 32'h1);
    read_word(ADDR_STATUS, 32'h1);
    run_bus();
    wait_ready();
    if (core_starts != starts_before + 1) fail("START after the fabric reset not delivered once");
    if (instance_num_vars !== 4'd12 || instance_seeds !== '0) fail("instance after the fabric reset took stale values");
    read_word(ADDR_IRQ_STATUS, 32'h1);
    write_word(ADDR_IRQ_STATUS, 32'h1);
    run_bus();
  endtask

  // Core reset in mid-instance, with START attempts and STATUS reads in every
  // phase around the release of CORE_RESET. START is refused while CORE_RESET
  // is set and accepted from the first cycle in which it is clear.
  task automatic test_core_reset();
    int  rises_before;
    int  starts_before;
    int  killed_before;
    int  accepted;
    bit  before_covered;
    bit  after_covered;
    test_name = "core_reset";
    write_config(4'd11, 1'b1);
    run_bus();
    before_covered = 1'b0;
    after_covered = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      instance_cycles = 300;
      write_word(ADDR_CONTROL, 32'h1);
      run_bus();
      #51.7;
      rises_before = irq_rises;
      starts_before = core_starts;
      killed_before = killed_instances;
      instance_cycles = 200;
      fork
        pulse_resets(1'b1, 1'b0, RESET_MIN);
      join_none
      #(RESET_MIN + FABRIC_PERIOD * offset);
      for (int i = 0; i < 8; i++) begin
        write_word(ADDR_CONTROL, 32'h1, EITHER, EITHER);
        read_word(ADDR_STATUS, 32'h0, 32'h0);
      end
      run_bus();

      accepted = 0;
      foreach (results[i]) begin
        if (results[i].write && results[i].got_waits != int'(results[i].got_resp == ERROR)) begin
          fail("START with a wrong number of wait cycles");
        end
        if (results[i].write && results[i].got_resp == OKAY) begin
          accepted++;
          if (results[i].core_reset_at_address) fail("START accepted while CORE_RESET was set");
          if (accepted == 1 && results[i].address_time < core_reset_fall_time + FABRIC_PERIOD) after_covered = 1'b1;
        end
        if (results[i].write && accepted == 0 && results[i].got_resp == ERROR && !results[i].core_reset_at_address) begin
          fail("START refused after CORE_RESET cleared");
        end
        if (results[i].write && results[i].core_reset_at_address && results[i].address_time > core_reset_fall_time - FABRIC_PERIOD) begin
          before_covered = 1'b1;
        end
        if (!results[i].write && results[i].got_data[1] !== results[i].core_reset_at_address) begin
          fail("STATUS.CORE_RESET differs from the core reset copy");
        end
      end
      if (accepted != 1) fail($sformatf("%0d STARTs accepted after the core reset", accepted));
      if (core_reset_fall_time < second_fabric_edge(alive_rise_time) - 0.01) fail("CORE_RESET cleared before core_alive crossed back");
      wait_ready();
      if (killed_instances != killed_before + 1) fail("core reset did not end the instance");
      if (core_starts != starts_before + 1) fail("START after the core reset not delivered once");
      if (irq_rises != rises_before + 1) fail("irq count after the core reset");
      read_all(1'b1, 1'b0, 1'b0);
      write_word(ADDR_IRQ_STATUS, 32'h1);
      run_bus();
    end
    if (!before_covered || !after_covered) fail("START not tried in the cycles around the CORE_RESET release");
  endtask

  // STATUS read in every cycle of a core reset in mid-instance
  task automatic test_core_reset_status();
    int  seen_set;
    bit  cleared;
    test_name = "core_reset_status";
    instance_cycles = 200;
    write_word(ADDR_CONTROL, 32'h1);
    run_bus();
    #20.2;
    fork
      pulse_resets(1'b1, 1'b0, RESET_MIN);
    join_none
    for (int i = 0; i < 24; i++) begin
      read_word(ADDR_STATUS, 32'h0, 32'h0);
    end
    run_bus();
    seen_set = 0;
    cleared = 1'b0;
    foreach (results[i]) begin
      if (results[i].got_data[1]) begin
        seen_set++;
        if (cleared) fail("CORE_RESET set again without a reset");
      end else if (seen_set != 0) begin
        cleared = 1'b1;
        if (results[i].got_data[0]) fail("BUSY set after the core reset");
      end
    end
    if (seen_set < 8 || !cleared) fail($sformatf("CORE_RESET read as set %0d times", seen_set));
    wait_ready();
    read_word(ADDR_IRQ_STATUS, 32'h0);
    run_bus();
  endtask

  // The core ignores toggle edges while either reset is asserted and for 3
  // cycles after the synchronized release. A toggle edge reaches the
  // synchronizer output on the second core edge after it.
  task automatic test_quiet_window();
    real release_time;
    real toggle_time;
    real release_edge;
    real toggle_edge;
    int  starts_before;
    bit  expected;
    int  started;
    int  absorbed;
    test_name = "quiet_window";
    started = 0;
    absorbed = 0;
    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int step = 0; step < 26; step++) begin
        #(13.13);
        @(posedge core_clk);
        #0.21;
        starts_before = solo_starts;
        release_time = $realtime + RESET_MIN;
        release_edge = $floor(release_time - 0.5) + 2.5;
        toggle_time = release_time - 2.0 + 0.35 * step;
        toggle_edge = $floor(toggle_time - 0.5) + 2.5;
        expected = toggle_edge > release_edge + 2.99;
        fork
          begin
            if (fabric == 1) solo_fabric_rst_n = 1'b0;
            else solo_core_rst_n = 1'b0;
            #(RESET_MIN);
            solo_core_rst_n = 1'b1;
            solo_fabric_rst_n = 1'b1;
          end
          begin
            #(toggle_time - $realtime);
            solo_toggle = ~solo_toggle;
          end
        join
        #20.0;
        if (solo_starts - starts_before != int'(expected)) begin
          fail($sformatf("toggle reached the core %0.1f cycles after the release: %0d starts, expected %0d", toggle_edge - release_edge, solo_starts - starts_before, expected));
        end
        if (expected) started++;
        else absorbed++;
      end
    end
    $display("quiet_window: %0d toggle edges started an instance, %0d were absorbed", started, absorbed);
    if (started == 0 || absorbed == 0) fail("quiet window not probed on both sides");
  endtask

  // Busy falls in a cycle near the rise of the core reset copy. The instance
  // ended normally only if the fall is seen in a cycle without the copy.
  task automatic solo_write(logic [11:0] addr, logic [31:0] data);
    fabric_cycles(1);
    solo_hsel = 1'b1;
    solo_haddr = addr;
    solo_hwrite = 1'b1;
    fabric_cycles(1);
    solo_hsel = 1'b0;
    solo_hwdata = data;
    fabric_cycles(1);
  endtask

  task automatic test_end_against_core_reset();
    test_name = "end_against_core_reset";
    solo_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int distance = -2; distance <= 2; distance++) begin
      solo_write(ADDR_CONTROL, 32'h1);
      solo_busy = 1'b1;
      fabric_cycles(4);
      if (distance < 0) begin
        solo_core_reset = 1'b1;
        fabric_cycles(-distance);
      end
      solo_busy = 1'b0;
      if (distance >= 0) begin
        fabric_cycles(distance);
        solo_core_reset = 1'b1;
      end
      fabric_cycles(3);
      if (solo_irq !== (distance > 0)) begin
        fail($sformatf("irq %b with busy falling %0d cycles before the core reset copy", solo_irq, distance));
      end
      solo_core_reset = 1'b0;
      solo_write(ADDR_IRQ_STATUS, 32'h1);
      fabric_cycles(2);
      if (solo_irq !== 1'b0) fail("irq not cleared");
    end
  endtask

  // Each synchronized reset asserts on the second edge of its clock after
  // the pin falls and releases on the second edge after the pin rises
  task automatic check_reset_edges(input logic pin_level, input int which);
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      if (which == 0) @(posedge core_clk);
      else @(posedge fabric_clk);
      #0.1;
      case (which)
        0: if (core_rst_sync_n !== (edge_count == 2 ? pin_level : !pin_level)) fail($sformatf("core_rst_sync_n after edge %0d", edge_count));
        1: if (fabric_rst_sync_n !== (edge_count == 2 ? pin_level : !pin_level)) fail($sformatf("fabric_rst_sync_n after edge %0d", edge_count));
        default: if (!pin_level && fabric_core_reset !== (edge_count == 2)) fail($sformatf("fabric_core_reset after edge %0d", edge_count));
      endcase
    end
  endtask

  always @(negedge core_rst_n) if ($realtime > 1.0) check_reset_edges(1'b0, 0);
  always @(posedge core_rst_n) check_reset_edges(1'b1, 0);
  always @(negedge fabric_rst_n) if ($realtime > 1.0) check_reset_edges(1'b0, 1);
  always @(posedge fabric_rst_n) check_reset_edges(1'b1, 1);
  always @(negedge core_rst_n) if ($realtime > 1.0 && !fabric_core_reset) check_reset_edges(1'b0, 2);

  task automatic test_both_resets();
    int starts_before;
    test_name = "both_resets";
    write_config(4'd6, 1'b1);
    instance_cycles = 300;
    write_word(ADDR_CONTROL, 32'h1);
    run_bus();
    #33.1;
    starts_before = core_starts;
    fork
      pulse_resets(1'b1, 1'b1, RESET_MIN);
    join
    shadow_reset();
    wait_ready();
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
    if (core_starts != starts_before) fail("false start from both resets");
    write_word(ADDR_IRQ_ENABLE, 32'h1);
    run_bus();
    shadow_enable = 1'b1;
    run_instance(40, 1'b1);

    // Overlapping but not simultaneous
    fork
      begin
        step_off_edges();
        core_rst_n = 1'b0;
        #(RESET_MIN + 3.3);
        step_off_edges();
        core_rst_n = 1'b1;
      end
      begin
        #5.1;
        step_off_edges();
        fabric_rst_n = 1'b0;
        #(RESET_MIN + 7.7);
        step_off_edges();
        fabric_rst_n = 1'b1;
      end
    join
    shadow_reset();
    wait_ready();
    read_all(1'b0, 1'b0, 1'b0);
    run_bus();
    run_instance(40, 1'b0);
  endtask

  // Resets of minimum length in every phase of the start crossing and of the
  // busy crossing, each from a random register state and toggle parity
  task automatic test_reset_sweep(bit at_end);
    int  starts_before;
    int  rises_before;
    int  ends_before;
    int  killed_before;
    real anchor;
    real reset_time;
    real offset;
    bit  core;
    bit  fabric;
    bit  enable_before;
    bit  end_seen;
    bit  end_before;
    int  delivered;
    int  done_count;
    string kind_name [4] = '{"none", "core", "fabric", "both"};
    test_name = at_end ? "reset_sweep_end" : "reset_sweep_start";
    for (int kind = 1; kind <= 3; kind++) begin
      core = kind[0];
      fabric = kind[1];
      delivered = 0;
      done_count = 0;
      for (int step = 0; step < 64; step++) begin
        offset = -3.387 + 0.37 * step;
        if ($urandom_range(1) == 1) begin
          write_word(ADDR_CONTROL, 32'h1);
          run_bus();
          wait_ready();
          write_word(ADDR_IRQ_STATUS, 32'h1);
        end
        write_config(4'($urandom_range(12, 1)), 1'($urandom));
        run_bus();
        align();
        starts_before = core_starts;
        rises_before = irq_rises;
        ends_before = normal_ends;
        killed_before = killed_instances;
        enable_before = shadow_enable;
        instance_cycles = at_end ? 24 : 60;

        // The START's data phase ends on the second edge from here
        anchor = $realtime - DRIVE_DELAY + 2.0 * FABRIC_PERIOD;
        write_word(ADDR_CONTROL, 32'h1, EITHER, EITHER);
        fork
          run_bus();
          begin
            if (at_end) begin
              wait (core_busy === 1'b1 && remaining == 10);
              anchor = $realtime + 9.0 * CORE_PERIOD;
            end
            #(clear_of_edges(anchor + offset) - $realtime);
            reset_time = $realtime;
            pulse_resets(core, fabric, RESET_MIN);
          end
        join
        if (fabric) shadow_reset();
        #60.0;
        wait_ready();
        #100.0;
        if (core_starts - starts_before > 1) fail("more than one core_start for one START");
        delivered += core_starts - starts_before;
        starts_owed = 0;

        // An end that the fabric saw well before the reset must set DONE, and
        // an instance that the reset ended or that never started must not.
        // Near the boundary either outcome is allowed.
        end_seen = normal_ends != ends_before && busy_fall_time + 8.0 < reset_time;
        end_before = normal_ends != ends_before;
        read_word(ADDR_IRQ_STATUS, 32'h0, 32'h0);
        read_all(1'b0, 1'b0, 1'b0);
        requests[3].mask = 32'h0;
        run_bus();
        done_count += int'(results[0].got_data[0]);
        if (results[0].got_data[0] && (fabric || !end_before)) begin
          fail($sformatf("DONE set, kind %0d, reset %0.2f ns from the anchor", kind, reset_time - anchor));
        end
        if (!results[0].got_data[0] && !fabric && end_seen) begin
          fail($sformatf("DONE lost, kind %0d, reset %0.2f ns after busy fell", kind, reset_time - busy_fall_time));
        end
        if (irq_rises != rises_before && !(enable_before && end_before)) begin
          fail($sformatf("irq without a normal end, kind %0d", kind));
        end
        if (irq_rises == rises_before && enable_before && end_seen) begin
          fail($sformatf("irq lost, kind %0d, reset %0.2f ns after busy fell", kind, reset_time - busy_fall_time));
        end
        if (!fabric && enable_before && (irq_rises != rises_before) != results[0].got_data[0]) begin
          fail("irq differs from DONE");
        end
        write_word(ADDR_IRQ_STATUS, 32'h1);
        run_bus();

        // The next START must work normally
        starts_before = core_starts;
        instance_cycles = 20;
        write_word(ADDR_CONTROL, 32'h1);
        run_bus();
        wait_ready();
        if (core_starts != starts_before + 1) fail($sformatf("START after a reset at offset %0.2f not delivered once", offset));
        read_word(ADDR_IRQ_STATUS, 32'h1);
        write_word(ADDR_IRQ_STATUS, 32'h1);
        run_bus();
      end
      $display("%s, resets %s: 64 offsets, START delivered %0d, DONE set %0d", test_name, kind_name[kind], delivered, done_count);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #(RESET_MIN + 4.3);
    step_off_edges();
    core_rst_n = 1'b1;
    #3.1;
    step_off_edges();
    fabric_rst_n = 1'b1;
    wait_ready();

    test_reset_values();
    test_registers();
    test_errors();
    test_instances();
    test_clear_collision();
    test_fabric_reset();
    test_core_reset();
    test_core_reset_status();
    test_quiet_window();
    test_end_against_core_reset();
    test_both_resets();
    test_reset_sweep(1'b0);
    test_reset_sweep(1'b1);

    test_name = "end";
    if (starts_owed != 0) fail("START still owed at the end");
    $display("%0d core_start pulses, %0d irq rises, %0d instances ended normally, %0d ended by core reset", core_starts, irq_rises, normal_ends, killed_instances);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "control_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "control_tb watchdog");
  end

endmodule
