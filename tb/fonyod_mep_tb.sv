// Fonyod-MEP top-level testbench

module fonyod_mep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case file layout
  localparam int CASE_WORDS = 32768;
  localparam int SETTINGS_WORDS = 34;
  localparam int HEADER_WORDS = 3;
  localparam int MAX_GATES = 256;
  localparam int NO_GATE = -1000;

  // Limits of the interface description
  localparam int LATENCY_LIMIT = 800;
  localparam int CYCLES_PER_GATE_LIMIT = 532;
  localparam int IRQ_DELAY = 3;
  localparam real WORD_DELIVERY_NS = 320.0;
  localparam real SET_DELIVERY_NS = 10000.0;
  localparam real READY_AFTER_RST_N_NS = 20000.0;
  localparam real STATUS_AGE_NS = 500.0;
  localparam real RST_N_MIN_NS = 80.0;
  localparam real PRESETN_MIN_NS = 80.0;
  localparam real QUEUED_DELIVERY_NS = 100.0 + 38 * 220.0;
  localparam real READY_AFTER_QUIET_RST_N_NS = 10000.0;

  // Allow two clk cycles after a settings word, because dwell_ready and irq are flops behind the
  // clk domain's settings registers
  localparam int FOLLOW_CYCLES = 2;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_NOTCH = 12'h00c;
  localparam logic [11:0] REG_SIGNAL_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_SETTLE_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_ITERATION_CAP = 12'h018;
  localparam logic [11:0] REG_GATE_COUNT = 12'h01c;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_WINDOW = 12'h100;
  localparam int STATUS_FRAMING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_SETTINGS_VALID = 2;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire irq;
  logic dwell_valid;
  wire dwell_ready;
  logic dwell_last;
  logic [2:0] dwell_tag;
  logic [9:0] dwell_range;
  logic [15:0] dwell_i;
  logic [15:0] dwell_q;
  wire mom_valid;
  wire [2:0] mom_tag;
  wire [9:0] mom_range;
  wire [15:0] mom_power;
  wire [15:0] mom_velocity;
  wire [15:0] mom_width;
  wire [15:0] mom_clutter;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  fonyod_mep dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .dwell_valid(dwell_valid),
    .dwell_ready(dwell_ready),
    .dwell_last(dwell_last),
    .dwell_tag(dwell_tag),
    .dwell_range(dwell_range),
    .dwell_i(dwell_i),
    .dwell_q(dwell_q),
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
    .apb_pslverr(apb_pslverr)
  );

  // Run options
  string test_name;
  string case_name;
  string case_path;
  real clk_period;
  real pclk_period;
  real clk_drive_delay;
  real pclk_drive_delay;
  int seed = 0;

  // Progress and verdict
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 0;
  int gates_checked = 0;
  int max_latency = 0;
  int outputs_seen = 0;
  longint first_output_cycle = 0;
  longint last_output_cycle = 0;

  typedef struct {
    int gate;
    longint accepted;
  } inflight_t;

  inflight_t inflight [$];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
      $display("too many failures, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("%0d gates checked, %0d failures", gates_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // Case file
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [31:0] file_words [0:CASE_WORDS-1];
  int case_end = 0;
  int settings_count = 0;
  int gate_total = 0;
  int settings_offset [0:7];
  int gate_offset [0:MAX_GATES-1];

  function automatic logic [31:0] header_of(input int gate);
    return case_words[gate_offset[gate]];
  endfunction

  function automatic int tag_of(input int gate);
    return int'(header_of(gate) & 7);
  endfunction

  function automatic int range_of(input int gate);
    return int'((header_of(gate) >> 3) & 32'h3ff);
  endfunction

  function automatic int settings_of(input int gate);
    return int'((header_of(gate) >> 13) & 7);
  endfunction

  function automatic int length_of(input int gate);
    return int'((header_of(gate) >> 16) & 32'h7f);
  endfunction

  function automatic int last_index_of(input int gate);
    return int'((header_of(gate) >> 23) & 32'h7f);
  endfunction

  function automatic bit has_moments(input int gate);
    return header_of(gate)[30];
  endfunction

  function automatic logic [63:0] moments_of(input int gate);
    return {case_words[gate_offset[gate] + 1], case_words[gate_offset[gate] + 2]};
  endfunction

  function automatic logic [31:0] sample_of(input int gate, input int n);
    return case_words[gate_offset[gate] + HEADER_WORDS + n];
  endfunction

  function automatic logic [31:0] thresholds_of(input int index);
    return case_words[settings_offset[index]];
  endfunction

  function automatic logic [31:0] limits_of(input int index);
    return case_words[settings_offset[index] + 1];
  endfunction

  function automatic logic [15:0] window_of(input int index, input int n);
    return case_words[settings_offset[index] + 2 + n][15:0];
  endfunction

  // Append one case file to the cases of the run: its settings sets follow those already loaded,
  // and its gates name their sets after them
  task automatic append_cases(input string name);
    string path;
    int sets;
    int gates;
    int offset;
    int set_index;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++)
      file_words[index] = 32'hffffffff;
    $readmemh(path, file_words);
    sets = int'(file_words[0]);
    gates = int'(file_words[1]);
    if (sets < 1 || settings_count + sets > 8 || gates < 1 || gate_total + gates > MAX_GATES) begin
      fail($sformatf("cannot read %s after %0d gates and %0d settings sets", path, gate_total,
                     settings_count));
      finish_run();
      return;
    end
    offset = 2;
    for (int index = 0; index < sets; index++) begin
      settings_offset[settings_count + index] = case_end + offset - 2;
      offset += SETTINGS_WORDS;
    end
    for (int gate = 0; gate < gates; gate++) begin
      gate_offset[gate_total + gate] = case_end + offset - 2;
      set_index = int'((file_words[offset] >> 13) & 7);
      if (file_words[offset] === 32'hffffffff || set_index >= sets) begin
        fail($sformatf("%s ends inside gate %0d or names a missing settings set", path, gate));
        finish_run();
      return;
        return;
      end
      file_words[offset][15:13] = 3'(settings_count + set_index);
      offset += HEADER_WORDS + int'((file_words[offset] >> 16) & 32'h7f);
      if (offset > CASE_WORDS || case_end + offset - 2 > CASE_WORDS) begin
        fail($sformatf("%s ends inside gate %0d", path, gate));
        finish_run();
      return;
        return;
      end
    end
    if (file_words[offset - 1] === 32'hffffffff
        || (offset < CASE_WORDS && file_words[offset] !== 32'hffffffff)) begin
      fail($sformatf("%s does not match its header", path));
      finish_run();
      return;
    end
    for (int index = 2; index < offset; index++)
      case_words[case_end + index - 2] = file_words[index];
    case_end += offset - 2;
    settings_count += sets;
    gate_total += gates;
    note($sformatf("loaded %s: %0d gates, %0d settings sets", path, gates, sets));
  endtask

  // The run's case file, and a second one after it where +more= names one
  task automatic load_cases();
    string more_name;
    if (!$value$plusargs("cases=%s", case_name))
      case_name = test_name;
    case_path = {"tests/cases/", case_name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 32'hffffffff;
    append_cases(case_name);
    if ($value$plusargs("more=%s", more_name))
      append_cases(more_name);
  endtask

  // Clocks
  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    dwell_valid = 0;
    dwell_last = 0;
    dwell_tag = 0;
    dwell_range = 0;
    dwell_i = 0;
    dwell_q = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    cycle = 0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    pclk_period = 20.0;
    clk_drive_delay = clk_period / 8.0;
    pclk_drive_delay = pclk_period / 8.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(1.0 + 0.37 * (seed % 10));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(pclk_period / 2.0) pclk = ~pclk;
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Wait helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(clk_drive_delay);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
    #(pclk_drive_delay);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
    clk_cycles(1);
  endtask

  function automatic int cycles_of(input real duration);
    return int'(duration / clk_period) + 1;
  endfunction

  // Stream driver
  int send_queue [$];
  int drive_gate = NO_GATE;
  int drive_sample = 0;
  int lead_in_length = 0;
  int gap_left = 0;
  int gap_mode = 0;
  int gap_percent = 0;
  bit withdraw_mode = 0;
  bit scramble_fields = 0;
  bit probe_offer = 0;
  int pause_gate = NO_GATE;
  int pause_sample = 0;
  bit fired = 0;

  function automatic int next_gap();
    case (gap_mode)
      1: return ($urandom_range(99) < gap_percent) ? $urandom_range(1, 5) : 0;
      2: return ($urandom_range(127) == 0) ? $urandom_range(40, 400) : 0;
      default: return 0;
    endcase
  endfunction

  function automatic int driven_length();
    return drive_gate < 0 ? lead_in_length : length_of(drive_gate);
  endfunction

  task automatic present_idle();
    dwell_valid = 0;
    dwell_last = 1'($urandom);
    dwell_tag = 3'($urandom);
    dwell_range = 10'($urandom);
    dwell_i = 16'($urandom);
    dwell_q = 16'($urandom);
  endtask

  task automatic present_sample();
    logic [31:0] word;
    dwell_valid = 1;
    if (drive_gate < 0) begin
      dwell_last = drive_sample == lead_in_length - 1;
      dwell_tag = 3'($urandom);
      dwell_range = 10'($urandom);
      dwell_i = 16'($urandom);
      dwell_q = 16'($urandom);
      return;
    end
    word = sample_of(drive_gate, drive_sample);
    dwell_last = drive_sample == last_index_of(drive_gate);
    dwell_i = word[31:16];
    dwell_q = word[15:0];
    if (drive_sample == 0 || !scramble_fields) begin
      dwell_tag = 3'(tag_of(drive_gate));
      dwell_range = 10'(range_of(drive_gate));
    end else begin
      dwell_tag = 3'($urandom);
      dwell_range = 10'($urandom);
    end
  endtask

  // Offer samples just after each rising edge, using the transfer seen before it
  initial begin
    drive_gate = NO_GATE;
    forever begin
      @(posedge clk);
      #(clk_drive_delay);
      if (fired && drive_gate != NO_GATE) begin
        drive_sample++;
        gap_left = next_gap();
        if (drive_sample == driven_length())
          drive_gate = NO_GATE;
      end
      if (drive_gate == NO_GATE && send_queue.size() != 0 && gap_left == 0) begin
        drive_gate = send_queue.pop_front();
        drive_sample = 0;
        if (drive_gate < 0)
          lead_in_length = -drive_gate;
      end
      if (probe_offer && drive_gate == NO_GATE) begin
        present_idle();
        dwell_valid = 1;
      end else if (drive_gate == NO_GATE || gap_left != 0
          || drive_gate == pause_gate && drive_sample == pause_sample)
        present_idle();

      // Withdraw or change the offer in cycles where it cannot transfer
      else if (withdraw_mode && !dwell_ready && $urandom_range(2) == 0)
        present_idle();
      else if (withdraw_mode && !dwell_ready && $urandom_range(1) == 0) begin
        present_idle();
        dwell_valid = 1;
      end else
        present_sample();
      if (gap_left > 0)
        gap_left--;
    end
  end

  task automatic send(input int gate);
    send_queue.push_back(gate);
  endtask

  // Send the tail of a gate cut off by a reset, as the corner-turn controller resumes mid-gate
  task automatic send_lead_in(input int length = 0);
    send_queue.push_back(-(length > 0 ? length : $urandom_range(1, 64)));
  endtask

  task automatic wait_stream_idle(input int limit_cycles = 30000);
    longint start;
    start = cycle;
    while ((send_queue.size() != 0 || drive_gate != NO_GATE) && cycle - start < limit_cycles)
      clk_cycles(1);
    if (send_queue.size() != 0 || drive_gate != NO_GATE)
      fail($sformatf("stream stuck at gate %0d sample %0d", drive_gate, drive_sample));
  endtask

  task automatic wait_sample(input int gate, input int n);
    while (!(drive_gate == gate && drive_sample >= n) && !(send_queue.size() == 0 && drive_gate == NO_GATE))
      clk_cycles(1);
  endtask

  // Ingest reference: gate framing, admission order and interrupt timing
  int ingest_count = 0;
  int ingest_gate = 0;
  bit ingest_discard = 0;
  int errors_since_reset = 0;
  int outputs_since_reset = 0;
  bit sticky = 0;
  bit irq_enabled = 0;
  bit irq_race = 0;
  longint irq_rise_at = -1;
  longint irq_free_until = 0;

  task automatic framing_error(input longint accepted);
    errors_since_reset++;
    if (irq_enabled && !sticky && !irq_race)
      irq_rise_at = accepted + IRQ_DELAY;
    sticky = 1;
  endtask

  task automatic note_transfer();
    longint accepted;

    // Number a transfer by the cycle in which valid and ready are both 1, as mom_valid and irq are
    accepted = cycle;
    if (ingest_discard) begin
      if (dwell_last)
        ingest_discard = 0;
      return;
    end
    if (drive_gate < 0) begin
      fail("a lead-in sample was taken outside the discard after reset");
      return;
    end
    if (ingest_count == 0)
      ingest_gate = drive_gate;
    if (dwell_last && ingest_count < 63) begin
      framing_error(accepted);
      ingest_count = 0;
      return;
    end
    if (ingest_count == 63) begin
      ingest_count = 0;
      if (!dwell_last) begin
        framing_error(accepted);
        ingest_discard = 1;
      end else if (!has_moments(ingest_gate)) begin
        fail($sformatf("gate %0d is complete but the case file has no moments for it", ingest_gate));
      end else begin
        inflight.push_back('{gate: ingest_gate, accepted: accepted});
      end
      return;
    end
    ingest_count++;
  endtask

  // Moment checks
  logic [76:0] held_moments = 0;

  function automatic logic [76:0] moment_bus();
    return {mom_tag, mom_range, mom_power, mom_velocity, mom_width, mom_clutter};
  endfunction

  task automatic check_moments();
    inflight_t entry;
    logic [76:0] want;
    int latency;
    if (!mom_valid) begin
      if (moment_bus() !== held_moments)
        fail($sformatf("mom_* changed without mom_valid: %h, held %h", moment_bus(), held_moments));
      return;
    end
    held_moments = moment_bus();
    if (outputs_seen == 0)
      first_output_cycle = cycle;
    last_output_cycle = cycle;
    outputs_seen++;
    outputs_since_reset++;
    if (inflight.size() == 0) begin
      fail($sformatf("mom_valid with no gate in flight: tag %0d range %0d", mom_tag, mom_range));
      return;
    end
    entry = inflight.pop_front();
    want = {3'(tag_of(entry.gate)), 10'(range_of(entry.gate)), moments_of(entry.gate)};
    latency = int'(cycle - entry.accepted);
    if (latency > max_latency)
      max_latency = latency;
    gates_checked++;
    if (moment_bus() !== want)
      fail({$sformatf("gate %0d: tag %0d range %0d power %h velocity %h width %h clutter %h", entry.gate,
                      mom_tag, mom_range, mom_power, mom_velocity, mom_width, mom_clutter),
            $sformatf(", expected tag %0d range %0d power %h velocity %h width %h clutter %h",
                      want[76:74], want[73:64], want[63:48], want[47:32], want[31:16], want[15:0])});
    if (latency > LATENCY_LIMIT)
      fail($sformatf("gate %0d: latency %0d cycles, over %0d", entry.gate, latency, LATENCY_LIMIT));
  endtask

  // Check the clk side in the middle of every cycle
  int silent_cycles = 0;

  always @(negedge clk) begin
    fired = dwell_valid && dwell_ready;
    if (checks_on) begin
      if (!rst_n) begin
        if (dwell_ready)
          fail("dwell_ready is 1 while rst_n is low");
        if (mom_valid)
          fail("mom_valid is 1 while rst_n is low");
        if (irq)
          fail("irq is 1 while rst_n is low");
        if (moment_bus() !== 0)
          fail($sformatf("mom_* are %h while rst_n is low", moment_bus()));
      end

      // Expect ready in the middle of a gate, away from the boundary, the skid entry and admission
      if (rst_n && !ingest_discard && ingest_count >= 2 && ingest_count <= 60 && !dwell_ready)
        fail($sformatf("dwell_ready is 0 before sample %0d of a gate", ingest_count));
      if (fired && probe_offer)
        fail("a sample was taken while CONTROL.enable is 0 at a gate boundary");
      else if (fired)
        note_transfer();
      check_moments();

      // A revealing sample held in the skid entry raises irq later by the cycles it waited
      if (irq_rise_at >= 0 && cycle < irq_rise_at && !dwell_ready)
        irq_rise_at++;
      if (irq_rise_at >= 0 && cycle == irq_rise_at - 1 && irq && cycle >= irq_free_until)
        fail("irq rose before the framing error was three cycles old");
      if (irq_rise_at >= 0 && cycle >= irq_rise_at) begin
        if (!irq && cycle >= irq_free_until)
          fail($sformatf("irq is 0 %0d cycles after a framing error", IRQ_DELAY));
        irq_rise_at = -1;
      end
      if (cycle >= irq_free_until && irq_rise_at < 0 && irq !== (sticky && irq_enabled))
        fail($sformatf("irq is %0d, expected %0d", irq, sticky && irq_enabled));
      if (inflight.size() != 0 && !mom_valid)
        silent_cycles++;
      else
        silent_cycles = 0;
      if (silent_cycles > 2000) begin
        fail($sformatf("no moments for 2000 cycles with gate %0d in flight", inflight[0].gate));
        silent_cycles = 0;
      end
    end
  end

  // Check the pclk side in the middle of every cycle
  int presetn_edges = 0;

  always @(posedge pclk)
    if (presetn)
      presetn_edges <= presetn_edges + 1;
    else
      presetn_edges <= 0;

  always @(negedge pclk) begin
    if (checks_on) begin
      if (!presetn && apb_pready)
        fail("apb_pready is 1 while presetn is low");
      if (presetn && presetn_edges < 3 && apb_pready)
        fail("apb_pready rose before the third pclk edge after presetn");
      if (presetn && presetn_edges >= 3 && !apb_pready)
        fail("apb_pready is 0 outside reset");
      if (apb_pslverr && !(apb_psel && apb_penable))
        fail("apb_pslverr is 1 outside an access phase");
    end
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #(pclk_drive_delay);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(posedge pclk);
    #(pclk_drive_delay);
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
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(pclk_drive_delay);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // One process runs every APB access, to keep the code that Verilator inlines small
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit expect_error;
    bit compare;
    logic [31:0] mask;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_result;

  initial begin
    apb_request_t request;
    logic [31:0] data;
    bit error;
    apb_issued = 0;
    apb_done = 0;
    forever begin
      wait (apb_issued != apb_done);
      request = apb_requests.pop_front();
      apb_transfer(request.write, request.address, request.data, data, error);
      if (error != request.expect_error)
        fail($sformatf("%s of %h at %h: pslverr %0d, expected %0d", request.write ? "write" : "read",
                       request.data, request.address, error, request.expect_error));
      if (!request.write && error && data !== 0)
        fail($sformatf("refused read of %h returned %h", request.address, data));
      if (request.compare && (data & request.mask) !== (request.data & request.mask))
        fail($sformatf("read of %h gave %h, expected %h (mask %h)", request.address, data,
                       request.data, request.mask));
      apb_result = data;
      apb_done++;
    end
  end

  task automatic apb_call(input apb_request_t request);
    int ticket;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_done == ticket);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    apb_call('{write: 1, address: address, data: data, expect_error: expect_error, compare: 0, mask: 0});
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_call('{write: 0, address: address, data: 0, expect_error: expect_error, compare: 0, mask: 0});
    data = apb_result;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want,
                            input logic [31:0] mask = 32'hffffffff);
    apb_call('{write: 0, address: address, data: want, expect_error: 0, compare: 1, mask: mask});
  endtask

  // Settings
  int current_settings = -1;
  bit stream_enabled = 0;
  bit lead_in_due = 0;

  task automatic set_enable(input bit value);
    apb_write(REG_CONTROL, {$urandom, value} & {31'h7ffffffe, 1'b1});
    stream_enabled = value;
  endtask

  task automatic set_irq_enable(input bit value, input logic [30:0] upper = 0);
    apb_write(REG_IRQ_ENABLE, {upper, value});
    irq_free_until = cycle + cycles_of(WORD_DELIVERY_NS) + 2;
    irq_enabled = value;
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS, 32'h1);
    irq_free_until = cycle + cycles_of(WORD_DELIVERY_NS) + 2;
    sticky = 0;
  endtask

  task automatic do_wait_idle();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      apb_read(REG_STATUS, status);
      if (cycle - start > cycles_of(SET_DELIVERY_NS + 2 * STATUS_AGE_NS)) begin
        fail("STATUS.ingest_idle never reads 1");
        break;
      end
    end while (!status[STATUS_IDLE]);
  endtask

  // Mask of the registers in which two sets differ: notch, signal, settle, cap
  function automatic logic [3:0] differing(input int first, input int second);
    logic [31:0] thresholds_first;
    logic [31:0] thresholds_second;
    logic [31:0] limits_first;
    logic [31:0] limits_second;
    thresholds_first = thresholds_of(first);
    thresholds_second = thresholds_of(second);
    limits_first = limits_of(first);
    limits_second = limits_of(second);
    return {limits_first[6:4] != limits_second[6:4],
            thresholds_first[31:16] != thresholds_second[31:16],
            thresholds_first[15:0] != thresholds_second[15:0],
            limits_first[2:0] != limits_second[2:0]};
  endfunction

  task automatic do_write_registers(input int index, input logic [3:0] mask);
    logic [31:0] thresholds;
    logic [31:0] limits;
    thresholds = thresholds_of(index);
    limits = limits_of(index);
    if (mask[0])
      apb_write(REG_NOTCH, {29'd0, limits[2:0]});
    if (mask[1])
      apb_write(REG_SIGNAL_THRESHOLD, {16'd0, thresholds[15:0]});
    if (mask[2])
      apb_write(REG_SETTLE_THRESHOLD, {16'd0, thresholds[31:16]});
    if (mask[3])
      apb_write(REG_ITERATION_CAP, {29'd0, limits[6:4]});
  endtask

  task automatic do_write_window(input int index);
    for (int n = 0; n < 32; n++)
      apb_write(REG_WINDOW + 12'(4 * n), {16'd0, window_of(index, n)});
  endtask

  function automatic bit same_window(input int first, input int second);
    for (int n = 0; n < 32; n++)
      if (window_of(first, n) != window_of(second, n))
        return 0;
    return 1;
  endfunction

  // Stop at a gate boundary, load a whole set and start again
  task automatic do_load_settings(input int index, input bit drain = 1);
    if (drain)
      wait_stream_idle();
    set_enable(0);
    do_wait_idle();

    // Offer samples while the ingest is disabled and idle; none may be taken
    probe_offer = 1;

    // Write other values first, so that only the last write of each register may count
    apb_write(REG_WINDOW + 12'd60, {16'd0, window_of(index, 15) & 16'h3fff ^ 16'h0155});
    do_write_registers(index ^ 1 < settings_count ? index ^ 1 : 0, 4'hf);
    apb_write(REG_NOTCH, {29'd0, limits_of(index)[2:0] ^ 3'd5});
    do_write_window(index);
    do_write_registers(index, 4'hf);
    probe_offer = 0;
    set_enable(1);
    current_settings = index;
  endtask

  // Change one register while gates run, which the gate in progress must not see
  task automatic change_settings_live(input int index, input int previous_gate);
    wait_sample(previous_gate, 4);
    do_write_registers(index, differing(index, current_settings));
    if (!(drive_gate == previous_gate && drive_sample < 20))
      wait_ns(WORD_DELIVERY_NS + 2 * pclk_period);
    current_settings = index;
  endtask

  // Queue gates, changing settings where a gate asks for another set
  task automatic do_send_all(input int first, input int last);
    int wanted;
    for (int gate = first; gate <= last; gate++) begin
      wanted = settings_of(gate);
      if (!stream_enabled && wanted == current_settings) begin
        set_enable(1);
      end else if (wanted != current_settings) begin
        if (stream_enabled && gate > first && same_window(wanted, current_settings)
            && $countones(differing(wanted, current_settings)) == 1)
          change_settings_live(wanted, gate - 1);
        else
          do_load_settings(wanted);
      end
      if (lead_in_due) begin
        send_lead_in();
        lead_in_due = 0;
      end
      send(gate);
    end
  endtask

  task automatic do_wait_outputs(input int limit_cycles = 20000);
    longint start;
    wait_stream_idle();
    start = cycle;
    while (inflight.size() != 0 && cycle - start < limit_cycles)
      clk_cycles(1);
    clk_cycles(4);
    if (inflight.size() != 0)
      fail($sformatf("%0d gates never gave moments", inflight.size()));
  endtask

  // Read the counts once the status transfer has caught up. The framing run takes ERROR_COUNT
  // through its wrap with one-sample gates. The wrap of GATE_COUNT is left out, because it takes
  // 65536 complete gates, about 35 million clk cycles.
  task automatic do_check_counts();
    wait_ns(STATUS_AGE_NS + 2 * pclk_period);
    apb_expect(REG_GATE_COUNT, outputs_since_reset & 16'hffff);
    apb_expect(REG_ERROR_COUNT, errors_since_reset & 16'hffff);
    apb_expect(REG_STATUS, {29'd0, 1'b1, 1'b0, sticky}, 32'hfffffffd);
    note($sformatf("counts: %0d gates, %0d framing errors since rst_n", outputs_since_reset, errors_since_reset));
  endtask

  function automatic int gate_with_settings(input int index, input int after);
    for (int step = 1; step <= gate_total; step++)
      if (settings_of((after + step) % gate_total) == index && has_moments((after + step) % gate_total))
        return (after + step) % gate_total;
    return -1;
  endfunction

  // Resets
  longint ready_deadline = 0;

  always @(negedge clk)
    if (checks_on && ready_deadline > 0) begin
      if (fired)
        ready_deadline = 0;
      else if (cycle > ready_deadline) begin
        if (dwell_valid && stream_enabled && rst_n)
          fail("dwell_ready still 0 longer than the set delivery after rst_n");
        ready_deadline = 0;
      end
    end

  task automatic clk_domain_reset_state();
    inflight.delete();
    ingest_discard = 1;
    ingest_count = 0;
    sticky = 0;
    irq_rise_at = -1;
    held_moments = 0;
    outputs_since_reset = 0;
    errors_since_reset = 0;
  endtask

  task automatic pclk_domain_reset_state();
    irq_enabled = 0;
    sticky = 0;
    irq_free_until = cycle + cycles_of(SET_DELIVERY_NS) + 2;
    stream_enabled = 0;
    current_settings = 0;
  endtask

  // Read every register in the first access after reset. After presetn alone the counts may
  // already show the clk domain's values, because every status word carries them.
  task automatic do_check_reset_values(input bit counts_cleared);
    logic [31:0] count;
    apb_expect(REG_CONTROL, 0);
    apb_expect(REG_STATUS, 0);
    apb_read(REG_GATE_COUNT, count);
    if (count != 0 && (counts_cleared || count > outputs_since_reset))
      fail($sformatf("GATE_COUNT reads %0d after reset, with %0d gates since rst_n", count, outputs_since_reset));
    apb_read(REG_ERROR_COUNT, count);
    if (count != 0 && (counts_cleared || count > errors_since_reset))
      fail($sformatf("ERROR_COUNT reads %0d after reset, with %0d errors since rst_n", count, errors_since_reset));
    apb_write(REG_WINDOW + 12'(4 * $urandom_range(31)), 32'h1234, 1);
    apb_expect(REG_IRQ_ENABLE, 0);
    apb_expect(REG_NOTCH, 2);
    apb_expect(REG_SIGNAL_THRESHOLD, 32'h1800);
    apb_expect(REG_SETTLE_THRESHOLD, 32'h0080);
    apb_expect(REG_ITERATION_CAP, 4);
    for (int n = 0; n < 32; n++)
      apb_expect(REG_WINDOW + 12'(4 * n), 32'h8000);
  endtask

  // Poll STATUS after rst_n until settings_valid has fallen and risen again
  task automatic wait_settings_resent();
    logic [31:0] status;
    bit seen_invalid;
    longint start;
    start = cycle;
    seen_invalid = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (!status[STATUS_SETTINGS_VALID])
        seen_invalid = 1;
      else if (seen_invalid)
        break;
      if (!seen_invalid && cycle - start > cycles_of(3 * STATUS_AGE_NS)) begin
        fail("STATUS.settings_valid never reads 0 after rst_n");
        break;
      end
      if (cycle - start > cycles_of(READY_AFTER_RST_N_NS + 2 * STATUS_AGE_NS)) begin
        fail("STATUS.settings_valid stays 0 after rst_n");
        break;
      end
    end
  endtask

  task automatic random_phase();
    #(clk_period * $urandom_range(0, 99) / 100.0);
  endtask

  task automatic do_pulse_rst_n(input real length_ns = RST_N_MIN_NS);
    note("rst_n asserted");
    rst_n = 0;
    clk_domain_reset_state();
    #(length_ns);
    rst_n = 1;
    ready_deadline = cycle + cycles_of(READY_AFTER_RST_N_NS);
    wait_settings_resent();
  endtask

  task automatic do_pulse_presetn(input real length_ns = PRESETN_MIN_NS);
    note("presetn asserted");
    presetn = 0;
    #(length_ns);
    presetn = 1;
    pclk_domain_reset_state();
    do_check_reset_values(0);
  endtask

  // Assert both resets, presetn first by lead_ns (rst_n first when negative)
  task automatic do_pulse_both(input real lead_ns = 0.0, input real length_ns = RST_N_MIN_NS);
    note($sformatf("rst_n and presetn asserted, presetn %.1f ns ahead", lead_ns));
    if (lead_ns >= 0.0) begin
      presetn = 0;
      #(lead_ns);
      rst_n = 0;
      clk_domain_reset_state();
    end else begin
      rst_n = 0;
      clk_domain_reset_state();
      #(-lead_ns);
      presetn = 0;
    end
    #(length_ns);
    rst_n = 1;
    presetn = 1;
    pclk_domain_reset_state();
    do_check_reset_values(1);
    wait_settings_valid();
  endtask

  task automatic wait_settings_valid();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      apb_read(REG_STATUS, status);
      if (cycle - start > cycles_of(READY_AFTER_RST_N_NS + 2 * STATUS_AGE_NS)) begin
        fail("STATUS.settings_valid never reads 1 after reset");
        break;
      end
    end while (!status[STATUS_SETTINGS_VALID]);
  endtask

  // Pulse both resets twice, because a flop that starts in a random state sees no reset edge when
  // its synchronized reset starts at 0, and a stopped clock gate keeps it from a clocked reset
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    #(RST_N_MIN_NS + 3 * pclk_period);
    pclk_cycles(1);
    rst_n = 1;
    presetn = 1;
    pclk_cycles(4);
    rst_n = 0;
    presetn = 0;
    clk_domain_reset_state();
    irq_enabled = 0;
    #(RST_N_MIN_NS + 3 * pclk_period);
    checks_on = 1;
    pclk_cycles(1);
    rst_n = 1;
    presetn = 1;
    pclk_domain_reset_state();
    irq_free_until = 0;
    do_check_reset_values(1);
    wait_settings_valid();
    set_irq_enable(1);
    current_settings = 0;
    lead_in_due = 1;
  endtask

  // Long operations run in one process, again to keep the inlined code small
  localparam int OP_LOAD_SETTINGS = 0;
  localparam int OP_SEND_ALL = 1;
  localparam int OP_WAIT_OUTPUTS = 2;
  localparam int OP_CHECK_COUNTS = 3;
  localparam int OP_PULSE_RST_N = 4;
  localparam int OP_PULSE_PRESETN = 5;
  localparam int OP_PULSE_BOTH = 6;
  localparam int OP_WAIT_IDLE = 7;
  localparam int OP_WRITE_WINDOW = 8;
  localparam int OP_WRITE_REGISTERS = 9;

  typedef struct {
    int kind;
    int first;
    int second;
    real value;
  } operation_t;

  operation_t operations [$];
  int operations_issued = 0;
  int operations_done = 0;

  initial begin
    operation_t operation;
    operations_issued = 0;
    operations_done = 0;
    forever begin
      wait (operations_issued != operations_done);
      operation = operations.pop_front();
      case (operation.kind)
        OP_LOAD_SETTINGS: do_load_settings(operation.first, operation.second != 0);
        OP_SEND_ALL: do_send_all(operation.first, operation.second);
        OP_WAIT_OUTPUTS: do_wait_outputs();
        OP_CHECK_COUNTS: do_check_counts();
        OP_PULSE_RST_N: do_pulse_rst_n(operation.value);
        OP_PULSE_PRESETN: do_pulse_presetn(operation.value);
        OP_PULSE_BOTH: do_pulse_both(operation.value);
        OP_WAIT_IDLE: do_wait_idle();
        OP_WRITE_WINDOW: do_write_window(operation.first);
        OP_WRITE_REGISTERS: do_write_registers(operation.first, 4'(operation.second));
        default: fail("unknown operation");
      endcase
      operations_done++;
    end
  end

  task automatic operate(input int kind, input int first = 0, input int second = 0, input real value = 0.0);
    int ticket;
    operations.push_back('{kind: kind, first: first, second: second, value: value});
    operations_issued++;
    ticket = operations_issued;
    wait (operations_done == ticket);
  endtask

  task automatic load_settings(input int index, input bit drain = 1);
    operate(OP_LOAD_SETTINGS, index, drain);
  endtask

  task automatic send_all(input int first, input int last);
    operate(OP_SEND_ALL, first, last);
  endtask

  task automatic wait_outputs();
    operate(OP_WAIT_OUTPUTS);
  endtask

  task automatic check_counts();
    operate(OP_CHECK_COUNTS);
  endtask

  task automatic pulse_rst_n(input real length_ns = RST_N_MIN_NS);
    operate(OP_PULSE_RST_N, 0, 0, length_ns);
  endtask

  task automatic pulse_presetn(input real length_ns = PRESETN_MIN_NS);
    operate(OP_PULSE_PRESETN, 0, 0, length_ns);
  endtask

  task automatic pulse_both(input real lead_ns = 0.0);
    operate(OP_PULSE_BOTH, 0, 0, lead_ns);
  endtask

  task automatic wait_idle();
    operate(OP_WAIT_IDLE);
  endtask

  task automatic write_window(input int index);
    operate(OP_WRITE_WINDOW, index);
  endtask

  task automatic write_registers(input int index, input logic [3:0] mask);
    operate(OP_WRITE_REGISTERS, index, int'(mask));
  endtask

  // Runs
  task automatic run_sequence();
    send_all(0, gate_total - 1);
    wait_outputs();
    check_counts();
  endtask

  task automatic run_workload();
    int cycles_per_gate;
    run_sequence();
    if (outputs_seen > 1) begin
      cycles_per_gate = int'((last_output_cycle - first_output_cycle + outputs_seen - 2) / (outputs_seen - 1));
      $display("FIGURE cycles_per_gate %0d", cycles_per_gate);
      if (cycles_per_gate > CYCLES_PER_GATE_LIMIT)
        fail($sformatf("cycles_per_gate %0d, over %0d", cycles_per_gate, CYCLES_PER_GATE_LIMIT));
    end else begin
      fail("too few moments to measure cycles_per_gate");
    end
  endtask

  task automatic run_bursts();
    note("slow gates followed by fast ones, then slow gates, back to back");
    send_all(0, 21);
    wait_stream_idle();
    note("random gaps, withdrawn samples and scrambled tags after the first sample");
    scramble_fields = 1;
    gap_mode = 1;
    gap_percent = 25;
    withdraw_mode = 1;
    send_all(22, gate_total - 1);
    wait_stream_idle();
    note("bursts with long pauses");
    withdraw_mode = 0;
    gap_mode = 2;
    send_all(0, 11);
    wait_outputs();
    check_counts();
  endtask

  // Meet a clear with an error in the clk domain and check only the final state
  task automatic clear_race(input int short_gate);
    logic [31:0] status;
    for (int offset = 0; offset < 48; offset += 3) begin
      irq_race = 1;
      irq_free_until = cycle + 100000;
      fork
        begin
          clk_cycles(offset);
          send(short_gate);
        end
        begin
          clk_cycles(12);
          apb_write(REG_STATUS, 32'h1);
        end
      join
      wait_stream_idle();
      wait_ns(WORD_DELIVERY_NS + STATUS_AGE_NS + 4 * pclk_period);
      apb_read(REG_STATUS, status);
      sticky = status[STATUS_FRAMING];
      irq_race = 0;
      irq_free_until = cycle + 1;
      clk_cycles(2);
      if (sticky)
        clear_status();
      wait_ns(WORD_DELIVERY_NS + 2 * pclk_period);
    end
  endtask

  task automatic run_framing();
    int short_gate;
    note("framing errors back to back");
    run_sequence();
    note("clear the sticky bit");
    clear_status();
    apb_expect(REG_STATUS, 0, 32'h1);
    wait_ns(WORD_DELIVERY_NS);
    apb_expect(REG_STATUS, 0, 32'h1);
    note("framing errors in bursts with irq disabled");
    set_irq_enable(0, 31'h7ffffffe);
    gap_mode = 1;
    gap_percent = 30;
    withdraw_mode = 1;
    run_sequence();
    gap_mode = 0;
    withdraw_mode = 0;
    note("enable irq with the sticky bit set");
    set_irq_enable(1);
    wait_ns(WORD_DELIVERY_NS + 2 * pclk_period);
    if (!irq)
      fail("irq stays 0 after IRQ_ENABLE with STATUS.framing_error set");
    clear_status();
    wait_ns(WORD_DELIVERY_NS + 2 * pclk_period);
    short_gate = -1;
    for (int gate = 0; gate < gate_total; gate++)
      if (length_of(gate) == 1 && short_gate < 0)
        short_gate = gate;
    if (short_gate < 0) begin
      fail("the framing cases hold no one-sample gate");
      return;
    end

    note("clear at each phase of the status transfer");
    for (int delay = 0; delay < 26; delay++) begin
      send(short_gate);
      wait_stream_idle();
      wait_ns(STATUS_AGE_NS + 2 * pclk_period);
      apb_expect(REG_STATUS, 1, 32'h1);
      pclk_cycles(delay);
      note($sformatf("clear %0d pclk cycles later", delay));
      clear_status();
      apb_expect(REG_STATUS, 0, 32'h1);
      wait_ns(WORD_DELIVERY_NS + STATUS_AGE_NS);
      apb_expect(REG_STATUS, 0, 32'h1);
    end
    check_counts();
    note("clear and framing error close together");
    clear_race(short_gate);

    note("one-sample gates through the wrap of ERROR_COUNT");
    for (int index = 0; index < 65540; index++)
      send(short_gate);
    wait_stream_idle(140000);
    check_counts();
    send_all(0, 3);
    wait_outputs();
    check_counts();
  endtask

  task automatic expect_refused_window(input int n, input logic [31:0] value);
    apb_write(REG_WINDOW + 12'(4 * n), value, 1);
  endtask

  task automatic run_apb();
    logic [31:0] refused_caps [4] = '{0, 5, 6, 7};
    logic [11:0] refused_addresses [14] = '{12'h024, 12'h028, 12'h0fc, 12'h180, 12'h200, 12'h7fc, 12'hffc,
                                           12'h001, 12'h002, 12'h003, 12'h00d, 12'h101, 12'h17e, 12'h17f};
    logic [31:0] refused_coefficients [5] = '{32'h8001, 32'hffff, 32'h10000, 32'h80000000, 32'h00018000};
    logic [31:0] data;
    int hann;
    note("access of every register");
    apb_write(REG_CONTROL, 32'hfffffffe);
    apb_expect(REG_CONTROL, 0);
    set_irq_enable(0, 31'h7fffffff);
    apb_expect(REG_IRQ_ENABLE, 0);
    set_irq_enable(1, 31'h7fffffff);
    apb_expect(REG_IRQ_ENABLE, 1);
    apb_write(REG_NOTCH, 32'hfffffff8);
    apb_expect(REG_NOTCH, 0);
    apb_write(REG_NOTCH, 32'hffffffff);
    apb_expect(REG_NOTCH, 7);
    apb_write(REG_NOTCH, 5);
    apb_expect(REG_NOTCH, 5);
    apb_write(REG_SIGNAL_THRESHOLD, 32'habcd1234);
    apb_expect(REG_SIGNAL_THRESHOLD, 32'h1234);
    apb_write(REG_SIGNAL_THRESHOLD, 32'h0000edcb);
    apb_expect(REG_SIGNAL_THRESHOLD, 32'hedcb);
    apb_write(REG_SETTLE_THRESHOLD, 32'h5a5aa5a5);
    apb_expect(REG_SETTLE_THRESHOLD, 32'ha5a5);
    apb_write(REG_SETTLE_THRESHOLD, 32'h00005a5a);
    apb_expect(REG_SETTLE_THRESHOLD, 32'h5a5a);
    for (int cap = 1; cap <= 4; cap++) begin
      apb_write(REG_ITERATION_CAP, 32'(cap) | 32'hfffffff8);
      apb_expect(REG_ITERATION_CAP, cap);
    end
    foreach (refused_caps[index]) begin
      apb_write(REG_ITERATION_CAP, refused_caps[index], 1);
      apb_expect(REG_ITERATION_CAP, 4);
    end
    apb_write(REG_GATE_COUNT, 32'h1234, 1);
    apb_write(REG_ERROR_COUNT, 32'h5678, 1);
    apb_expect(REG_GATE_COUNT, 0);
    apb_expect(REG_ERROR_COUNT, 0);
    apb_write(REG_STATUS, 32'hfffffffe);
    apb_expect(REG_STATUS, 0, 32'h1);

    note("refused addresses");
    foreach (refused_addresses[index]) begin
      apb_write(refused_addresses[index], 32'h00001234, 1);
      apb_read(refused_addresses[index], data, 1);
    end
    apb_expect(REG_CONTROL, 0);
    apb_expect(REG_NOTCH, 5);
    apb_expect(REG_WINDOW, 32'h8000);

    note("window writes");
    wait_idle();
    for (int n = 0; n < 32; n++)
      apb_write(REG_WINDOW + 12'(4 * n), 32'(n * 1031 % 32769));
    for (int n = 0; n < 32; n++)
      apb_expect(REG_WINDOW + 12'(4 * n), 32'(n * 1031 % 32769));
    apb_write(REG_WINDOW + 12'd8, 32'h8000);
    apb_expect(REG_WINDOW + 12'd8, 32'h8000);
    foreach (refused_coefficients[index])
      expect_refused_window(5, refused_coefficients[index]);
    apb_expect(REG_WINDOW + 12'd20, 32'(5 * 1031 % 32769));
    set_enable(1);
    expect_refused_window(3, 32'h1000);
    set_enable(0);
    expect_refused_window(3, 32'h1000);
    apb_expect(REG_STATUS, 0, 32'h2);
    wait_idle();
    apb_write(REG_WINDOW + 12'd12, 32'h1000);
    apb_expect(REG_WINDOW + 12'd12, 32'h1000);

    note("window writes while a gate is held at its 63rd sample");
    load_settings(0);
    pause_gate = 0;
    pause_sample = 62;
    send_lead_in();
    lead_in_due = 0;
    send(0);
    wait_sample(0, 62);
    clk_cycles(20);
    set_enable(0);
    hann = settings_of(gate_total - 1);
    for (int n = 0; n < 32; n++)
      expect_refused_window(n, {16'd0, window_of(hann, n)});
    apb_expect(REG_STATUS, 0, 32'h2);
    pclk_cycles(40);
    apb_expect(REG_STATUS, 0, 32'h2);
    expect_refused_window(31, 32'h100);
    for (int n = 0; n < 32; n++)
      apb_expect(REG_WINDOW + 12'(4 * n), 32'h8000);
    pause_gate = NO_GATE;
    wait_idle();
    probe_offer = 1;
    write_window(hann);
    write_window(0);
    probe_offer = 0;
    set_enable(1);

    note("gates through the register settings");
    send_all(1, gate_total - 1);
    wait_outputs();
    check_counts();
  endtask

  task automatic run_window();
    note("window loads and settings changes between gates");
    run_sequence();
  endtask

  // Register traffic
  localparam real TRAFFIC_NS = 20000.0;
  localparam real RESET_TRAFFIC_NS = 25000.0;
  localparam real RESET_PULSE_NS = 100.0;
  localparam int TRAFFIC_PERIOD = 3;
  localparam int RESET_ROUNDS = 36;
  localparam int WATCH_READY = 0;
  localparam int WATCH_IRQ_LOW = 1;

  bit traffic_stop = 0;

  // Drive one write in two cycles, setup and access, with no idle cycle after it
  task automatic traffic_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(pclk_drive_delay);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(pclk_drive_delay);
    apb_penable = 1;
    @(negedge pclk);
    if (!apb_pready || apb_pslverr)
      fail($sformatf("write of %h at %h under traffic: pready %0d, pslverr %0d", data, address,
                     apb_pready, apb_pslverr));
  endtask

  task automatic traffic_idle(input int count);
    repeat (count) begin
      @(posedge pclk);
      #(pclk_drive_delay);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // Write the thresholds of the current set, one write every period pclk cycles (8 to 10 at
  // random for period 0), until the end time or traffic_stop
  task automatic drive_traffic(input int period, input bit alternate, input int first_idle, input realtime end_time);
    logic [31:0] thresholds;
    bit settle;
    thresholds = thresholds_of(current_settings);
    settle = 0;
    traffic_idle(first_idle);
    while ($realtime < end_time && !traffic_stop) begin
      if (settle)
        traffic_write(REG_SETTLE_THRESHOLD, {16'd0, thresholds[31:16]});
      else
        traffic_write(REG_SIGNAL_THRESHOLD, {16'd0, thresholds[15:0]});
      settle = alternate && !settle;
      traffic_idle(period > 0 ? period - 2 : $urandom_range(6, 8));
    end
  endtask

  // Wait in the middle of clk cycles until dwell_ready is 1 or irq is 0, or until the end time
  task automatic watch(input int kind, input realtime end_time, output realtime seen);
    seen = -1.0;
    while ($realtime < end_time) begin
      @(negedge clk);
      if (kind == WATCH_READY ? dwell_ready === 1'b1 : irq === 1'b0) begin
        seen = $realtime;
        return;
      end
    end
  endtask

  // Write lead and key back to back, after lead_ns of threshold traffic and under 20 us more, and
  // check that key takes effect within the bound for 38 queued words
  task automatic traffic_round(input string label, input real lead_ns, input logic [11:0] lead_address,
                               input logic [31:0] lead_data, input logic [11:0] key_address,
                               input logic [31:0] key_data, input int kind);
    realtime written;
    realtime seen;
    real limit;
    string effect;
    effect = kind == WATCH_READY ? "dwell_ready rose" : "irq fell";
    if (kind == WATCH_READY ? dwell_ready !== 1'b0 : irq !== 1'b1) begin
      fail($sformatf("%s: %s before the write", label, effect));
      return;
    end
    traffic_stop = 0;
    if (lead_ns > 0.0)
      drive_traffic(TRAFFIC_PERIOD, 1, 1, $realtime + lead_ns);
    traffic_write(lead_address, lead_data);
    traffic_write(key_address, key_data);
    @(posedge pclk);
    written = $realtime;
    #(pclk_drive_delay);
    apb_psel = 0;
    apb_penable = 0;
    fork
      drive_traffic(TRAFFIC_PERIOD, 1, 0, written + TRAFFIC_NS);
      watch(kind, written + TRAFFIC_NS, seen);
    join
    limit = QUEUED_DELIVERY_NS + FOLLOW_CYCLES * clk_period;
    if (seen < 0.0)
      fail($sformatf("%s: %s not within %.0f ns of the write under register traffic, bound %.0f ns",
                     label, effect, TRAFFIC_NS, limit));
    else if (seen - written > limit)
      fail($sformatf("%s: %s %.0f ns after the write under register traffic, bound %.0f ns",
                     label, effect, seen - written, limit));
    else
      note($sformatf("%s: %s %.0f ns after the write under register traffic", label, effect, seen - written));
  endtask

  // Pulse rst_n with the stream enabled at a gate boundary and nothing queued, then write
  // SIGNAL_THRESHOLD every period pclk cycles from first_idle cycles after the release
  task automatic reset_round(input int round, input int period, input int first_idle);
    realtime released;
    realtime seen;
    real limit;
    string label;
    label = $sformatf("rst_n round %0d, SIGNAL_THRESHOLD every %s pclk cycles from cycle %0d", round,
                      period > 0 ? $sformatf("%0d", period) : "8 to 10", first_idle);
    wait_outputs();
    wait_ns(WORD_DELIVERY_NS);
    random_phase();
    #(pclk_period * (round % 4) / 4.0);
    rst_n = 0;
    clk_domain_reset_state();
    #(RESET_PULSE_NS);
    rst_n = 1;
    released = $realtime;
    send_lead_in(1);
    traffic_stop = 0;
    fork
      drive_traffic(period, 0, first_idle, released + RESET_TRAFFIC_NS);
      begin
        watch(WATCH_READY, released + RESET_TRAFFIC_NS, seen);
        traffic_stop = 1;
      end
    join
    traffic_idle(1);
    limit = READY_AFTER_QUIET_RST_N_NS + FOLLOW_CYCLES * clk_period;
    if (seen < 0.0)
      fail($sformatf("%s: dwell_ready still 0 %.0f ns after the release, bound %.0f ns", label,
                     RESET_TRAFFIC_NS, limit));
    else if (seen - released > limit)
      fail($sformatf("%s: dwell_ready rose %.0f ns after the release, bound %.0f ns", label,
                     seen - released, limit));
    else
      note($sformatf("%s: dwell_ready rose %.0f ns after the release", label, seen - released));
    wait_stream_idle();
  endtask

  task automatic run_traffic();
    int first_gate;
    int short_gate;
    int notch_set;
    int notch_gate;
    int periods [6] = '{8, 9, 10, 11, 12, 0};
    int first_idles [6] = '{0, 0, 1, 2, 4, 6};

    // Find a complete gate, a short gate, and a set that differs from the first in NOTCH alone
    first_gate = gate_with_settings(0, gate_total - 1);
    short_gate = -1;
    for (int gate = 0; gate < gate_total; gate++)
      if (length_of(gate) < 64 && last_index_of(gate) == length_of(gate) - 1 && short_gate < 0)
        short_gate = gate;
    notch_set = -1;
    for (int index = 1; index < settings_count; index++)
      if (same_window(index, 0) && differing(index, 0) == 4'b0001 && notch_set < 0)
        notch_set = index;
    notch_gate = notch_set < 0 ? -1 : gate_with_settings(notch_set, 0);
    if (first_gate < 0 || short_gate < 0 || notch_gate < 0) begin
      fail($sformatf("%s lacks a gate the traffic run needs: complete %0d, short %0d, NOTCH only %0d",
                     case_path, first_gate, short_gate, notch_gate));
      return;
    end

    note("CONTROL = 1 with a gate on offer, under register traffic");
    send_lead_in(1);
    lead_in_due = 0;
    send(first_gate);
    clk_cycles(8);
    traffic_round("CONTROL = 1", 0.0, REG_SIGNAL_THRESHOLD, {16'd0, thresholds_of(current_settings)[15:0]},
                  REG_CONTROL, 1, WATCH_READY);
    stream_enabled = 1;
    wait_outputs();

    note("IRQ_ENABLE = 0 after a framing error, under register traffic");
    send(short_gate);
    wait_stream_idle();
    clk_cycles(IRQ_DELAY + 2);
    irq_enabled = 0;
    irq_free_until = cycle + cycles_of(2 * TRAFFIC_NS);
    traffic_round("IRQ_ENABLE = 0", 0.0, REG_SIGNAL_THRESHOLD, {16'd0, thresholds_of(current_settings)[15:0]},
                  REG_IRQ_ENABLE, 0, WATCH_IRQ_LOW);
    irq_free_until = cycle + cycles_of(WORD_DELIVERY_NS) + 2;

    note("STATUS clear after IRQ_ENABLE = 1, under register traffic");
    set_irq_enable(1);
    wait_ns(WORD_DELIVERY_NS + 2 * pclk_period);
    sticky = 0;
    irq_free_until = cycle + cycles_of(2 * TRAFFIC_NS);
    traffic_round("STATUS clear", 0.0, REG_SIGNAL_THRESHOLD, {16'd0, thresholds_of(current_settings)[15:0]},
                  REG_STATUS, 1, WATCH_IRQ_LOW);
    irq_free_until = cycle + cycles_of(WORD_DELIVERY_NS) + 2;

    // The gate on offer must take the NOTCH written before CONTROL
    note("NOTCH written right before CONTROL = 1, both behind register traffic");
    set_enable(0);
    wait_idle();
    send(notch_gate);
    clk_cycles(8);
    traffic_round("NOTCH then CONTROL = 1", 2000.0, REG_NOTCH, {29'd0, limits_of(notch_set)[2:0]},
                  REG_CONTROL, 1, WATCH_READY);
    current_settings = notch_set;
    stream_enabled = 1;
    wait_outputs();

    note("rst_n with SIGNAL_THRESHOLD written every 8 to 12 pclk cycles from its release");
    for (int round = 0; round < RESET_ROUNDS; round++)
      reset_round(round, periods[round % 6], first_idles[round / 6]);
    send(gate_with_settings(current_settings, 0));
    wait_outputs();
    check_counts();
  endtask

  // Traffic with resets at random points
  task automatic traffic_with_resets(input int kind, input int count);
    load_settings(1);
    send_all(0, 11);
    for (int index = 0; index < count; index++) begin
      clk_cycles($urandom_range(150, 1200));
      random_phase();
      case (kind)
        0: pulse_rst_n();
        1: begin
          pulse_presetn();
          load_settings(1, 0);
        end
        default: begin
          pulse_both(index % 2 ? 0.0 : (index % 4 == 0 ? 37.5 : -23.0));
          load_settings(1, 0);
        end
      endcase
      lead_in_due = 0;
    end
    send_all(0, 5);
    wait_outputs();
    check_counts();
  endtask

  // A reset in each clk cycle of a settings word's transfer
  task automatic reset_in_transfer(input int kind, input int steps);
    int target;
    int gate;
    gate = 0;
    for (int offset = 0; offset < steps; offset++) begin
      target = kind == 0 && offset % 2 ? 2 : (kind == 0 ? 1 : 0);
      write_registers(offset % 2 ? 2 : 1, differing(1, 2));
      if (kind == 0)
        current_settings = target;
      clk_cycles(offset);
      random_phase();
      case (kind)
        0: pulse_rst_n();
        1: pulse_presetn();
        default: pulse_both();
      endcase
      if (!stream_enabled)
        set_enable(1);
      if (kind != 1)
        send_lead_in(1);
      gate = gate_with_settings(target, gate);
      send(gate);
      wait_outputs();
    end
    check_counts();
  endtask

  task automatic run_reset_clk();
    note("rst_n alone in traffic");
    traffic_with_resets(0, 4);
    note("rst_n in each cycle of a settings transfer");
    reset_in_transfer(0, 20);
  endtask

  task automatic run_reset_pclk();
    note("presetn alone in traffic");
    traffic_with_resets(1, 3);
    note("presetn in each cycle of a settings transfer");
    reset_in_transfer(1, 20);
  endtask

  task automatic run_reset_both();
    note("rst_n and presetn together in traffic");
    traffic_with_resets(2, 4);
    note("both resets in each cycle of a settings transfer");
    reset_in_transfer(2, 14);
  endtask

  // Watchdog
  initial begin
    #5000000;
    fail("watchdog: the run did not finish in 5 ms");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1;
    load_cases();
    note($sformatf("run %s, seed %0d, clk %.3f ns, pclk %.3f ns", test_name, seed, clk_period, pclk_period));
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "bursts": run_bursts();
      "framing": run_framing();
      "apb": run_apb();
      "window": run_window();
      "reset_clk": run_reset_clk();
      "reset_pclk": run_reset_pclk();
      "reset_both": run_reset_both();
      "traffic": run_traffic();
      default: run_sequence();
    endcase
    $display("FIGURE max_latency_cycles %0d", max_latency);
    finish_run();
  end

endmodule
