// Handshake hold bench

module handshake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 7.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 2.5;
  localparam real RESET_NS = 100.0;
  localparam real SET_LIMIT_NS = 20000.0;
  localparam real REQUEST_LIMIT_NS = 5000.0;
  localparam int FAILURE_LIMIT = 30;

  // Sweep points
  // Phases end in .25 or .75 ns and offsets in .4 ns, so that no reset edge and no edge of one
  // clock meets an edge of the other, and each case has a single order of events.
  localparam int SETTINGS_PHASES = 6;
  localparam int SETTINGS_OFFSETS = 20;
  localparam real SETTINGS_OFFSET_FIRST = 0.4;
  localparam real SETTINGS_OFFSET_STEP = 1.0;
  localparam int STATUS_PHASES = 4;
  localparam int STATUS_OFFSETS = 30;
  localparam real STATUS_OFFSET_FIRST = 0.4;
  localparam real STATUS_OFFSET_STEP = 2.0;

  // Register map and reset values
  localparam logic [11:0] REG_SIGNAL_THRESHOLD = 12'h010;
  localparam logic [15:0] SIGNAL_VALUE = 16'h1234;
  localparam logic [5:0] SIGNAL_INDEX = 6'd33;
  localparam logic [23:0] SETTINGS_RESET_WORD = {6'd0, 16'h8000, 1'b1, 1'b0};

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire dwell_ready;
  wire mom_valid;
  wire [2:0] mom_tag;
  wire [9:0] mom_range;
  wire [15:0] mom_power;
  wire [15:0] mom_velocity;
  wire [15:0] mom_width;
  wire [15:0] mom_clutter;
  wire [7:0] scan_out;
  wire irq;

  fonyod_mep dut (
    .dwell_valid(1'b0),
    .dwell_ready(dwell_ready),
    .dwell_last(1'b0),
    .dwell_tag(3'd0),
    .dwell_range(10'd0),
    .dwell_i(16'd0),
    .dwell_q(16'd0),
    .mom_valid(mom_valid),
    .mom_tag(mom_tag),
    .mom_range(mom_range),
    .mom_power(mom_power),
    .mom_velocity(mom_velocity),
    .mom_width(mom_width),
    .mom_clutter(mom_clutter),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .irq(irq)
  );

  // Receiver views and held words
  wire settings_waiting = dut.u_settings_receiver.request_sync & ~dut.u_settings_receiver.acknowledge;
  wire status_waiting = dut.u_status_receiver.request_sync & ~dut.u_status_receiver.acknowledge;
  wire settings_request = dut.u_settings_sender.request;
  wire status_request = dut.u_status_sender.request;
  wire [23:0] settings_word = {dut.u_settings_sender.word_index, dut.u_settings_sender.word_data,
                               dut.u_settings_sender.word_start, dut.u_settings_sender.word_end};
  wire [34:0] status_word = {dut.u_status_sender.word_framing_error, dut.u_status_sender.word_ingest_idle,
                             dut.u_status_sender.word_settings_valid, dut.u_status_sender.word_gate_count,
                             dut.u_status_sender.word_error_count};

  // Progress and verdict
  int failures = 0;
  int cases = 0;
  int hits = 0;
  bit checks_on = 0;

  task automatic finish_run();
    $display("%0d cases, %0d with the reset's first edge inside a request window, %0d failures",
             cases, hits, failures);
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish(0);
    end
    $display("UNIT FAIL");
    $fatal(1, "handshake bench failed");
  endtask

  task automatic fail(input string message);
    failures++;
    $display("UNIT FAIL at %.3f ns: %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("too many failures, stopping");
      finish_run();
    end
  endtask

  // Check the held words while the receivers wait on them
  always @(settings_word)
    if (checks_on && settings_waiting === 1'b1)
      fail($sformatf("settings word changed to index %0d data %h start %b end %b while the clk side waits on it",
                     settings_word[23:18], settings_word[17:2], settings_word[1], settings_word[0]));

  always @(status_word)
    if (checks_on && status_waiting === 1'b1)
      fail($sformatf("status word changed to framing %b idle %b valid %b gates %0d errors %0d while the pclk side waits on it",
                     status_word[34], status_word[33], status_word[32], status_word[31:16], status_word[15:0]));

  // Clocks
  // A stretch lengthens the low phase of one cycle, to set the time from a request to the
  // receiver's next edge.
  real clk_stretch = 0.0;
  real pclk_stretch = 0.0;
  realtime clk_rise = 0.0;
  realtime pclk_rise = 0.0;

  initial begin
    pclk = 0;
    #(PCLK_PERIOD / 2.0);
    forever begin
      pclk = 1;
      pclk_rise = $realtime;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
      if (pclk_stretch > 0.0) begin
        #(pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  initial begin
    clk = 0;
    #(1.0);
    forever begin
      clk = 1;
      clk_rise = $realtime;
      #(CLK_PERIOD / 2.0);
      clk = 0;
      #(CLK_PERIOD / 2.0);
      if (clk_stretch > 0.0) begin
        #(clk_stretch);
        clk_stretch = 0.0;
      end
    end
  end

  function automatic real modulo(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // Time from a settings request to the next clk edge
  // Phases of 1.25 ns plus a multiple of 2.5 ns are left out, where a clk edge would meet a pclk
  // edge.
  function automatic real settings_phase_ns(input int index);
    case (index)
      0: return 0.75;
      1: return 2.25;
      2: return 4.25;
      3: return 5.25;
      4: return 5.75;
      default: return 6.75;
    endcase
  endfunction

  // Time from a status request to the next pclk edge, again clear of clk edges
  function automatic real status_phase_ns(input int index);
    return 2.25 + 5.0 * index;
  endfunction

  // Stretch the sending clock's cycle that ends with a coming request rise, so that the receiving
  // clock's first edge after the rise follows it by phase
  task automatic delay_settings_request(input real phase);
    realtime rise;
    rise = pclk_rise + PCLK_PERIOD;
    pclk_stretch = modulo(modulo(clk_rise - rise, CLK_PERIOD) - phase, CLK_PERIOD);
  endtask

  task automatic delay_status_request(input real phase);
    realtime rise;
    rise = clk_rise + CLK_PERIOD;
    clk_stretch = modulo(modulo(pclk_rise - rise, PCLK_PERIOD) - phase, PCLK_PERIOD);
  endtask

  task automatic check_phase(input string clock, input realtime rise, input real phase);
    if ($realtime - rise < phase - 0.0005 || $realtime - rise > phase + 0.0005)
      fail($sformatf("%s edge %.3f ns after the request, not %.3f ns", clock, $realtime - rise, phase));
  endtask

  // APB master
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("apb_pready stays 0 at address %h", address));
        break;
      end
    end
    if (apb_pslverr)
      fail($sformatf("write of %h at %h refused", data, address));
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Wait helpers
  task automatic wait_settings_quiet();
    realtime start;
    start = $realtime;
    while (dut.send_pending !== 1'b0 || dut.sender_busy !== 1'b0) begin
      @(posedge pclk);
      if ($realtime - start > SET_LIMIT_NS) begin
        fail("the settings set is never delivered");
        finish_run();
      end
    end
  endtask

  // Wait for a settings request whose held word a reset load would change
  // The sender takes a word in the cycle before its request rises, which leaves time to stretch
  // that cycle.
  task automatic wait_settings_request(input bit signal_only, input real phase, output realtime rise);
    realtime start;
    start = $realtime;
    forever begin
      if (dut.send_taken === 1'b1) begin
        delay_settings_request(phase);
        @(posedge pclk);
        rise = $realtime;
        #(0.001);
        if (settings_request === 1'b1
            && (signal_only ? settings_word[23:18] == SIGNAL_INDEX : settings_word != SETTINGS_RESET_WORD)) begin
          fork
            begin
              @(posedge clk);
              check_phase("clk", rise, phase);
            end
          join_none
          return;
        end
      end else begin
        @(posedge pclk);
        #(0.001);
      end
      if ($realtime - start > REQUEST_LIMIT_NS) begin
        fail("no settings request to reset against");
        finish_run();
      end
    end
  endtask

  // Wait for a status request that carries settings_valid, which a reset load would clear
  task automatic wait_status_request(input real phase, output realtime rise);
    realtime start;
    start = $realtime;
    forever begin
      if (dut.u_status_sender.load === 1'b1) begin
        delay_status_request(phase);
        @(posedge clk);
        rise = $realtime;
        #(0.001);
        if (status_request === 1'b1 && status_word[32] === 1'b1) begin
          fork
            begin
              @(posedge pclk);
              check_phase("pclk", rise, phase);
            end
          join_none
          return;
        end
      end else begin
        @(posedge clk);
        #(0.001);
      end
      if ($realtime - start > SET_LIMIT_NS) begin
        fail("no status word with settings_valid after rst_n");
        finish_run();
      end
    end
  endtask

  // Pulse one reset at an offset from a request rise and note whether its first edge met the window
  task automatic pulse_presetn(input realtime rise, input real offset);
    #(rise + offset - $realtime);
    presetn = 0;
    @(posedge pclk);
    cases++;
    if (settings_waiting === 1'b1)
      hits++;
    #(rise + offset + RESET_NS - $realtime);
    presetn = 1;
  endtask

  task automatic pulse_rst_n(input realtime rise, input real offset);
    #(rise + offset - $realtime);
    rst_n = 0;
    @(posedge clk);
    cases++;
    if (status_waiting === 1'b1)
      hits++;
    #(rise + offset + RESET_NS - $realtime);
    rst_n = 1;
  endtask

  // Sweeps
  localparam int AFTER_WRITE = 0;
  localparam int IN_SET = 1;
  localparam int AFTER_STATUS = 2;
  localparam int SWEEP_FAILURE_LIMIT = 5;

  function automatic string sweep_name(input int kind);
    case (kind)
      AFTER_WRITE: return "presetn after a SIGNAL_THRESHOLD write";
      IN_SET: return "presetn while the default set is on its way";
      default: return "rst_n after a status request with settings_valid";
    endcase
  endfunction

  task automatic sweep(input int kind);
    realtime rise;
    real phase;
    real offset;
    int phases;
    int offsets;
    int sweep_hits;
    int sweep_failures;
    int phase_cases;
    int phase_hits;
    string clock;
    $display("%s", sweep_name(kind));
    clock = "clk";
    if (kind == AFTER_STATUS)
      clock = "pclk";
    phases = kind == AFTER_STATUS ? STATUS_PHASES : SETTINGS_PHASES;
    offsets = kind == AFTER_STATUS ? STATUS_OFFSETS : SETTINGS_OFFSETS;
    sweep_hits = hits;
    sweep_failures = failures;
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      phase = kind == AFTER_STATUS ? status_phase_ns(phase_index) : settings_phase_ns(phase_index);
      phase_cases = cases;
      phase_hits = hits;
      for (int offset_index = 0; offset_index < offsets; offset_index++) begin
        if (failures - sweep_failures >= SWEEP_FAILURE_LIMIT)
          break;
        case (kind)
          AFTER_WRITE: begin
            offset = SETTINGS_OFFSET_FIRST + SETTINGS_OFFSET_STEP * offset_index;
            wait_settings_quiet();
            apb_write(REG_SIGNAL_THRESHOLD, {16'd0, SIGNAL_VALUE});
            wait_settings_request(1, phase, rise);
            pulse_presetn(rise, offset);
          end
          IN_SET: begin
            offset = SETTINGS_OFFSET_FIRST + SETTINGS_OFFSET_STEP * offset_index;
            wait_settings_request(0, phase, rise);
            pulse_presetn(rise, offset);
          end
          default: begin
            offset = STATUS_OFFSET_FIRST + STATUS_OFFSET_STEP * offset_index;
            wait_status_request(phase, rise);
            pulse_rst_n(rise, offset);
          end
        endcase
      end
      $display("  %s edge %.2f ns after the request: %0d cases, %0d in a request window, %0d failures so far",
               clock, phase, cases - phase_cases, hits - phase_hits, failures);
    end

    // Stop a failing sweep early, so that the sweeps after it still run
    if (failures - sweep_failures >= SWEEP_FAILURE_LIMIT)
      $display("  stopped after %0d failures", SWEEP_FAILURE_LIMIT);
    else if (hits == sweep_hits)
      fail($sformatf("no case of %s put the reset's first edge inside a request window", sweep_name(kind)));
  endtask

  // Watchdog
  initial begin
    #20ms;
    fail("watchdog: the run did not finish in 20 ms");
    finish_run();
  end

  initial begin
    rst_n = 0;
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    #(2 * RESET_NS);
    rst_n = 1;
    presetn = 1;
    checks_on = 1;
    wait_settings_quiet();
    $display("default set delivered at %.0f ns", $realtime);
    sweep(AFTER_WRITE);
    sweep(IN_SET);
    wait_settings_quiet();
    sweep(AFTER_STATUS);
    finish_run();
  end

endmodule
