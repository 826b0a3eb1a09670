// ----------------------------------------------------------------------------
// scu_tb.sv : self-checking top-level testbench of Neepawa-SCU
// ----------------------------------------------------------------------------

module scu_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam real FABRIC_PERIOD_NS    = 2.0;
  localparam real FABRIC_PHASE_NS     = 0.37;  // keeps fabric_clk edges off the core_clk grid
  localparam real AHB_DRIVE_DELAY_NS  = 0.2;
  localparam int  POWER_UP_EDGES      = 9;     // core_clk edges before the first reset has acted
  localparam real EDGE_MARGIN_NS      = 0.05;  // a reset change closer to an edge may miss it
  localparam int  MAX_ERRORS          = 20;
  localparam int  MAX_IN_BEATS        = 512;
  localparam int  MAX_OUT_BEATS       = 13;
  localparam int  MIN_LOOP_CYCLES     = 24;    // one Keccak round per cycle

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_NUM_VARS   = 12'h010;
  localparam logic [11:0] ADDR_SEED0      = 12'h020;
  localparam logic [11:0] ADDR_UNUSED     = 12'h014;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_ALL        = 32'h3;
  localparam logic [31:0] ALL_BITS          = 32'hFFFF_FFFF;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_ODD, GAP_EVEN, GAP_ALL, GAP_LONG} gap_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  typedef enum int {CHECK_NONE, CHECK_OKAY, CHECK_ERROR, CHECK_READ} check_t;
  typedef enum int {ACCESS_PERFORMED, ACCESS_SKIPPED, ACCESS_UNSURE} access_t;
  typedef enum int {LEVEL_CLEAR, LEVEL_SET, LEVEL_UNSURE} level_t;

  typedef enum int {
    OP_POWER_UP,
    OP_LOAD,
    OP_CONFIGURE,
    OP_WAIT_DONE,
    OP_CHECK_DONE,
    OP_RUN,
    OP_WAIT_STATUS,
    OP_RECOVER,
    OP_FABRIC_RESET_VALUES
  } operation_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          foreign_waits;
    check_t      check;
    logic [31:0] expected;
    logic [31:0] mask;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    access_t     access;
    int          wait_states;
  } ahb_response_t;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         din_valid    = 1'b0;
  logic         din_ready;
  logic [511:0] din_data     = '0;
  logic         dout_valid;
  logic         dout_ready   = 1'b0;
  logic [127:0] dout_data;
  logic         dout_last;
  logic         hsel         = 1'b0;
  logic [11:0]  haddr        = '0;
  logic [1:0]   htrans       = HTRANS_IDLE;
  logic         hwrite       = 1'b0;
  logic [2:0]   hsize        = HSIZE_WORD;
  logic [31:0]  hwdata       = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en      = 1'b0;
  logic [8:0]   scan_in      = '0;
  logic [8:0]   scan_out;

  // Another slave on the bus stretches its data phase through this
  bit           foreign_wait = 1'b0;

  assign hready = hreadyout && !foreign_wait;

  scu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .din_valid    (din_valid),
    .din_ready    (din_ready),
    .din_data     (din_data),
    .dout_valid   (dout_valid),
    .dout_ready   (dout_ready),
    .dout_data    (dout_data),
    .dout_last    (dout_last),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real    core_period_ns       = 1.0;
  real    reset_min_ns         = 16.0;
  real    fabric_rise_time     = -1.0;
  longint core_cycle           = 0;
  int     fabric_reset_edges   = 0;
  int     fabric_release_edges = 0;
  real    fabric_release_time  = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      // Reset edge counts as a fabric_clk register sees them
      if (!fabric_rst_n) begin
        fabric_reset_edges++;
        fabric_release_edges = 0;
      end else begin
        fabric_reset_edges = 0;
        if (fabric_release_edges < 1000)
          fabric_release_edges++;
      end
      fabric_rise_time = $realtime;
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic void set_core_period(input real period_ns);
    core_period_ns = period_ns;
    reset_min_ns = 16.0 * period_ns;
    if (reset_min_ns < 4.0 * FABRIC_PERIOD_NS)
      reset_min_ns = 4.0 * FABRIC_PERIOD_NS;
  endfunction

  function automatic real core_phase(input real time_ns);
    real since_rise;

    since_rise = time_ns - core_period_ns / 2.0;
    return since_rise - core_period_ns * $floor(since_rise / core_period_ns);
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  string  test_name           = "";
  int     error_count         = 0;
  bit     bench_over          = 1'b0;
  bit     test_done           = 1'b0;
  bit     report_workload     = 1'b0;
  int     completed_instances = 0;
  int     max_loop_cycles     = 0;
  longint workload_cycles     = 0;

  function automatic void finish_bench();
    if (bench_over)
      return;
    bench_over = 1'b1;
    if (report_workload && workload_cycles > 0)
      $display("FIGURE instance_cycles %0d", workload_cycles);
    if (max_loop_cycles > 0)
      $display("FIGURE challenge_cycles %0d", max_loop_cycles);
    $display("SUMMARY test=%s instances=%0d errors=%0d", test_name, completed_instances, error_count);
    if (error_count == 0 && test_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (bench_over)
      return;
    error_count++;
    $display("ERROR %t: %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic string response_name(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string        case_name = "";
  logic [31:0]  case_cfg  [11];
  logic [511:0] case_din  [MAX_IN_BEATS];
  logic [127:0] case_dout [MAX_OUT_BEATS];

  function automatic logic [31:0] case_seed(input int index);
    return case_cfg[1 + index];
  endfunction

  // --------------------------------------------------------------------------
  // Instance scoreboard
  // --------------------------------------------------------------------------
  bit           armed                = 1'b0;
  bit           tentative            = 1'b0;
  bit           start_tentative      = 1'b0;
  bit           instance_owned       = 1'b0;
  bit           done_owed            = 1'b0;
  string        active_name          = "";
  int           in_beats             = 0;
  int           out_beats            = 0;
  int           din_accepted         = 0;
  int           dout_accepted        = 0;
  logic [511:0] active_din  [MAX_IN_BEATS];
  logic [127:0] active_dout [MAX_OUT_BEATS];
  longint       first_din_cycle      = 0;
  longint       last_instance_cycles = 0;
  int           last_status_cycles   = 0;

  // --------------------------------------------------------------------------
  // STATUS as the slave judges it
  // --------------------------------------------------------------------------
  // A level is known only between events that can change it. Every such
  // event bumps the epoch, so a STATUS read that straddles one teaches
  // nothing.
  level_t busy_level       = LEVEL_UNSURE;
  level_t core_reset_level = LEVEL_UNSURE;
  int     status_epoch     = 0;

  function automatic void status_event(input level_t busy, input level_t core_reset);
    status_epoch++;
    busy_level = busy;
    core_reset_level = core_reset;
  endfunction

  // BUSY read clear stays clear until a START or a fabric reset. BUSY read
  // set is kept only while the core still runs the instance.
  function automatic void learn_status(input logic [31:0] status, input int epoch);
    if (epoch != status_epoch)
      return;
    if (busy_level == LEVEL_UNSURE && !status[0] && !armed)
      busy_level = LEVEL_CLEAR;
    if (busy_level == LEVEL_UNSURE && status[0] && armed && !tentative && core_rst_n)
      busy_level = LEVEL_SET;
    if (core_reset_level == LEVEL_UNSURE && status[1] && !core_rst_n)
      core_reset_level = LEVEL_SET;
    if (core_reset_level == LEVEL_UNSURE && !status[1] && core_rst_n)
      core_reset_level = LEVEL_CLEAR;
  endfunction

  function automatic void arm_case();
    if (armed)
      fail($sformatf("START accepted while instance %s was still running", active_name));
    active_din     = case_din;
    active_dout    = case_dout;
    active_name    = case_name;
    in_beats       = int'(case_cfg[9]);
    out_beats      = int'(case_cfg[10]);
    din_accepted   = 0;
    dout_accepted  = 0;
    tentative      = start_tentative;
    instance_owned = 1'b1;
    armed          = 1'b1;
    status_event(core_rst_n ? LEVEL_SET : LEVEL_UNSURE, core_reset_level);
  endfunction

  function automatic void disarm_case();
    armed          = 1'b0;
    tentative      = 1'b0;
    instance_owned = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  bit  irq_enable_shadow = 1'b0;
  int  irq_grace         = 0;
  int  core_reset_edges  = 0;
  real core_fall_time    = 0.0;

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    disarm_case();
    status_event((busy_level == LEVEL_CLEAR) ? LEVEL_CLEAR : LEVEL_UNSURE, LEVEL_UNSURE);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    status_event(busy_level, LEVEL_UNSURE);
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n      = 1'b0;
    instance_owned    = 1'b0;
    done_owed         = 1'b0;
    irq_enable_shadow = 1'b0;
    status_event(LEVEL_UNSURE, LEVEL_UNSURE);
  endtask

  // A release on a fabric_clk edge leaves the end of the reset open by one
  // edge, so it is moved 0.1 ns later
  task automatic fabric_reset_release();
    real since_edge;

    since_edge = $realtime - fabric_rise_time;
    if (since_edge < 0.05 || since_edge > FABRIC_PERIOD_NS - 0.05)
      #(0.1);
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    status_event(LEVEL_UNSURE, LEVEL_UNSURE);
  endtask

  // STATUS.CORE_RESET is set at every fabric_clk edge with core_rst_n low
  function automatic bit core_reset_at_edge();
    return !core_rst_n && $realtime - core_fall_time >= EDGE_MARGIN_NS;
  endfunction

  // The slave performs no transfer from the fall of fabric_rst_n to the
  // second fabric_clk edge after its rise
  function automatic bit fabric_held();
    return fabric_reset_edges > 0 || fabric_release_edges < 3;
  endfunction

  function automatic string fabric_reset_edge();
    if (fabric_reset_edges > 0)
      return $sformatf("fabric_clk edge %0d after fabric_rst_n fell", fabric_reset_edges);
    return $sformatf("fabric_clk edge %0d after fabric_rst_n rose", fabric_release_edges);
  endfunction

  // --------------------------------------------------------------------------
  // Table and result streams
  // --------------------------------------------------------------------------
  gap_mode_t    gap_mode            = GAP_NONE;
  ready_mode_t  ready_mode          = READY_HIGH;
  int           ready_percent       = 60;
  bit           full_rate_check     = 1'b0;
  bit           check_status_cycles = 1'b0;
  bit           hold_final_beat     = 1'b0;
  bit           checking            = 1'b0;
  int           gap_left            = 0;
  bit           dout_stalled        = 1'b0;
  logic [127:0] stalled_data        = '0;
  logic         stalled_last        = 1'b0;

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic int gap_after(input int beat);
    int draw;

    case (gap_mode)
      GAP_RANDOM: begin
        draw = $urandom_range(99, 0);
        if (draw < 50)
          return 0;
        if (draw < 75)
          return 1;
        if (draw < 90)
          return $urandom_range(4, 2);
        return $urandom_range(20, 5);
      end
      GAP_ODD:  return beat % 2;
      GAP_EVEN: return 1 - beat % 2;
      GAP_ALL:  return 1;
      GAP_LONG: return ($urandom_range(9, 0) == 0) ? $urandom_range(60, 20) : 0;
      default:  return 0;
    endcase
  endfunction

  function automatic void finish_instance(input logic [127:0] beat);
    int loop_cycles;

    loop_cycles          = int'(beat[111:104]);
    last_status_cycles   = int'(beat[127:112]);
    last_instance_cycles = core_cycle - first_din_cycle;
    completed_instances++;
    if (loop_cycles > max_loop_cycles)
      max_loop_cycles = loop_cycles;
    if (loop_cycles < MIN_LOOP_CYCLES)
      fail($sformatf("%s: LOOP_CYCLES %0d is shorter than the sponge alone", active_name, loop_cycles));
    if (check_status_cycles &&
        (last_status_cycles > last_instance_cycles || last_status_cycles + 8 < last_instance_cycles))
      fail($sformatf("%s: INSTANCE_CYCLES %0d does not fit the %0d cycles seen at the ports",
                     active_name, last_status_cycles, last_instance_cycles));
    $display("INSTANCE %s n=%0d cycles=%0d loop_cycles=%0d status_cycles=%0d owned=%0d", active_name,
             out_beats - 1, last_instance_cycles, loop_cycles, last_status_cycles, instance_owned);
    if (instance_owned)
      done_owed = 1'b1;
    disarm_case();
    status_event(LEVEL_UNSURE, core_reset_level);
  endfunction

  always @(posedge core_clk) begin : core_stream
    bit           beat_due;
    bit           last;
    logic [127:0] expected;

    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (checking && !bench_over) begin
      // Ports held in reset
      if (!core_rst_n && din_ready)
        fail($sformatf("din_ready high at core_clk edge %0d after core_rst_n fell", core_reset_edges));
      if (!core_rst_n && dout_valid)
        fail($sformatf("dout_valid high at core_clk edge %0d after core_rst_n fell (dout_last %0d)", core_reset_edges,
                       dout_last));

      // Table stream
      beat_due = armed && din_accepted < in_beats;
      if (din_ready && core_rst_n && !beat_due)
        fail($sformatf("din_ready high with no table beat due (%s, %0d of %0d accepted)",
                       armed ? active_name : "no instance", din_accepted, in_beats));
      if (full_rate_check && beat_due && din_accepted > 0 && !din_ready)
        fail($sformatf("%s: din_ready fell after beat %0d of %0d at full rate", active_name, din_accepted, in_beats));
      if (din_valid && din_ready && beat_due && core_rst_n) begin
        if (din_accepted == 0)
          first_din_cycle = core_cycle;
        din_accepted++;
        tentative = 1'b0;
        gap_left = gap_after(din_accepted - 1);
      end

      // Result stream
      if (dout_stalled && core_rst_n && (!dout_valid || dout_data !== stalled_data || dout_last !== stalled_last))
        fail("dout_valid, dout_data or dout_last changed while dout_ready was low");
      if (dout_valid && core_rst_n) begin
        if (!armed || dout_accepted >= out_beats) begin
          fail($sformatf("dout beat 0x%032x with no beat expected", dout_data));
        end else if (dout_ready) begin
          expected = active_dout[dout_accepted];
          last = dout_accepted == out_beats - 1;
          if (last && dout_data[103:0] !== expected[103:0])
            fail($sformatf("%s: final dout beat is 0x%032x, expected 0x%032x (status bits [31:8] not compared)",
                           active_name, dout_data, expected));
          if (!last && dout_data !== expected)
            fail($sformatf("%s: dout beat %0d is 0x%032x, expected 0x%032x", active_name, dout_accepted, dout_data,
                           expected));
          if (dout_last !== last)
            fail($sformatf("%s: dout_last is %0d on beat %0d of %0d", active_name, dout_last, dout_accepted,
                           out_beats));
          dout_accepted++;
          if (last)
            finish_instance(dout_data);
        end
      end
    end
    dout_stalled = checking && core_rst_n && dout_valid && !dout_ready;
    stalled_data = dout_data;
    stalled_last = dout_last;

    // Table beat for the next cycle
    if (armed && din_accepted < in_beats) begin
      if (gap_left > 0) begin
        din_valid <= 1'b0;
        din_data  <= random_beat();
        gap_left--;
      end else begin
        din_valid <= 1'b1;
        din_data  <= active_din[din_accepted];
      end
    end else begin
      din_valid <= gap_mode == GAP_NONE || $urandom_range(1, 0) == 1;
      din_data  <= random_beat();
      gap_left  = 0;
    end

    // Result ready for the next cycle
    if (hold_final_beat && armed && dout_accepted == out_beats - 1)
      dout_ready <= 1'b0;
    else if (ready_mode == READY_RANDOM)
      dout_ready <= $urandom_range(99, 0) < ready_percent;
    else
      dout_ready <= ready_mode == READY_HIGH;
  end

  // --------------------------------------------------------------------------
  // Fabric monitor
  // --------------------------------------------------------------------------
  bit ahb_active   = 1'b0;
  bit irq_free     = 1'b0;
  bit irq_previous = 1'b0;
  int irq_rises    = 0;

  always @(posedge fabric_clk) begin : fabric_monitor
    if (irq_grace > 0)
      irq_grace--;

    if (checking && !bench_over && fabric_held()) begin
      if (!hreadyout || hresp || irq)
        fail($sformatf("hreadyout=%0d hresp=%0d irq=%0d at %s, expected 1, 0 and 0", hreadyout, hresp, irq,
                       fabric_reset_edge()));
    end else if (checking && !bench_over) begin
      if (!ahb_active && (!hreadyout || hresp))
        fail($sformatf("slave drives hreadyout=%0d hresp=%0d with no transfer in its data phase", hreadyout, hresp));
      if (irq && irq_grace == 0 && !irq_free && !irq_enable_shadow)
        fail("irq high while IRQ_ENABLE.DONE is clear");
      if (irq && irq_grace == 0 && !irq_free && !done_owed)
        fail("irq high with no finished instance that this fabric side started");
    end
    if (checking && irq && !irq_previous)
      irq_rises++;
    irq_previous = irq;
  end

  // --------------------------------------------------------------------------
  // AHB-Lite requests
  // --------------------------------------------------------------------------
  ahb_request_t  ahb_queue   [$];
  ahb_response_t ahb_results [$];
  string         ahb_note            = "";
  bit            ahb_cancel_on_error = 1'b0;
  bit            ahb_pending         = 1'b0;

  function automatic void push_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input check_t check, input logic [31:0] expected = '0,
                                       input logic [31:0] mask = ALL_BITS, input logic [2:0] size = HSIZE_WORD,
                                       input logic [1:0] trans = HTRANS_NONSEQ, input bit select = 1'b1,
                                       input int foreign_waits = 0);
    ahb_request_t request;

    request.write         = write;
    request.addr          = addr;
    request.wdata         = wdata;
    request.size          = size;
    request.trans         = trans;
    request.select        = select;
    request.foreign_waits = foreign_waits;
    request.check         = check;
    request.expected      = expected;
    request.mask          = mask;
    ahb_queue.push_back(request);
  endfunction

  function automatic void push_write(input logic [11:0] addr, input logic [31:0] data, input bit error = 1'b0,
                                     input logic [2:0] size = HSIZE_WORD, input logic [1:0] trans = HTRANS_NONSEQ);
    push_request(1'b1, addr, data, error ? CHECK_ERROR : CHECK_OKAY, '0, ALL_BITS, size, trans);
  endfunction

  function automatic void push_read(input logic [11:0] addr, input logic [31:0] expected,
                                    input logic [31:0] mask = ALL_BITS, input logic [1:0] trans = HTRANS_NONSEQ);
    push_request(1'b0, addr, '0, CHECK_READ, expected, mask, HSIZE_WORD, trans);
  endfunction

  function automatic void push_read_error(input logic [11:0] addr, input logic [2:0] size = HSIZE_WORD);
    push_request(1'b0, addr, '0, CHECK_ERROR, '0, ALL_BITS, size);
  endfunction

  function automatic void push_read_any(input logic [11:0] addr);
    push_request(1'b0, addr, '0, CHECK_NONE);
  endfunction

  // IDLE and BUSY transfers, and transfers with hsel low, complete with OKAY
  function automatic void push_no_transfer(input logic [11:0] addr, input logic [1:0] trans,
                                           input logic [2:0] size = HSIZE_WORD, input bit select = 1'b1);
    push_request(1'b1, addr, 32'h3, CHECK_OKAY, '0, ALL_BITS, size, trans, select);
  endfunction

  function automatic void push_other_slave(input int waits);
    push_request(1'b1, ADDR_NUM_VARS, $urandom, CHECK_NONE, '0, ALL_BITS, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, waits);
  endfunction

  function automatic int okay_count();
    int count;

    count = 0;
    foreach (ahb_results[i])
      count += ahb_results[i].error ? 0 : 1;
    return count;
  endfunction

  function automatic string access_name(input access_t access);
    case (access)
      ACCESS_PERFORMED: return "performed";
      ACCESS_SKIPPED:   return "not performed";
      default:          return "not completed";
    endcase
  endfunction

  // Guards the bench's own placement of address phases around a reset
  function automatic void expect_access(input int index, input access_t expected, input string what);
    if (ahb_results[index].access != expected)
      fail($sformatf("%s: transfer %0d is %s, the bench placed it to be %s", what, index,
                     access_name(ahb_results[index].access), access_name(expected)));
  endfunction

  task automatic ahb_execute(input string note = "");
    ahb_note = note;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit error = 1'b0,
                           input string note = "");
    push_write(addr, data, error);
    ahb_execute(note);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = ALL_BITS,
                           input string note = "");
    push_read(addr, expected, mask);
    ahb_execute(note);
  endtask

  task automatic start_case(input bit error = 1'b0);
    reg_write(ADDR_CONTROL, 32'h1, error, "START");
  endtask

  task automatic fabric_align();
    if (!(fabric_clk && $realtime == fabric_rise_time))
      @(posedge fabric_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Keeps the bench's view of IRQ_ENABLE and of a pending DONE in step, and
  // arms the scoreboard when START is taken
  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data, input bit error);
    if (error)
      return;
    if (addr == ADDR_CONTROL && data[0])
      arm_case();
    if (addr == ADDR_IRQ_ENABLE) begin
      if (irq_enable_shadow && !data[0])
        irq_grace = 3;
      irq_enable_shadow = data[0];
    end
    if (addr == ADDR_IRQ_STATUS && data[0]) begin
      done_owed = 1'b0;
      irq_grace = 3;
    end
  endfunction

  function automatic void check_response(input int index, input ahb_request_t request, input ahb_response_t response);
    string where;

    if (request.write)
      where = $sformatf("transfer %0d, write to 0x%03x", index, request.addr);
    else
      where = $sformatf("transfer %0d, read of 0x%03x", index, request.addr);
    if (ahb_note != "")
      where = {ahb_note, ", ", where};
    if (response.access == ACCESS_SKIPPED) begin
      if (response.error)
        fail({where, ": answered ERROR in the fabric reset, where no transfer is performed"});
      return;
    end
    case (request.check)
      CHECK_OKAY, CHECK_READ:
        if (response.error)
          fail({where, ": answered ERROR, expected OKAY"});
      CHECK_ERROR:
        if (!response.error)
          fail({where, ": answered OKAY, expected ERROR"});
      default: ;
    endcase
    if (request.check == CHECK_READ && !response.error &&
        (response.rdata & request.mask) !== (request.expected & request.mask))
      fail($sformatf("%s: read 0x%08x, expected 0x%08x under mask 0x%08x", where, response.rdata, request.expected,
                     request.mask));
  endfunction

  function automatic access_t access_at_edge();
    if (fabric_held())
      return ACCESS_SKIPPED;
    return ACCESS_PERFORMED;
  endfunction

  function automatic bit well_formed(input ahb_request_t request);
    return request.size == HSIZE_WORD && request.addr[1:0] == 2'b00;
  endfunction

  // A wait state is due on a write to NUM_VARS while BUSY is clear, and on a
  // write to CONTROL while BUSY or CORE_RESET is set. An unsure level allows
  // either, and a malformed write to such a word may give its ERROR with or
  // without the wait state.
  function automatic level_t wait_due(input ahb_request_t request, input access_t access);
    if (access != ACCESS_PERFORMED || !request.write || !request.select || !request.trans[1])
      return LEVEL_CLEAR;
    if (request.addr[11:2] == ADDR_NUM_VARS[11:2]) begin
      case (busy_level)
        LEVEL_CLEAR: return LEVEL_SET;
        LEVEL_SET:   return LEVEL_CLEAR;
        default:     return LEVEL_UNSURE;
      endcase
    end
    if (request.addr[11:2] == ADDR_CONTROL[11:2]) begin
      if (busy_level == LEVEL_SET || core_reset_level == LEVEL_SET || core_reset_at_edge())
        return LEVEL_SET;
      if (busy_level == LEVEL_CLEAR && core_reset_level == LEVEL_CLEAR)
        return LEVEL_CLEAR;
      return LEVEL_UNSURE;
    end
    return LEVEL_CLEAR;
  endfunction

  function automatic int wait_states_min(input ahb_request_t request, input access_t access);
    return (wait_due(request, access) == LEVEL_SET && well_formed(request)) ? 1 : 0;
  endfunction

  function automatic int wait_states_max(input ahb_request_t request, input access_t access);
    return (wait_due(request, access) == LEVEL_CLEAR) ? 0 : 1;
  endfunction

  // The wait state shows which STATUS the slave judged, and the response
  // must agree with it
  function automatic void check_judged_response(input ahb_request_t request, input int wait_states, input bit error);
    bit    error_due;
    string judged;

    if (!request.write || !well_formed(request))
      return;
    if (request.addr == ADDR_NUM_VARS) begin
      if (wait_states == 0) begin
        error_due = 1'b1;
        judged = "no wait state, so STATUS.BUSY judged set";
      end else begin
        error_due = request.wdata < 32'd1 || request.wdata > 32'd12;
        judged = "a wait state, so STATUS.BUSY judged clear";
      end
    end else if (request.addr == ADDR_CONTROL) begin
      if (wait_states == 0) begin
        error_due = 1'b0;
        judged = "no wait state, so STATUS.BUSY and STATUS.CORE_RESET judged clear";
      end else begin
        error_due = request.wdata[0];
        judged = "a wait state, so STATUS.BUSY or STATUS.CORE_RESET judged set";
      end
    end else begin
      return;
    end
    if (error != error_due)
      fail($sformatf("%s: write of 0x%08x to 0x%03x answered %s after %s, expected %s", ahb_note, request.wdata,
                     request.addr, response_name(error), judged, response_name(error_due)));
  endfunction

  task automatic ahb_drive_address(input int index);
    if (index < 0) begin
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      haddr  = 12'($urandom);
      hwrite = 1'($urandom);
      hsize  = HSIZE_WORD;
    end else begin
      hsel   = ahb_queue[index].select;
      htrans = ahb_queue[index].trans;
      haddr  = ahb_queue[index].addr;
      hwrite = ahb_queue[index].write;
      hsize  = ahb_queue[index].size;
    end
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  // One process runs every queue, with each address phase overlapping the
  // previous data phase. A single process keeps the simulator from expanding
  // the master at every call. It samples at the edge and drives
  // AHB_DRIVE_DELAY_NS later, because the simulator runs its assignments as
  // blocking ones.
  initial begin : ahb_master
    int            total;
    int            issue;
    int            address_slot;
    int            data_slot;
    int            done;
    int            waits;
    int            wait_states;
    int            min_waits;
    int            max_waits;
    access_t       data_access;
    int            data_epoch;
    bit            data_core_reset;
    bit            strict;
    int            cycles;
    int            drive_index;
    bit            drive_address;
    bit            drive_data;
    logic [31:0]   next_hwdata;
    bit            error_first;
    bit            sampled_ready;
    bit            completed;
    ahb_request_t  request;
    ahb_response_t response;

    forever begin
      wait (ahb_pending);
      total        = ahb_queue.size();
      issue        = 0;
      address_slot = -1;
      data_slot    = -1;
      done         = 0;
      waits        = 0;
      wait_states  = 0;
      min_waits    = 0;
      max_waits    = 0;
      data_access  = ACCESS_PERFORMED;
      data_epoch   = 0;
      data_core_reset = 1'b0;
      cycles       = 0;
      error_first  = 1'b0;
      ahb_results  = {};
      response     = '{rdata: '0, error: 1'b0, access: ACCESS_UNSURE, wait_states: 0};
      for (int i = 0; i < total; i++)
        ahb_results.push_back(response);

      fabric_align();
      ahb_active = 1'b1;
      #(AHB_DRIVE_DELAY_NS);
      ahb_drive_address(0);
      address_slot = 0;
      issue = 1;

      while (done < total && !bench_over) begin
        @(posedge fabric_clk);
        cycles++;
        sampled_ready = hready;
        completed = 1'b0;
        drive_address = 1'b0;
        drive_data = 1'b0;
        drive_index = -1;
        next_hwdata = '0;

        // Data phase
        if (data_slot >= 0) begin
          request = ahb_queue[data_slot];

          // A fabric reset cuts the transfer, and the fabric monitor judges
          // the slave's answer
          strict = !fabric_held();
          if (!strict) begin
            data_access = ACCESS_SKIPPED;
            min_waits = 0;
            max_waits = 0;
          end

          if (request.select && request.trans[1]) begin
            if (!hreadyout && !hresp) begin
              wait_states++;
              if (strict && error_first)
                fail($sformatf("%s: ERROR response to 0x%03x (hwrite %0d) has a wait state between its cycles",
                               ahb_note, request.addr, request.write));
              else if (strict && wait_states > max_waits)
                fail($sformatf("%s: %0d wait states on a transfer to 0x%03x (hwrite %0d, %s), at most %0d allowed",
                               ahb_note, wait_states, request.addr, request.write, access_name(data_access),
                               max_waits));
            end else if (!hreadyout) begin
              if (strict && error_first)
                fail($sformatf("ERROR response to 0x%03x holds hreadyout low for more than one cycle", request.addr));
              if (strict && !error_first && wait_states < min_waits)
                fail($sformatf("%s: ERROR response to 0x%03x (hwrite %0d) without its wait state", ahb_note,
                               request.addr, request.write));
              error_first = 1'b1;
              if (ahb_cancel_on_error && address_slot >= 0) begin
                issue = address_slot;
                address_slot = -1;
              end
            end else begin
              if (strict && hresp && !error_first)
                fail($sformatf("one-cycle ERROR response to 0x%03x", request.addr));
              if (strict && !hresp && error_first)
                fail($sformatf("ERROR response to 0x%03x lacks its second cycle", request.addr));
              if (strict && !hresp && wait_states < min_waits)
                fail($sformatf("%s: OKAY to 0x%03x (hwrite %0d) after %0d wait states, expected exactly %0d",
                               ahb_note, request.addr, request.write, wait_states, min_waits));
              response.rdata = hrdata;
              response.error = hresp;
              response.access = data_access;
              response.wait_states = wait_states;
              ahb_results[data_slot] = response;
              completed = 1'b1;
              if (strict)
                check_response(data_slot, request, response);
              if (strict && data_access == ACCESS_PERFORMED)
                check_judged_response(request, wait_states, hresp);
              if (data_access == ACCESS_PERFORMED && !request.write && well_formed(request) &&
                  request.addr == ADDR_STATUS && !hresp) begin
                if (data_core_reset && !hrdata[1])
                  fail($sformatf("STATUS read 0x%08x with CORE_RESET clear, core_rst_n low at its address phase (%s)",
                                 hrdata, (ahb_note == "") ? "register read" : ahb_note));
                learn_status(hrdata, data_epoch);
              end
              if (data_access == ACCESS_PERFORMED && request.write && request.size == HSIZE_WORD)
                note_write(request.addr, request.wdata, hresp);
            end
          end else begin
            if (strict && (!hreadyout || hresp))
              fail($sformatf("slave drives hreadyout=%0d hresp=%0d in a data phase that is not its own",
                             hreadyout, hresp));
            if (sampled_ready) begin
              response.rdata = '0;
              response.error = 1'b0;
              response.access = data_access;
              response.wait_states = 0;
              ahb_results[data_slot] = response;
              completed = 1'b1;
            end else begin
              waits--;
            end
          end
          if (completed) begin
            done++;
            data_slot = -1;
            error_first = 1'b0;
          end
        end else if (!fabric_held() && (!hreadyout || hresp)) begin
          fail($sformatf("slave drives hreadyout=%0d hresp=%0d with no transfer in its data phase", hreadyout, hresp));
        end

        // Address phase
        if (sampled_ready && address_slot >= 0) begin
          data_slot = address_slot;
          address_slot = -1;
          data_access = access_at_edge();
          data_epoch = status_epoch;
          data_core_reset = core_reset_at_edge();
          wait_states = 0;
          min_waits = wait_states_min(ahb_queue[data_slot], data_access);
          max_waits = wait_states_max(ahb_queue[data_slot], data_access);
          waits = ahb_queue[data_slot].select ? 0 : ahb_queue[data_slot].foreign_waits;
          drive_data = 1'b1;
          next_hwdata = ahb_queue[data_slot].wdata;
        end else if (data_slot < 0) begin
          drive_data = 1'b1;
          next_hwdata = $urandom;
        end
        if (address_slot < 0) begin
          drive_address = 1'b1;
          if (issue < total && !(error_first && !sampled_ready)) begin
            drive_index = issue;
            address_slot = issue;
            issue++;
          end
        end

        if (cycles > 64 + 8 * total) begin
          fail("AHB-Lite transfers did not complete");
          break;
        end

        // Drive the next cycle
        #(AHB_DRIVE_DELAY_NS);
        if (drive_data)
          hwdata = next_hwdata;
        if (drive_address)
          ahb_drive_address(drive_index);
        foreign_wait = data_slot >= 0 && !ahb_queue[data_slot].select && waits > 0;
      end

      ahb_drive_address(-1);
      foreign_wait = 1'b0;
      ahb_active = 1'b0;
      ahb_queue = {};
      ahb_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Instance control
  // --------------------------------------------------------------------------
  // The steps below run in one server process for the same reason as the
  // master. Tests call them through the thin tasks that follow.
  operation_t  op_code    = OP_LOAD;
  string       op_text    = "";
  logic [31:0] op_data    = '0;
  logic [31:0] op_mask    = '0;
  int          op_count   = 0;
  bit          op_flag    = 1'b0;
  bit          op_pending = 1'b0;

  task automatic load_case(input string name);
    int n;
    int in_count;

    foreach (case_cfg[i])
      case_cfg[i] = '0;
    foreach (case_din[i])
      case_din[i] = '0;
    foreach (case_dout[i])
      case_dout[i] = '0;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".din.hex"}, case_din);
    $readmemh({"tests/cases/", name, ".dout.hex"}, case_dout);
    case_name = name;

    n = int'(case_cfg[0]);
    in_count = (n <= 3) ? 1 : (1 << (n - 3));
    if (n < 1 || n > 12 || case_cfg[9] != 32'(in_count) || case_cfg[10] != 32'(n + 1))
      fail($sformatf("case %s: configuration words are inconsistent (n=%0d, beats %0d in, %0d out)",
                     name, n, case_cfg[9], case_cfg[10]));
  endtask

  task automatic configure_case(input bit retry_while_busy);
    int attempts;

    attempts = 0;
    do begin
      push_request(1'b1, ADDR_NUM_VARS, case_cfg[0], retry_while_busy ? CHECK_NONE : CHECK_OKAY);
      ahb_execute({case_name, " NUM_VARS"});
      attempts++;
    end while (ahb_results[0].error && retry_while_busy && attempts < 4000 && !bench_over);
    if (ahb_results[0].error && retry_while_busy)
      fail($sformatf("%s: NUM_VARS write still answered ERROR after %0d attempts", case_name, attempts));
    for (int i = 0; i < 8; i++)
      push_write(ADDR_SEED0 + 12'(4 * i), case_seed(i), 1'b0, HSIZE_WORD, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ);
    ahb_execute({case_name, " seeds"});
  endtask

  task automatic wait_case_done(input int max_cycles);
    int target;
    int limit;
    int cycles;

    target = completed_instances + 1;
    limit = max_cycles;
    if (limit == 0)
      limit = 3000 + in_beats * ((gap_mode == GAP_NONE) ? 2 : 30);
    cycles = 0;
    while (armed && completed_instances < target && !bench_over) begin
      @(negedge core_clk);
      cycles++;
      if (cycles == 600 && din_accepted == 0 && !tentative)
        fail($sformatf("%s: din_ready did not rise within 600 core_clk cycles of START", active_name));
      if (cycles > limit) begin
        fail($sformatf("%s: instance did not finish within %0d core_clk cycles (%0d of %0d beats in, %0d of %0d out)",
                       active_name, limit, din_accepted, in_beats, dout_accepted, out_beats));
        disarm_case();
      end
    end
  endtask

  // DONE is set, and irq follows IRQ_ENABLE, once an instance that this
  // fabric side started has finished. The W1C then clears both.
  task automatic check_done(input bit expected);
    bit seen;

    if (!expected) begin
      fabric_cycles(20);
      reg_check(ADDR_IRQ_STATUS, 32'h0, ALL_BITS, "no DONE expected");
      if (irq)
        fail("irq high with no DONE expected");
      return;
    end
    seen = 1'b0;
    for (int i = 0; i < 20 && !seen; i++) begin
      push_read_any(ADDR_IRQ_STATUS);
      ahb_execute();
      seen = ahb_results[0].rdata == 32'h1 && !ahb_results[0].error;
    end
    if (!seen)
      fail($sformatf("IRQ_STATUS is 0x%08x after the instance finished, expected 0x00000001", ahb_results[0].rdata));
    fabric_cycles(2);
    if (irq !== irq_enable_shadow)
      fail($sformatf("irq is %0d with IRQ_STATUS.DONE set and IRQ_ENABLE.DONE %0d", irq, irq_enable_shadow));
    push_write(ADDR_IRQ_STATUS, 32'h1);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute("W1C of DONE");
    fabric_cycles(2);
    if (irq)
      fail("irq still high after IRQ_STATUS.DONE was cleared");
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input int reads,
                             input string what);
    for (int i = 0; i < reads; i++) begin
      push_read_any(ADDR_STATUS);
      ahb_execute();
      if (!ahb_results[0].error && (ahb_results[0].rdata & mask) == (expected & mask))
        return;
    end
    fail($sformatf("STATUS stayed 0x%08x, waiting for 0x%08x under mask 0x%08x (%s)", ahb_results[0].rdata,
                   expected, mask, what));
  endtask

  task automatic run_case(input string name, input bit back_to_back);
    load_case(name);
    configure_case(back_to_back);
    start_case();
    reg_check(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "BUSY right after START");
    wait_case_done(0);
    check_done(1'b1);
    wait_status(32'h0, STATUS_ALL, 20, "idle after the instance");
  endtask

  // Both resets from time zero, then the unit must come up idle
  task automatic power_up();
    checking = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_cycles(POWER_UP_EDGES);
    checking = 1'b1;
    core_cycles(16);
    #(0.21);
    core_reset_release();
    #(0.53);
    fabric_reset_release();
    fabric_cycles(16);
    wait_status(32'h0, STATUS_ALL, 40, "after power-up");
  endtask

  // No instance may start by itself, so din_ready and dout_valid must stay
  // low through the quiet window
  task automatic recover_from_resets(input string what);
    fabric_cycles(12);
    if (armed)
      fail($sformatf("instance %s still expected after a reset (%s)", active_name, what));
    core_cycles(300);
    wait_status(32'h0, STATUS_ALL, 20, what);
  endtask

  task automatic check_fabric_reset_values();
    push_read(ADDR_CONTROL, 32'h0);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_NUM_VARS, 32'hC);
    for (int i = 0; i < 8; i++)
      push_read(ADDR_SEED0 + 12'(4 * i), 32'h0);
    ahb_execute("reset values after a fabric reset");
  endtask

  initial begin : operation_server
    forever begin
      wait (op_pending);
      case (op_code)
        OP_POWER_UP:            power_up();
        OP_LOAD:                load_case(op_text);
        OP_CONFIGURE:           configure_case(op_flag);
        OP_WAIT_DONE:           wait_case_done(op_count);
        OP_CHECK_DONE:          check_done(op_flag);
        OP_RUN:                 run_case(op_text, op_flag);
        OP_WAIT_STATUS:         wait_status(op_data, op_mask, op_count, op_text);
        OP_RECOVER:             recover_from_resets(op_text);
        OP_FABRIC_RESET_VALUES: check_fabric_reset_values();
        default:                fail("unknown bench operation");
      endcase
      op_pending = 1'b0;
    end
  end

  task automatic operate(input operation_t code, input string text = "", input bit flag = 1'b0,
                         input int count = 0, input logic [31:0] data = '0, input logic [31:0] mask = '0);
    op_code = code;
    op_text = text;
    op_flag = flag;
    op_count = count;
    op_data = data;
    op_mask = mask;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic do_power_up();
    operate(OP_POWER_UP);
  endtask

  task automatic do_load(input string name);
    operate(OP_LOAD, name);
  endtask

  task automatic do_configure(input bit retry_while_busy = 1'b0);
    operate(OP_CONFIGURE, "", retry_while_busy);
  endtask

  task automatic do_wait_done(input int max_cycles = 0);
    operate(OP_WAIT_DONE, "", 1'b0, max_cycles);
  endtask

  task automatic do_check_done(input bit expected);
    operate(OP_CHECK_DONE, "", expected);
  endtask

  task automatic do_run(input string name, input bit back_to_back = 1'b0);
    operate(OP_RUN, name, back_to_back);
  endtask

  task automatic do_wait_status(input logic [31:0] expected, input logic [31:0] mask, input int reads,
                                input string what);
    operate(OP_WAIT_STATUS, what, 1'b0, reads, expected, mask);
  endtask

  task automatic do_wait_idle(input string what);
    operate(OP_WAIT_STATUS, what, 1'b0, 20, 32'h0, STATUS_ALL);
  endtask

  task automatic do_recover(input string what);
    operate(OP_RECOVER, what);
  endtask

  task automatic do_fabric_reset_values();
    operate(OP_FABRIC_RESET_VALUES);
  endtask

  task automatic wait_din(input int count);
    while (armed && din_accepted < count && !bench_over)
      @(negedge core_clk);
  endtask

  task automatic wait_dout(input int count);
    while (armed && dout_accepted < count && !bench_over)
      @(negedge core_clk);
  endtask

  // Releases the reset release_ns after the next fabric_clk edge and runs
  // the queue so that the slave samples its first address skip_cycles + 1
  // edges after that edge
  task automatic release_before_queue(input bit core, input bit fabric, input real release_ns,
                                      input int skip_cycles, input string note);
    fabric_align();
    fork
      begin
        #(release_ns);
        if (core)
          core_reset_release();
        if (fabric)
          fabric_reset_release();
      end
    join_none
    fabric_cycles(skip_cycles);
    ahb_execute(note);
  endtask

  task automatic both_resets_pulse(input real core_length_ns, input real fabric_length_ns);
    fork
      begin
        core_reset_assert();
        #(core_length_ns);
        core_reset_release();
      end
      begin
        fabric_reset_assert();
        #(fabric_length_ns);
        fabric_reset_release();
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;
    check_status_cycles = 1'b1;
    do_run("workload");
    workload_cycles = last_instance_cycles;
    report_workload = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Test: all_n
  // --------------------------------------------------------------------------
  // Each START follows the previous instance as early as the registers
  // allow: NUM_VARS is retried while it answers ERROR for BUSY.
  task automatic test_all_n();
    string names [13];

    names = '{"n01", "n02", "n03", "n04", "n05", "n06", "n07", "n08", "n09", "n10", "n11",
              "back2back_a", "back2back_b"};
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;
    check_status_cycles = 1'b1;
    foreach (names[i]) begin
      do_load(names[i]);
      do_configure(1'b1);
      start_case();
      if (i > 0)
        do_check_done(1'b1);
      wait_din(in_beats);
      wait_dout(out_beats - 1);
    end
    do_wait_done();
    do_check_done(1'b1);
    do_wait_idle("idle after the last instance");
  endtask

  // --------------------------------------------------------------------------
  // Test: backpressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    longint release_cycle;

    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    do_run("workload");

    gap_mode = GAP_ODD;
    ready_percent = 70;
    do_run("back2back_b");
    do_run("n05");
    do_run("n08");

    gap_mode = GAP_EVEN;
    ready_percent = 30;
    do_run("n07");

    gap_mode = GAP_ALL;
    ready_mode = READY_HIGH;
    do_run("n06");

    gap_mode = GAP_LONG;
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    do_run("n09");

    // The result FIFO must hold every beat of an n = 12 instance
    gap_mode = GAP_NONE;
    ready_mode = READY_LOW;
    do_load("workload");
    do_configure();
    start_case();
    wait_din(1);
    core_cycles(2600);
    if (dout_accepted != 0)
      fail("dout beats accepted while dout_ready was low");
    release_cycle = core_cycle;
    ready_mode = READY_HIGH;
    do_wait_done();
    if (longint'(last_status_cycles) >= release_cycle - first_din_cycle)
      fail($sformatf("workload: INSTANCE_CYCLES %0d shows the final beat waiting for dout_ready (released after %0d)",
                     last_status_cycles, release_cycle - first_din_cycle));
    do_check_done(1'b1);

    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    do_run("back2back_b");
  endtask

  // --------------------------------------------------------------------------
  // Test: extreme
  // --------------------------------------------------------------------------
  task automatic test_extreme();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;
    check_status_cycles = 1'b1;
    do_run("extreme");

    // Squeeze whose reduction to r_1 takes the final +p correction
    do_run("challenge_low");

    full_rate_check = 1'b0;
    check_status_cycles = 1'b0;
    gap_mode = GAP_ODD;
    ready_mode = READY_RANDOM;
    do_run("extreme");
  endtask

  // --------------------------------------------------------------------------
  // Test: short_tables
  // --------------------------------------------------------------------------
  task automatic test_short_tables();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;
    check_status_cycles = 1'b1;
    do_run("n01");
    do_run("n02");
    do_run("small_seed");
    full_rate_check = 1'b0;
    check_status_cycles = 1'b0;
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    do_run("n02");
    do_run("n01");
  endtask

  // --------------------------------------------------------------------------
  // Test: ahb
  // --------------------------------------------------------------------------
  task automatic test_ahb();
    logic [31:0] seeds [8];
    logic [31:0] invalid_vars [6];
    logic [11:0] undecoded [10];
    int          rises;

    do_power_up();

    // Reset values
    push_read(ADDR_CONTROL, 32'h0);
    push_read(ADDR_STATUS, 32'h0);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_NUM_VARS, 32'hC);
    for (int i = 0; i < 8; i++)
      push_read(ADDR_SEED0 + 12'(4 * i), 32'h0);
    ahb_execute("reset values");

    // Read and write
    push_write(ADDR_IRQ_ENABLE, ALL_BITS);
    push_read(ADDR_IRQ_ENABLE, 32'h1);
    push_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++) begin
      push_write(ADDR_SEED0 + 12'(4 * i), ALL_BITS);
      push_read(ADDR_SEED0 + 12'(4 * i), ALL_BITS);
      push_write(ADDR_SEED0 + 12'(4 * i), 32'h0);
      push_read(ADDR_SEED0 + 12'(4 * i), 32'h0);
    end
    for (int value = 1; value <= 12; value++) begin
      push_write(ADDR_NUM_VARS, 32'(value));
      push_read(ADDR_NUM_VARS, 32'(value));
    end
    push_write(ADDR_NUM_VARS, 32'hA);
    invalid_vars = '{32'h0, 32'hD, 32'hE, 32'hF, 32'h10, ALL_BITS};
    foreach (invalid_vars[i]) begin
      push_write(ADDR_NUM_VARS, invalid_vars[i], 1'b1);
      push_read(ADDR_NUM_VARS, 32'hA);
    end
    ahb_execute("read and write");

    // Write-only and read-only registers
    push_write(ADDR_CONTROL, 32'h0);
    push_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    push_read(ADDR_CONTROL, 32'h0);
    push_write(ADDR_STATUS, ALL_BITS);
    push_read(ADDR_STATUS, 32'h0);
    push_write(ADDR_IRQ_STATUS, ALL_BITS);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute("write-only and read-only registers");

    // CONTROL writes without START start nothing
    core_cycles(200);

    // Transfer sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push_write(ADDR_NUM_VARS, 32'h5, 1'b1, 3'(size));
        push_read_error(ADDR_NUM_VARS, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      push_write(ADDR_NUM_VARS + 12'(offset), 32'h5, 1'b1);
      push_read_error(ADDR_NUM_VARS + 12'(offset));
      push_write(ADDR_SEED0 + 12'(offset), 32'h1234_5678, 1'b1);
    end
    push_read(ADDR_NUM_VARS, 32'hA);
    push_read(ADDR_SEED0, 32'h0);
    ahb_execute("sizes and alignment");

    // Addresses that no register decodes
    undecoded = '{ADDR_UNUSED, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (undecoded[i]) begin
      push_write(undecoded[i], ALL_BITS, 1'b1);
      push_read_error(undecoded[i]);
    end
    push_read(ADDR_NUM_VARS, 32'hA);
    ahb_execute("undecoded addresses");

    // IDLE, BUSY and unselected transfers
    push_no_transfer(ADDR_NUM_VARS, HTRANS_IDLE);
    push_no_transfer(ADDR_NUM_VARS, HTRANS_BUSY);
    push_no_transfer(ADDR_UNUSED, HTRANS_IDLE);
    push_no_transfer(ADDR_NUM_VARS + 12'h1, HTRANS_BUSY, 3'b000);
    push_no_transfer(ADDR_CONTROL, HTRANS_IDLE);
    push_other_slave(0);
    push_no_transfer(ADDR_NUM_VARS, HTRANS_NONSEQ, HSIZE_WORD, 1'b0);
    push_no_transfer(ADDR_CONTROL, HTRANS_SEQ, HSIZE_WORD, 1'b0);
    push_read(ADDR_NUM_VARS, 32'hA);
    push_read(ADDR_STATUS, 32'h0);
    ahb_execute("IDLE, BUSY and unselected transfers");

    // Address phases held by another slave's wait states
    push_other_slave(3);
    push_write(ADDR_UNUSED, 32'h0, 1'b1);
    push_other_slave(2);
    push_write(ADDR_NUM_VARS, 32'h7);
    push_other_slave(4);
    push_read(ADDR_NUM_VARS, 32'h7);
    ahb_execute("wait states of another slave");

    // Back-to-back transfers
    foreach (seeds[i])
      seeds[i] = $urandom;
    foreach (seeds[i])
      push_write(ADDR_SEED0 + 12'(4 * i), seeds[i], 1'b0, HSIZE_WORD, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ);
    foreach (seeds[i])
      push_read(ADDR_SEED0 + 12'(4 * i), seeds[i], ALL_BITS, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ);
    seeds[3] = ~seeds[3];
    push_write(ADDR_SEED0 + 12'hC, seeds[3]);
    push_read(ADDR_SEED0 + 12'hC, seeds[3]);
    push_write(ADDR_NUM_VARS, 32'h4);
    push_read(ADDR_NUM_VARS, 32'h4);
    push_write(ADDR_IRQ_ENABLE, 32'h1);
    push_read(ADDR_IRQ_ENABLE, 32'h1);
    push_write(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_SEED0 + 12'h8, seeds[2]);
    ahb_execute("back-to-back transfers");

    // Transfers after an ERROR response, continued and cancelled
    for (int cancel = 0; cancel < 2; cancel++) begin
      ahb_cancel_on_error = cancel[0];
      push_write(ADDR_UNUSED, 32'h0, 1'b1);
      push_write(ADDR_NUM_VARS, 32'h6 + 32'(cancel));
      push_read(ADDR_NUM_VARS, 32'h6 + 32'(cancel));
      push_write(ADDR_NUM_VARS, 32'hD, 1'b1);
      push_read(ADDR_NUM_VARS, 32'h6 + 32'(cancel));
      push_read_error(12'h040);
      push_write(ADDR_SEED0 + 12'h1, 32'h0, 1'b1);
      push_read(ADDR_SEED0, seeds[0]);
      ahb_execute($sformatf("transfers after ERROR, cancel %0d", cancel));
    end
    ahb_cancel_on_error = 1'b0;

    // Accesses while an instance runs, the first ones right behind START
    do_load("back2back_b");
    do_configure();
    push_write(ADDR_CONTROL, 32'h1);
    push_write(ADDR_NUM_VARS, 32'h5, 1'b1);
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    push_write(ADDR_SEED0, 32'h0, 1'b1);
    push_read(ADDR_STATUS, STATUS_BUSY);
    push_read(ADDR_SEED0, case_seed(0));
    push_write(ADDR_NUM_VARS, 32'h5, 1'b1);
    push_read(ADDR_NUM_VARS, case_cfg[0]);
    push_write(ADDR_SEED0 + 12'h8, 32'hDEAD_BEEF, 1'b1);
    push_read(ADDR_SEED0 + 12'h8, case_seed(2));
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    push_write(ADDR_CONTROL, 32'h0);
    push_write(ADDR_IRQ_ENABLE, 32'h0);
    push_write(ADDR_NUM_VARS, 32'h0, 1'b1);
    push_read(ADDR_STATUS, STATUS_BUSY);
    ahb_execute("accesses while busy");
    do_wait_done();

    // DONE and irq with IRQ_ENABLE off, then on
    fabric_cycles(20);
    push_read(ADDR_IRQ_STATUS, 32'h1);
    push_read(ADDR_STATUS, 32'h0);
    ahb_execute("after the instance");
    if (irq)
      fail("irq high with IRQ_ENABLE.DONE clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    fabric_cycles(2);
    if (!irq)
      fail("irq low with DONE and IRQ_ENABLE.DONE set");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    fabric_cycles(2);
    if (irq)
      fail("irq high after IRQ_ENABLE.DONE was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    fabric_cycles(2);
    if (!irq)
      fail("irq fell after a write of 0 to IRQ_STATUS");
    push_read(ADDR_IRQ_STATUS, 32'h1);
    push_write(ADDR_IRQ_STATUS, 32'h1);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute("W1C of DONE");
    fabric_cycles(2);
    if (irq)
      fail("irq high after the W1C of DONE");

    // W1C in every cycle while DONE is set: DONE must win its own cycle
    do_load("n01");
    do_configure();
    start_case();
    wait_dout(1);
    rises = irq_rises;
    irq_free = 1'b1;
    for (int i = 0; i < 200; i++)
      push_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_execute("W1C in every cycle");
    irq_grace = 3;
    irq_free = 1'b0;
    done_owed = 1'b0;
    if (armed)
      fail("n01 did not finish during the W1C writes");
    if (irq_rises == rises)
      fail("irq never rose, so IRQ_STATUS.DONE was lost to a W1C in the cycle it was set");
    fabric_cycles(2);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    push_read(ADDR_STATUS, 32'h0);
    push_write(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_NUM_VARS, 32'h1);
    for (int i = 0; i < 8; i++)
      push_read(ADDR_SEED0 + 12'(4 * i), case_seed(i));
    ahb_execute("final register state");
  endtask

  // --------------------------------------------------------------------------
  // Test: core_reset
  // --------------------------------------------------------------------------
  task automatic hold_core_reset(input string what);
    do_wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 8, what);
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    push_write(ADDR_CONTROL, 32'h0);
    push_read(ADDR_NUM_VARS, case_cfg[0]);
    for (int i = 0; i < 8; i++)
      push_read(ADDR_SEED0 + 12'(4 * i), case_seed(i));
    push_read(ADDR_IRQ_ENABLE, 32'h1);
    push_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute({"during a core reset ", what});
  endtask

  task automatic test_core_reset();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;

    // Reset during round 1
    do_load("workload");
    do_configure();
    start_case();
    wait_din(100);
    #(0.3);
    core_reset_assert();
    hold_core_reset("in round 1");
    core_cycles(10);
    push_read(ADDR_STATUS, STATUS_CORE_RESET);
    push_write(ADDR_NUM_VARS, case_cfg[0]);
    push_read(ADDR_NUM_VARS, case_cfg[0]);
    release_before_queue(1'b1, 1'b0, 1.1, 0, "first fabric cycle after a core reset");
    do_recover("after a core reset in round 1");
    reg_check(ADDR_IRQ_STATUS, 32'h0, ALL_BITS, "instance ended by a core reset");

    // Reset in a later pass, after four result beats
    start_case();
    wait_din(in_beats);
    wait_dout(4);
    #(0.55);
    core_reset_assert();
    hold_core_reset("in pass 5");
    core_cycles(20);

    // START in every fabric cycle from the release on: exactly one is taken
    for (int i = 0; i < 40; i++)
      push_request(1'b1, ADDR_CONTROL, 32'h1, (i == 0) ? CHECK_ERROR : CHECK_NONE);
    release_before_queue(1'b1, 1'b0, 0.4, 0, "START in every fabric cycle after a core reset");
    if (okay_count() != 1)
      fail($sformatf("%0d of 40 START writes after a core reset answered OKAY, expected exactly 1", okay_count()));
    do_wait_done();
    do_check_done(1'b1);
    do_wait_idle("idle after the instance");
  endtask

  // --------------------------------------------------------------------------
  // Test: fabric_reset
  // --------------------------------------------------------------------------
  // Transfers while fabric_rst_n is low complete with OKAY and do nothing
  task automatic transfers_in_fabric_reset();
    push_write(ADDR_NUM_VARS, 32'h5);
    push_write(ADDR_IRQ_ENABLE, 32'h1);
    push_write(ADDR_SEED0, 32'h1);
    push_write(ADDR_CONTROL, 32'h1);
    push_write(ADDR_UNUSED, 32'h1);
    push_request(1'b0, ADDR_STATUS, '0, CHECK_OKAY);
    push_write(ADDR_NUM_VARS + 12'h2, 32'h1, 1'b0, 3'b000);
    ahb_execute("transfers during a fabric reset");
  endtask

  task automatic test_fabric_reset();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Reset in round 1: the instance runs on, and nobody owns its DONE
    do_load("workload");
    do_configure();
    start_case();
    wait_din(200);
    #(0.77);
    fabric_reset_assert();
    transfers_in_fabric_reset();
    fabric_cycles(12);

    // Address phases at the first two edges after the release are not
    // performed. START at the third edge meets the running instance.
    push_write(ADDR_NUM_VARS, 32'h5);
    push_write(ADDR_CONTROL, 32'h1);
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    push_read(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY);
    push_read(ADDR_NUM_VARS, 32'hC);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    release_before_queue(1'b0, 1'b1, 0.9, 0, "START at the third fabric edge after a fabric reset, busy");
    expect_access(0, ACCESS_SKIPPED, "fabric reset in round 1");
    expect_access(1, ACCESS_SKIPPED, "fabric reset in round 1");
    expect_access(2, ACCESS_PERFORMED, "fabric reset in round 1");
    $display("FIRST START at the third fabric edge after a fabric reset, busy: %s",
             response_name(ahb_results[2].error));
    do_fabric_reset_values();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    start_case(1'b1);
    do_wait_done();
    do_wait_idle("idle after the running instance");
    do_check_done(1'b0);
    do_run("back2back_a");

    // Reset in a later pass: STATUS.BUSY is valid at the third edge
    do_load("n08");
    do_configure();
    start_case();
    wait_dout(3);
    #(0.29);
    fabric_reset_assert();
    fabric_cycles(10);
    push_read_any(ADDR_STATUS);
    push_read_any(ADDR_STATUS);
    push_read(ADDR_STATUS, STATUS_BUSY, STATUS_ALL);
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    push_write(ADDR_NUM_VARS, 32'h3, 1'b1);
    push_read(ADDR_NUM_VARS, 32'hC);
    release_before_queue(1'b0, 1'b1, 1.7, 0, "STATUS at the third fabric edge after a fabric reset, busy");
    expect_access(1, ACCESS_SKIPPED, "fabric reset in a later pass");
    expect_access(2, ACCESS_PERFORMED, "fabric reset in a later pass");
    do_wait_done();
    do_wait_idle("idle after the running instance");
    do_check_done(1'b0);

    // Reset while idle: only the NUM_VARS write at the third edge counts
    do_load("small_seed");
    #(0.41);
    fabric_reset_assert();
    fabric_cycles(10);
    push_write(ADDR_IRQ_ENABLE, 32'h1);
    push_write(ADDR_SEED0, ALL_BITS);
    push_write(ADDR_NUM_VARS, case_cfg[0]);
    push_read(ADDR_NUM_VARS, case_cfg[0]);
    push_read(ADDR_SEED0, 32'h0);
    push_read(ADDR_IRQ_ENABLE, 32'h0);
    push_read(ADDR_STATUS, 32'h0);
    release_before_queue(1'b0, 1'b1, 1.3, 0, "NUM_VARS at the third fabric edge after a fabric reset");
    expect_access(1, ACCESS_SKIPPED, "fabric reset while idle");
    expect_access(2, ACCESS_PERFORMED, "fabric reset while idle");
    for (int i = 0; i < 8; i++)
      push_write(ADDR_SEED0 + 12'(4 * i), case_seed(i));
    push_write(ADDR_IRQ_ENABLE, 32'h1);
    ahb_execute("small_seed seeds");
    start_case();
    do_wait_done();
    do_check_done(1'b1);
    do_wait_idle("idle after the instance");
  endtask

  // --------------------------------------------------------------------------
  // Test: both_resets
  // --------------------------------------------------------------------------
  task automatic test_both_resets();
    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Both in round 1, with reads in flight
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    do_load("workload");
    do_configure();
    start_case();
    wait_din(150);
    fork
      begin
        for (int i = 0; i < 30; i++)
          push_read_any((i % 2) ? ADDR_STATUS : ADDR_NUM_VARS);
        ahb_execute("reads across both resets");
      end
      begin
        #(23.3);
        fabric_reset_assert();
        core_reset_assert();
      end
    join

    // The first read that is performed returns the reset value
    push_write(ADDR_NUM_VARS, 32'h2);
    push_read_any(ADDR_NUM_VARS);
    push_read(ADDR_NUM_VARS, 32'hC);
    push_read(ADDR_STATUS, 32'h0, STATUS_BUSY);
    release_before_queue(1'b1, 1'b1, 0.6, 0, "third fabric edge after both resets");
    expect_access(1, ACCESS_SKIPPED, "both resets in round 1");
    expect_access(2, ACCESS_PERFORMED, "both resets in round 1");
    do_recover("after both resets in round 1");
    do_fabric_reset_values();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    do_run("back2back_a");

    // Both in a later pass, core released first
    gap_mode = GAP_NONE;
    ready_mode = READY_HIGH;
    do_load("n09");
    do_configure();
    start_case();
    wait_dout(3);
    #(0.35);
    both_resets_pulse(25.0, 33.0);
    do_recover("after both resets, core released first");
    do_fabric_reset_values();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    do_run("n04");

    // Both in a later pass, fabric released first
    do_load("n08");
    do_configure();
    start_case();
    wait_dout(5);
    #(0.65);
    both_resets_pulse(35.0, 22.0);
    do_recover("after both resets, fabric released first");
    do_check_done(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    do_run("n03");
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_min
  // --------------------------------------------------------------------------
  // Starts an instance with random pacing and random bus reads, and leaves
  // it running after a random delay
  task automatic disturb();
    string names [5];

    names = '{"n03", "n05", "n06", "back2back_a", "small_seed"};
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(90, 10);
    do_load(names[$urandom_range(4, 0)]);
    do_configure();
    start_case();
    repeat ($urandom_range(12, 1)) begin
      repeat ($urandom_range(4, 1))
        push_read_any(($urandom_range(1, 0) == 1) ? ADDR_STATUS : ADDR_NUM_VARS);
      ahb_execute("random reads");
      fabric_cycles($urandom_range(6, 0));
    end
    #($urandom_range(1999, 1) / 1000.0);
  endtask

  task automatic settle_instance();
    if (armed)
      do_wait_done();
    gap_mode = GAP_NONE;
    ready_mode = READY_HIGH;
  endtask

  task automatic test_reset_min();
    real offset;

    do_power_up();

    // Each reset alone and both, from a disturbed state
    disturb();
    core_reset_assert();
    #(reset_min_ns);
    core_reset_release();
    do_recover("after a minimum core reset");
    do_check_done(done_owed);
    do_run("n03");

    disturb();
    fabric_reset_assert();
    #(reset_min_ns);
    fabric_reset_release();
    fabric_cycles(6);
    settle_instance();
    do_wait_idle("after a minimum fabric reset");
    do_check_done(1'b0);
    do_fabric_reset_values();
    do_run("n04");

    disturb();
    both_resets_pulse(reset_min_ns, reset_min_ns);
    do_recover("after minimum resets of both");
    do_fabric_reset_values();
    do_check_done(1'b0);
    do_run("n02");

    // Fabric reset across the START crossing: the instance runs or never starts
    for (int step = 0; step < 10; step++) begin
      offset = 0.15 + 0.5 * step;
      do_load("n01");
      do_configure();
      start_tentative = 1'b1;
      start_case();
      start_tentative = 1'b0;
      #(offset);
      fabric_reset_assert();
      #(reset_min_ns);
      fabric_reset_release();
      core_cycles(400);
      if (armed && tentative) begin
        $display("SWEEP fabric reset %.2f ns after START: no instance", offset);
        disarm_case();
      end else begin
        $display("SWEEP fabric reset %.2f ns after START: instance ran", offset);
        settle_instance();
      end
      do_wait_idle("after a fabric reset across START");
      do_check_done(1'b0);
      do_run("n02");
    end

    // Core reset across the START crossing: no instance survives
    for (int step = 0; step < 8; step++) begin
      offset = 0.2 + 0.5 * step;
      do_load("n01");
      do_configure();
      start_case();
      #(offset);
      core_reset_assert();
      #(reset_min_ns);
      core_reset_release();
      do_recover("after a core reset across START");
      reg_check(ADDR_IRQ_STATUS, 32'h0, ALL_BITS, "after a core reset across START");
      do_run("n01");
    end

    // Both resets across the START crossing
    for (int step = 0; step < 4; step++) begin
      offset = 0.3 + 0.9 * step;
      do_load("n02");
      do_configure();
      start_case();
      #(offset);
      both_resets_pulse(reset_min_ns, reset_min_ns);
      do_recover("after both resets across START");
      do_check_done(1'b0);
      do_run("n01");
    end

    // Fabric reset across the done crossing: no DONE for the instance
    for (int step = 0; step < 8; step++) begin
      offset = -1.5 + 1.0 * step;
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      do_load("n01");
      do_configure();
      hold_final_beat = 1'b1;
      start_case();
      while (armed && !(dout_valid && dout_accepted == out_beats - 1) && !bench_over)
        @(negedge core_clk);
      hold_final_beat = 1'b0;
      #(1.5 * core_period_ns + offset);
      fabric_reset_assert();
      #(reset_min_ns);
      fabric_reset_release();
      settle_instance();
      fabric_cycles(6);
      do_wait_idle("after a fabric reset across the done crossing");
      do_check_done(1'b0);
      do_run("n02");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_release
  // --------------------------------------------------------------------------
  // START in every fabric cycle from the release of a fabric reset on, with
  // the release swept over the core_clk phase. The STARTs at the first two
  // edges are not performed, the one at the third edge starts an instance
  // with the reset values of NUM_VARS and the seeds, and the next is ERROR.
  task automatic test_reset_release();
    real release_ns;

    do_power_up();
    do_load("reset_values");
    for (int step = 0; step < 6; step++) begin
      release_ns = 0.1 + 0.3 * step;
      fabric_reset_assert();
      #(reset_min_ns);
      push_write(ADDR_CONTROL, 32'h1);
      push_write(ADDR_CONTROL, 32'h1);
      push_write(ADDR_CONTROL, 32'h1);
      push_write(ADDR_CONTROL, 32'h1, 1'b1);
      push_read(ADDR_STATUS, STATUS_BUSY, STATUS_ALL);
      release_before_queue(1'b0, 1'b1, release_ns, 0, "START from the release of a fabric reset on");
      expect_access(1, ACCESS_SKIPPED, "START sweep");
      expect_access(2, ACCESS_PERFORMED, "START sweep");
      $display("SWEEP fabric reset released %.2f ns after a core_clk rise: STARTs %s %s %s %s",
               core_phase(fabric_release_time), response_name(ahb_results[0].error),
               response_name(ahb_results[1].error), response_name(ahb_results[2].error),
               response_name(ahb_results[3].error));
      do_wait_done();
      do_check_done(1'b1);
      do_wait_idle("idle after the instance");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: reset_ports
  // --------------------------------------------------------------------------
  // Every port is checked at each edge from the fall of its reset on, by the
  // stream and fabric monitors
  task automatic hold_then_release_core(input string what);
    #(core_fall_time + reset_min_ns - $realtime);
    core_reset_release();
    do_recover(what);
    reg_check(ADDR_IRQ_STATUS, 32'h0, ALL_BITS, what);
  endtask

  // Core reset a third of a period after the fourth table beat
  task automatic cut_table_stream(input string what);
    do_load("n08");
    do_configure();
    start_case();
    wait (din_accepted >= 4 || !armed || bench_over);
    #(core_period_ns / 3.0);
    core_reset_assert();
    hold_then_release_core(what);
  endtask

  // Core reset a third of a period after the first result beat, with the
  // rest of the instance waiting in the result FIFO
  task automatic cut_result_stream();
    ready_mode = READY_LOW;
    do_load("n04");
    do_configure();
    start_case();
    wait_din(in_beats);
    core_cycles(400);
    ready_mode = READY_HIGH;
    wait (dout_accepted >= 1 || !armed || bench_over);
    #(core_period_ns / 3.0);
    core_reset_assert();
    hold_then_release_core("core reset after the first result beat");
  endtask

  // Fabric reset a quarter period after the address phase of the first
  // write, with more transfers queued behind it
  task automatic cut_transfer(input logic [11:0] addr, input string what);
    fabric_align();
    fork
      begin
        push_write(addr, 32'h5, addr != ADDR_NUM_VARS);
        push_write(ADDR_CONTROL, 32'h1);
        push_read(ADDR_STATUS, 32'h0);
        push_write(ADDR_UNUSED, ALL_BITS);
        ahb_execute(what);
      end
      begin
        #(1.25 * FABRIC_PERIOD_NS);
        fabric_reset_assert();
        #(reset_min_ns);
        fabric_reset_release();
      end
    join
    fabric_cycles(4);
    do_fabric_reset_values();
    do_wait_idle(what);
  endtask

  task automatic start_in_core_reset(input real phase_ns, input bit second_edge);
    int    last;
    string note;

    fabric_align();
    fork
      begin
        #(phase_ns);
        core_reset_assert();
      end
    join_none
    if (second_edge)
      push_read_any(ADDR_STATUS);
    push_write(ADDR_CONTROL, 32'h1, 1'b1);
    note = $sformatf("core_rst_n fell %.2f ns after fabric_clk edge 0, START at edge %0d", phase_ns, 1 + second_edge);
    ahb_execute(note);
    last = ahb_results.size() - 1;
    $display("TRIAL %s, fall %.2f ns after a core_clk edge: %s after %0d wait states", note,
             core_phase(core_fall_time), response_name(ahb_results[last].error), ahb_results[last].wait_states);
    hold_then_release_core(note);
  endtask

  task automatic test_reset_ports();
    real phases [5];

    do_power_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    full_rate_check = 1'b1;

    // Table stream at both core_clk rates
    cut_table_stream("core reset after the fourth table beat");
    set_core_period(2.0);
    core_cycles(2);
    cut_table_stream("core reset after the fourth table beat, 500 MHz");
    set_core_period(1.0);
    core_cycles(2);

    // Result stream with the FIFO full
    cut_result_stream();

    // Transfers cut by a fabric reset
    cut_transfer(ADDR_NUM_VARS, "fabric reset in the wait state of a NUM_VARS write");
    cut_transfer(12'h100, "fabric reset in the first ERROR cycle");

    // irq set when fabric_rst_n falls
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    do_load("n01");
    do_configure();
    start_case();
    do_wait_done();
    for (int i = 0; i < 20 && !irq; i++)
      fabric_cycles(1);
    if (!irq)
      fail("irq low after n01 finished with IRQ_ENABLE.DONE set");
    fabric_align();
    #(0.25 * FABRIC_PERIOD_NS);
    fabric_reset_assert();
    #(reset_min_ns);
    fabric_reset_release();
    fabric_cycles(4);
    do_fabric_reset_values();

    // START at the first and second fabric_clk edge after core_rst_n falls
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    do_load("n02");
    do_configure();
    phases = '{0.1, 0.55, 1.0, 1.45, 1.9};
    foreach (phases[i]) begin
      start_in_core_reset(phases[i], 1'b0);
      start_in_core_reset(phases[i], 1'b1);
    end
    do_run("n02");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int     seed;
    longint watchdog_cycles;

    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    set_core_period(core_period_ns);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":      watchdog_cycles = 8000;
      "all_n":         watchdog_cycles = 20000;
      "backpressure":  watchdog_cycles = 30000;
      "reset_min":     watchdog_cycles = 60000;
      "reset_release": watchdog_cycles = 30000;
      default:         watchdog_cycles = 25000;
    endcase
    fork
      begin
        #(watchdog_cycles * core_period_ns);
        fail($sformatf("watchdog: test %s still running after %0d core_clk cycles", test_name, watchdog_cycles));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":      test_workload();
      "all_n":         test_all_n();
      "backpressure":  test_backpressure();
      "extreme":       test_extreme();
      "short_tables":  test_short_tables();
      "ahb":           test_ahb();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "both_resets":   test_both_resets();
      "reset_min":     test_reset_min();
      "reset_release": test_reset_release();
      "reset_ports":   test_reset_ports();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last instance
    core_cycles(200);
    if (completed_instances == 0)
      fail("no instance finished");
    test_done = 1'b1;
    @(negedge core_clk);
    finish_bench();
  end

endmodule
