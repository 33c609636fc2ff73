// FFT engine unit testbench

module fft_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 7.5;
  localparam real DRIVE_DELAY = 1.0;

  // Vector file layout
  localparam int POINTS = 64;
  localparam int PAIRS = 32;
  localparam int GATE_WORDS = 1 + 2 * POINTS;
  localparam int MAX_GATES = 64;
  localparam int VECTOR_WORDS = 2 + MAX_GATES * GATE_WORDS;

  // Schedule in cycles from gate_valid, without hold
  localparam int FIRST_DWELL_READ = 2;
  localparam int LAST_DWELL_READ = 65;
  localparam int LAST_STAGE_FIRST_READ = 221;
  localparam int LAST_STAGE_LAST_READ = 252;
  localparam int FIRST_OUTPUT = LAST_STAGE_FIRST_READ + 5;
  localparam int LAST_OUTPUT = LAST_STAGE_LAST_READ + 5;
  localparam int STAGE_START_HOLD = LAST_STAGE_FIRST_READ + 1;
  localparam int PLAN_LENGTH = 1024;
  localparam int RUN_LIMIT = 700;

  // The power unit reports a gate seven or more cycles after its last butterfly
  localparam int DONE_DELAY_MIN = 7;

  // Hold patterns
  localparam int HOLD_NONE = 0;
  localparam int HOLD_SINGLE = 1;
  localparam int HOLD_BACK_TO_BACK = 2;
  localparam int HOLD_LONG = 3;
  localparam int HOLD_STAGE_START = 4;
  localparam int HOLD_FIRST_OUTPUT = 5;
  localparam int HOLD_LAST_READ = 6;
  localparam int HOLD_LAST_OUTPUT = 7;
  localparam int HOLD_AFTER_LAST = 8;
  localparam int HOLD_ALTERNATE = 9;
  localparam int HOLD_RANDOM = 10;
  localparam int HOLD_QUEUE = 11;
  localparam int PATTERNS = 12;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        gate_valid;
  logic        gate_bank;
  logic [1:0]  gate_slot;
  logic [15:0] gate_largest;
  logic [50:0] gate_desc;
  wire         fft_idle;
  wire         dwell_read_enable;
  wire         dwell_read_bank;
  wire  [7:0]  dwell_read_address;
  logic [31:0] dwell_read_data;
  wire         power_valid;
  wire  [31:0] power_upper;
  wire  [31:0] power_lower;
  wire         power_active;
  wire  [3:0]  power_exponent;
  wire  [50:0] power_desc;
  logic        power_hold;
  logic        power_hold_next;
  logic        power_done;

  fft_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .gate_valid         (gate_valid),
    .gate_bank          (gate_bank),
    .gate_slot          (gate_slot),
    .gate_largest       (gate_largest),
    .gate_desc          (gate_desc),
    .fft_idle           (fft_idle),
    .dwell_read_enable  (dwell_read_enable),
    .dwell_read_bank    (dwell_read_bank),
    .dwell_read_address (dwell_read_address),
    .dwell_read_data    (dwell_read_data),
    .power_valid        (power_valid),
    .power_upper        (power_upper),
    .power_lower        (power_lower),
    .power_active       (power_active),
    .power_exponent     (power_exponent),
    .power_desc         (power_desc),
    .power_hold         (power_hold),
    .power_hold_next    (power_hold_next),
    .power_done         (power_done)
  );

  // Progress and verdict
  int cycle = 0;
  int errors = 0;
  int runs = 0;
  int pairs_checked = 0;
  int held_total = 0;

  task automatic finish_run();
    $display("fft unit: %0d gate runs, %0d pairs checked, %0d held cycles, %0d failures",
             runs, pairs_checked, held_total, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish(0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many failures, stopping");
      finish_run();
    end
  endtask

  // Random numbers, xorshift so that every simulator gives the same sequence
  logic [31:0] random_state = 32'h2f6e_1c35;
  logic [31:0] noise_state = 32'h7a31_d4c9;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [50:0] random_desc();
    logic [63:0] value;
    value[63:32] = random_word();
    value[31:0] = random_word();
    return value[50:0];
  endfunction

  // Vectors
  string vector_path;
  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int gate_count = 0;

  function automatic int gate_base(input int gate);
    return 1 + gate * GATE_WORDS;
  endfunction

  function automatic logic [15:0] largest_of(input int gate);
    return vectors[gate_base(gate)][15:0];
  endfunction

  function automatic logic [3:0] exponent_of(input int gate);
    return vectors[gate_base(gate)][19:16];
  endfunction

  function automatic logic [31:0] sample_of(input int gate, input int n);
    return vectors[gate_base(gate) + 1 + n];
  endfunction

  function automatic logic [31:0] bin_of(input int gate, input int k);
    return vectors[gate_base(gate) + 1 + POINTS + k];
  endfunction

  task automatic load_vectors();
    int file;
    int words;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      fail("no +vectors=FILE given");
      finish_run();
    end
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", vector_path));
      finish_run();
    end
    words = 0;
    while (words < VECTOR_WORDS && $fscanf(file, "%h", vectors[words]) == 1)
      words++;
    $fclose(file);

    // Expect the count, the gates and the count inverted
    gate_count = words > 0 ? int'(vectors[0]) : 0;
    if (gate_count < 1 || gate_count > MAX_GATES || words != 2 + gate_count * GATE_WORDS
        || vectors[words - 1] !== ~vectors[0]) begin
      fail($sformatf("%s: %0d words do not hold a gate count, its gates and the end word", vector_path, words));
      finish_run();
    end
    $display("loaded %s: %0d gates", vector_path, gate_count);
  endtask

  // Last-stage order and bins of the specification
  function automatic int butterfly_of(input int position);
    case (position % 4)
      0: return position / 4;
      1: return position / 4 + 16;
      2: return position / 4 + 8;
      default: return position / 4 + 24;
    endcase
  endfunction

  function automatic int bit_reverse(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      result = (result << 1) | ((value >> bit_index) & 1);
    return result;
  endfunction

  // Clock
  initial begin
    clk = 0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  task automatic advance();
    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;
    power_hold = power_hold_next;
  endtask

  // Dwell buffer read side: a word three cycles after its request, noise otherwise
  logic [31:0] dwell [0:1][0:255];
  logic        request_valid [0:3];
  logic        request_bank [0:3];
  logic [7:0]  request_address [0:3];

  initial begin
    for (int stage = 0; stage < 4; stage++)
      request_valid[stage] = 0;
    dwell_read_data = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int stage = 3; stage > 0; stage--) begin
        request_valid[stage] = request_valid[stage - 1];
        request_bank[stage] = request_bank[stage - 1];
        request_address[stage] = request_address[stage - 1];
      end
      request_valid[0] = dwell_read_enable;
      request_bank[0] = dwell_read_bank;
      request_address[0] = dwell_read_address;
      if (request_valid[3] === 1'b1)
        dwell_read_data = dwell[request_bank[3]][request_address[3]];
      else begin
        noise_state = xorshift(noise_state);
        dwell_read_data = noise_state;
      end
    end
  end

  // Outputs of every idle cycle
  task automatic check_idle(input string where);
    if (fft_idle !== 1'b1 || power_active !== 1'b0 || power_valid !== 1'b0 || dwell_read_enable !== 1'b0)
      fail($sformatf("%s: idle %b, power_active %b, power_valid %b, dwell_read_enable %b",
                     where, fft_idle, power_active, power_valid, dwell_read_enable));
  endtask

  // Offer noise on the handoff fields outside the handoff
  task automatic scramble_handoff();
    gate_valid = 0;
    gate_bank = random_below(2);
    gate_slot = random_below(4);
    gate_largest = random_below(1 << 16);
    gate_desc = random_desc();
  endtask

  // Hold plan of one run, power_hold by cycle from gate_valid
  bit hold_plan [0:PLAN_LENGTH-1];
  int plan_end;

  function automatic string pattern_name(input int pattern);
    case (pattern)
      HOLD_NONE: return "none";
      HOLD_SINGLE: return "single cycles";
      HOLD_BACK_TO_BACK: return "back to back";
      HOLD_LONG: return "long";
      HOLD_STAGE_START: return "stage start";
      HOLD_FIRST_OUTPUT: return "first butterfly";
      HOLD_LAST_READ: return "last read";
      HOLD_LAST_OUTPUT: return "last butterfly";
      HOLD_AFTER_LAST: return "after the last butterfly";
      HOLD_ALTERNATE: return "alternate cycles";
      HOLD_RANDOM: return "random";
      default: return "power unit queue";
    endcase
  endfunction

  task automatic plan_window(input int start, input int length);
    for (int offset = start; offset < start + length; offset++)
      hold_plan[offset] = 1;
    if (start + length - 1 > plan_end)
      plan_end = start + length - 1;
  endtask

  task automatic make_plan(input int pattern);
    int offset;
    for (offset = 0; offset < PLAN_LENGTH; offset++)
      hold_plan[offset] = 0;
    plan_end = -1;
    case (pattern)
      HOLD_SINGLE: begin
        plan_window(FIRST_OUTPUT, 1);
        plan_window(FIRST_OUTPUT + 4, 1);
        plan_window(FIRST_OUTPUT + 9, 1);
        plan_window(FIRST_OUTPUT + 17, 1);
        plan_window(LAST_STAGE_LAST_READ, 1);
        plan_window(LAST_OUTPUT + 5, 1);
      end
      HOLD_BACK_TO_BACK: begin
        offset = FIRST_OUTPUT + 2;
        for (int length = 1; length <= 3; length++)
          repeat (5) begin
            plan_window(offset, length);
            offset += length + 1;
          end
      end
      HOLD_LONG: plan_window(FIRST_OUTPUT + 10, 45);
      HOLD_STAGE_START: begin
        plan_window(STAGE_START_HOLD, 3);
        plan_window(STAGE_START_HOLD + 4, 2);
      end
      HOLD_FIRST_OUTPUT: plan_window(FIRST_OUTPUT, 6);
      HOLD_LAST_READ: plan_window(LAST_STAGE_LAST_READ - 1, 3);
      HOLD_LAST_OUTPUT: plan_window(LAST_OUTPUT, 6);
      HOLD_AFTER_LAST: plan_window(LAST_OUTPUT + 1, 10);
      HOLD_ALTERNATE:
        for (offset = STAGE_START_HOLD; offset < LAST_OUTPUT + 40; offset += 2)
          plan_window(offset, 1);
      HOLD_RANDOM: begin
        offset = STAGE_START_HOLD + random_below(8);
        while (offset < LAST_OUTPUT + 20) begin
          plan_window(offset, 1 + random_below(random_below(4) == 0 ? 40 : 6));
          offset = plan_end + 2 + random_below(8);
        end
      end
      default: ;
    endcase
  endtask

  // Power unit queue model: three pipeline stages and four entries, written in pairs while the
  // filter leaves the banks free
  int  queue_count;
  bit  queue_phase;
  bit  queue_input;
  bit  queue_square;
  bit  queue_arrival;
  int  queue_pops;
  int  queue_last_pop;
  int  filter_mode;
  int  filter_phase;

  // Filter reads in 32 of every 62 cycles at two fit lanes, or in every second cycle at one
  function automatic bit filter_reads(input int offset);
    if (filter_mode == 0)
      return ((offset + filter_phase) % 62) < 32;
    return ((offset + filter_phase) % 2) == 0;
  endfunction

  // Stimulus coverage
  int seen_first_held = 0;
  int seen_last_held = 0;
  int seen_held_before_output = 0;
  int seen_held_after_last = 0;
  int seen_back_to_back = 0;
  int longest_hold = 0;
  int hold_run = 0;
  bit hold_before = 0;
  bit hold_two_before = 0;

  // Pairs of each gate without hold
  logic [63:0] reference [0:MAX_GATES-1][0:PAIRS-1];
  bit          reference_valid [0:MAX_GATES-1];
  int          run_bank = 0;
  int          run_slot = 0;

  // One gate from handoff to power_done; reset_at >= 0 resets the engine in that cycle instead
  task automatic run_gate(input int gate, input int pattern, input int gap, input int reset_at);
    logic [50:0] desc;
    int offset;
    int taken;
    int held;
    int last_take;
    int done_delay;
    bit active_seen;
    bit done;
    bit take;
    bit queue_arrive;
    bit queue_accept;
    bit queue_pop;
    int queue_next;
    int butterfly;
    int k;
    logic [31:0] expected_upper;
    logic [31:0] expected_lower;
    string label;

    label = $sformatf("gate %0d, hold %s", gate, pattern_name(pattern));

    // Wait in idle
    for (int idle = 0; idle < gap; idle++) begin
      scramble_handoff();
      advance();
      check_idle(label);
    end

    // Put the gate into a dwell slot, away from the previous one
    run_bank = (run_bank + 1) % 2;
    run_slot = (run_slot + 1 + random_below(3)) % 4;
    for (int n = 0; n < POINTS; n++)
      dwell[run_bank][run_slot * 64 + n] = sample_of(gate, n);
    make_plan(pattern);
    desc = random_desc();
    queue_count = 0;
    queue_phase = 0;
    queue_input = 0;
    queue_square = 0;
    queue_arrival = 0;
    queue_pops = 0;
    queue_last_pop = 0;
    filter_mode = random_below(2);
    filter_phase = random_below(62);
    taken = 0;
    held = 0;
    last_take = 0;
    done_delay = random_below(3);
    done_delay = DONE_DELAY_MIN + done_delay * random_below(8);
    active_seen = 0;
    done = 0;

    // Hand the gate over
    gate_valid = 1;
    gate_bank = run_bank;
    gate_slot = run_slot;
    gate_largest = largest_of(gate);
    gate_desc = desc;
    offset = 0;

    while (!done) begin
      if (offset > 0) begin
        advance();
        scramble_handoff();
        power_done = 0;
      end

      // Reset in the middle of the run
      if (offset == reset_at) begin
        rst_n = 0;
        power_hold = 0;
        power_hold_next = 0;
        #(CLK_PERIOD / 4.0);
        if (fft_idle !== 1'b1 || power_active !== 1'b0 || power_valid !== 1'b0 || dwell_read_enable !== 1'b0)
          fail($sformatf("%s: outputs not cleared by rst_n", label));
        advance();
        advance();
        check_idle({label, ", in reset"});
        #(CLK_PERIOD / 4.0);
        rst_n = 1;
        advance();
        check_idle({label, ", after reset"});
        $display("[%0d] %s: reset in cycle %0d, %0d pairs taken, %0d held cycles, engine idle",
                 cycle, label, reset_at, taken, held);
        runs++;
        return;
      end

      // Busy from the cycle after the handoff
      if (offset > 0 && fft_idle !== 1'b0)
        fail($sformatf("%s: fft_idle %b in cycle %0d", label, fft_idle, offset));

      // Dwell reads: x[b] then x[b + 32], one per cycle
      if (offset >= FIRST_DWELL_READ && offset <= LAST_DWELL_READ) begin
        int n;
        n = (offset - FIRST_DWELL_READ) / 2 + ((offset - FIRST_DWELL_READ) % 2) * 32;
        if (dwell_read_enable !== 1'b1 || dwell_read_bank !== run_bank[0]
            || dwell_read_address !== 8'(run_slot * 64 + n))
          fail($sformatf("%s: cycle %0d reads %b bank %b address %0d, not bank %0d address %0d",
                         label, offset, dwell_read_enable, dwell_read_bank, dwell_read_address,
                         run_bank, run_slot * 64 + n));
      end else if (dwell_read_enable !== 1'b0) begin
        fail($sformatf("%s: dwell read in cycle %0d", label, offset));
      end

      // power_active from the last stage on
      if (power_active === 1'b1 && !active_seen) begin
        active_seen = 1;
        if (offset != LAST_STAGE_FIRST_READ)
          fail($sformatf("%s: power_active rises in cycle %0d, not %0d", label, offset, LAST_STAGE_FIRST_READ));
      end
      if (power_active !== 1'b1 && active_seen)
        fail($sformatf("%s: power_active falls before power_done", label));
      if (power_valid === 1'b1 && power_active !== 1'b1)
        fail($sformatf("%s: power_valid without power_active in cycle %0d", label, offset));
      if (power_valid === 1'bx || power_active === 1'bx)
        fail($sformatf("%s: unknown power_valid or power_active in cycle %0d", label, offset));

      // Note the holds that the stimulus reached
      if (power_hold) begin
        held++;
        held_total++;
        hold_run++;
        if (hold_run > longest_hold)
          longest_hold = hold_run;
        if (power_valid && taken == 0)
          seen_first_held++;
        if (power_valid && taken == PAIRS - 1)
          seen_last_held++;
        if (!power_valid && taken == 0)
          seen_held_before_output++;
        if (taken == PAIRS)
          seen_held_after_last++;
        if (!hold_before && hold_two_before)
          seen_back_to_back++;
      end else begin
        hold_run = 0;
      end
      hold_two_before = hold_before;
      hold_before = power_hold;

      // Check every butterfly that the power unit takes
      take = power_valid === 1'b1 && power_active === 1'b1 && !power_hold;
      if (take) begin
        if (taken >= PAIRS) begin
          fail($sformatf("%s: pair %0d after the last one", label, taken));
        end else begin
          butterfly = butterfly_of(taken);
          k = bit_reverse(2 * butterfly);
          expected_upper = bin_of(gate, k);
          expected_lower = bin_of(gate, k + 32);
          if (power_upper !== expected_upper || power_lower !== expected_lower)
            fail($sformatf("%s: pair %0d (bins %0d, %0d) is %h %h, the model gives %h %h",
                           label, taken, k, k + 32, power_upper, power_lower, expected_upper, expected_lower));
          if (pattern == HOLD_NONE) begin
            reference[gate][taken] = {power_upper, power_lower};
          end else if (!reference_valid[gate]) begin
            fail($sformatf("%s: no run without hold to compare with", label));
          end else if ({power_upper, power_lower} !== reference[gate][taken]) begin
            fail($sformatf("%s: pair %0d (bins %0d, %0d) is %h %h, without hold %h %h",
                           label, taken, k, k + 32, power_upper, power_lower,
                           reference[gate][taken][63:32], reference[gate][taken][31:0]));
          end
          if (offset != FIRST_OUTPUT + taken + held)
            fail($sformatf("%s: pair %0d in cycle %0d, not %0d", label, taken, offset, FIRST_OUTPUT + taken + held));
          if (power_exponent !== exponent_of(gate))
            fail($sformatf("%s: exponent %0d, the model gives %0d", label, power_exponent, exponent_of(gate)));
          if (power_desc !== desc)
            fail($sformatf("%s: power_desc %h, not %h", label, power_desc, desc));
          pairs_checked++;
        end
        taken++;
        last_take = offset;
      end

      // Drive the hold and power_done
      // The hold is raised only while power_active is 1, because the power unit's queue fills
      // with last-stage butterflies alone and a hold in an earlier stage is outside the design.
      if (pattern == HOLD_QUEUE) begin
        queue_arrive = queue_arrival && power_active === 1'b1 && !power_hold;
        queue_accept = queue_count >= 2 && !filter_reads(offset);
        queue_pop = queue_accept && queue_phase;
        queue_next = queue_count + queue_arrive - 2 * queue_pop;
        power_hold_next = queue_next == 4 && power_active === 1'b1;
        if (queue_pop) begin
          queue_pops++;
          queue_last_pop = offset;
        end
        if (queue_accept)
          queue_phase = !queue_phase;
        if (power_active === 1'b1 && !power_hold) begin
          queue_arrival = queue_square;
          queue_square = queue_input;
          queue_input = power_valid === 1'b1;
        end
        queue_count = queue_next;
        done = queue_pops == PAIRS / 2 && offset == queue_last_pop + 2;
      end else begin
        power_hold_next = hold_plan[offset + 1] && power_active === 1'b1;
        done = taken >= PAIRS && offset >= last_take + done_delay && offset > plan_end && !power_hold;
      end
      power_done = done;
      if (done && power_hold_next)
        fail($sformatf("%s: testbench raised the hold with power_done", label));

      offset++;
      if (offset > RUN_LIMIT + held) begin
        fail($sformatf("%s: no power_done after %0d cycles, %0d pairs taken", label, offset, taken));
        finish_run();
      end
    end

    if (taken != PAIRS)
      fail($sformatf("%s: %0d pairs, not %0d", label, taken, PAIRS));
    if (power_exponent !== exponent_of(gate) || power_desc !== desc)
      fail($sformatf("%s: exponent %0d and descriptor %h at power_done", label, power_exponent, power_desc));
    if (pattern == HOLD_NONE && taken == PAIRS)
      reference_valid[gate] = 1;

    // Idle from the cycle after power_done
    advance();
    scramble_handoff();
    power_done = 0;
    check_idle({label, ", after power_done"});
    runs++;
  endtask

  // Sequence of runs
  initial begin
    int pattern;
    rst_n = 0;
    power_hold = 0;
    power_hold_next = 0;
    power_done = 0;
    scramble_handoff();
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state ^ 32'h9e37_79b9;
    for (int gate = 0; gate < MAX_GATES; gate++)
      reference_valid[gate] = 0;
    load_vectors();

    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    advance();
    check_idle("after reset");

    // Every gate without hold, then with three hold patterns in turn
    for (int gate = 0; gate < gate_count; gate++) begin
      int held_before;
      held_before = held_total;
      run_gate(gate, HOLD_NONE, random_below(4), -1);
      for (int turn = 0; turn < 3; turn++) begin
        pattern = 1 + (3 * gate + turn) % (PATTERNS - 1);
        run_gate(gate, pattern, random_below(3) == 0 ? random_below(4) : 0, -1);
      end
      $display("[%0d] gate %0d: exponent %0d, %0d held cycles, %0d failures so far",
               cycle, gate, exponent_of(gate), held_total - held_before, errors);
    end

    // Back-to-back gates with random and queue holds
    for (int run = 0; run < gate_count; run++) begin
      int gate;
      gate = random_below(gate_count);
      pattern = HOLD_RANDOM + random_below(2);
      run_gate(gate, pattern, 0, -1);
    end
    $display("[%0d] %0d back-to-back runs with random and queue holds", cycle, gate_count);

    // Reset during a long hold, then the same gate again
    run_gate(gate_count - 1, HOLD_LONG, 0, FIRST_OUTPUT + 20);
    run_gate(gate_count - 1, HOLD_LONG, 0, -1);
    run_gate(gate_count - 1, HOLD_QUEUE, 0, -1);

    // The engine stays idle
    repeat (20) begin
      scramble_handoff();
      advance();
      check_idle("end of run");
    end

    // Show what the holds reached
    $display("holds: first butterfly held %0d, last butterfly held %0d, before the first output %0d, after the last %0d",
             seen_first_held, seen_last_held, seen_held_before_output, seen_held_after_last);
    $display("holds: %0d back-to-back, longest %0d cycles", seen_back_to_back, longest_hold);
    if (seen_first_held == 0 || seen_last_held == 0 || seen_held_before_output == 0 || seen_held_after_last == 0
        || seen_back_to_back == 0 || longest_hold < 32)
      fail("the hold patterns missed a case");
    finish_run();
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 200000);
    fail("watchdog: the run did not finish in 200000 cycles");
    finish_run();
  end

endmodule
