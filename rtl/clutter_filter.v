// Clutter filter

module clutter_filter #(
  parameter FIT_LANES = 2
) (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              scan_en,
  input  wire                              spec_gate_valid,
  input  wire [2:0]                        spec_gate_slot,
  input  wire [3:0]                        spec_gate_exponent,
  input  wire [50:0]                       spec_gate_desc,
  input  wire [5:0]                        spec_gate_peak,
  input  wire [37:0]                       spec_gate_outside_sum,
  output reg                               spec_read_enable,
  output reg  [2:0]                        spec_read_slot,
  output reg  [4:0]                        spec_read_group,
  input  wire [(FIT_LANES > 2 ? 4 : 2)*32-1:0] spec_read_data,
  output reg  [10:0]                       filter_backlog,
  input  wire                              moment_ready,
  output reg                               filt_start,
  output wire [12:0]                       filt_desc,
  output wire [3:0]                        filt_exponent,
  output wire [FIT_LANES-1:0]              filt_valid,
  output wire [6*FIT_LANES-1:0]            filt_bin,
  output wire [32*FIT_LANES-1:0]           filt_value,
  output reg                               filt_end,
  output reg  [37:0]                       filt_clutter
);

  // Earliest solve step that may start the next pass. Notch slot j is written
  // in step FILL_START + 6 + j and read by the pass at position 49 + j or later.
  function integer prestart_step;
    input integer lanes;
    input integer fill_start;
    integer slot;
    integer earliest;
    begin
      prestart_step = 2;
      for (slot = 0; slot < 15; slot = slot + 1) begin
        earliest = fill_start + 7 + slot - 5 - (49 + slot) / lanes;
        if (earliest > prestart_step) begin
          prestart_step = earliest;
        end
      end
    end
  endfunction

  localparam SPEC_BANKS    = (FIT_LANES > 2) ? 4 : 2;
  localparam GROUPS        = 64 / SPEC_BANKS;
  localparam GROUP_OFFSET  = 8 / SPEC_BANKS;
  localparam BUFFER_BINS   = 2 * SPEC_BANKS;
  localparam LANE_CYCLES   = (64 + FIT_LANES - 1) / FIT_LANES;
  localparam LANE_FIRST    = 4;
  localparam PASS_DONE     = LANE_CYCLES + 9;
  localparam FILL_START    = 37;
  localparam FILLS_READY   = FILL_START + 21;
  localparam DECIDE        = FILLS_READY + 3;
  localparam PRESTART      = prestart_step(FIT_LANES, FILL_START);
  localparam STREAM_CYCLES = (15 + FIT_LANES - 1) / FIT_LANES;
  localparam PERIOD        = PRESTART + 1 + PASS_DONE;
  localparam GATE_CYCLES   = 1 + PASS_DONE + DECIDE + 2 + STREAM_CYCLES;

  // Unit clock
  wire gated_clk;
  reg  gate_active;
  reg  [1:0] queue_count;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_active | (queue_count != 2'd0) | spec_gate_valid | filt_end),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Pending gate queue
  reg  [101:0] queue_entry [0:1];
  wire [101:0] queue_in = {spec_gate_slot, spec_gate_exponent, spec_gate_desc, spec_gate_peak, spec_gate_outside_sum};
  wire         pop;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_entry[0] <= 102'd0;
      queue_entry[1] <= 102'd0;
    end else begin
      if (pop) begin
        queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : queue_in;
        if (queue_count == 2'd2 && spec_gate_valid) begin
          queue_entry[1] <= queue_in;
        end
      end else if (spec_gate_valid) begin
        if (queue_count == 2'd0) begin
          queue_entry[0] <= queue_in;
        end else begin
          queue_entry[1] <= queue_in;
        end
      end
      queue_count <= queue_count + {1'b0, spec_gate_valid & (queue_count != 2'd2)} - {1'b0, pop};
    end
  end

  // Gate in progress
  reg [2:0]  gate_slot;
  reg [3:0]  gate_exponent;
  reg [12:0] gate_tag_range;
  reg [2:0]  notch_half_width;
  reg [15:0] signal_threshold;
  reg [15:0] settle_threshold;
  reg [2:0]  iteration_cap;
  reg [5:0]  peak;
  reg [37:0] outside_sum;

  function [2:0] cap_limited;
    input [2:0] cap;
    begin
      if (cap == 3'd0) begin
        cap_limited = 3'd1;
      end else if (cap > 3'd4) begin
        cap_limited = 3'd4;
      end else begin
        cap_limited = cap;
      end
    end
  endfunction

  function [10:0] gate_cost;
    input [2:0] cap;
    begin
      gate_cost = GATE_CYCLES - 1 + (cap_limited(cap) - 1) * PERIOD;
    end
  endfunction

  wire [2:0] queue_cap_limited = cap_limited(queue_entry[0][46:44]);

  assign pop = ~gate_active & (queue_count != 2'd0) & moment_ready;
  assign filt_desc = gate_tag_range;
  assign filt_exponent = gate_exponent;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_slot <= 3'd0;
      gate_exponent <= 4'd0;
      gate_tag_range <= 13'd0;
      notch_half_width <= 3'd0;
      signal_threshold <= 16'd0;
      settle_threshold <= 16'd0;
      iteration_cap <= 3'd1;
      peak <= 6'd0;
      outside_sum <= 38'd0;
    end else if (pop) begin
      gate_slot <= queue_entry[0][101:99];
      gate_exponent <= queue_entry[0][98:95];
      gate_tag_range <= queue_entry[0][94:82];
      notch_half_width <= queue_entry[0][81:79];
      signal_threshold <= queue_entry[0][78:63];
      settle_threshold <= queue_entry[0][62:47];
      iteration_cap <= queue_cap_limited;
      peak <= queue_entry[0][43:38];
      outside_sum <= queue_entry[0][37:0];
    end
  end

  // Pass and solve sequencing
  reg       pass_active;
  reg       pass_first;
  reg [6:0] pass_time;
  reg       solve_active;
  reg [6:0] sigma;
  reg [2:0] iteration;
  reg       degenerate;
  reg       stream_active;
  reg [3:0] stream_count;
  reg       flush;
  reg       settled;

  wire pass_finish = pass_active & (pass_time == PASS_DONE);
  wire prestart    = solve_active & (sigma == PRESTART) & (iteration != iteration_cap) & ~degenerate;
  wire launch      = pop | prestart;
  wire decide      = solve_active & (sigma == DECIDE);
  wire stop        = degenerate | (iteration == iteration_cap) | settled;
  wire stream_end  = stream_active & (stream_count == STREAM_CYCLES);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_active <= 1'b0;
      pass_active <= 1'b0;
      pass_first <= 1'b0;
      pass_time <= 7'd0;
      solve_active <= 1'b0;
      sigma <= 7'd0;
      iteration <= 3'd1;
      stream_active <= 1'b0;
      stream_count <= 4'd0;
      flush <= 1'b0;
    end else begin
      flush <= decide & stop;

      if (pop) begin
        gate_active <= 1'b1;
        iteration <= 3'd1;
      end else if (stream_end) begin
        gate_active <= 1'b0;
      end

      if (launch) begin
        pass_active <= 1'b1;
        pass_first <= pop;
        pass_time <= 7'd0;
      end else if (pass_finish | (decide & stop)) begin
        pass_active <= 1'b0;
      end else if (pass_active) begin
        pass_time <= pass_time + 7'd1;
      end

      if (pass_finish) begin
        solve_active <= 1'b1;
        sigma <= 7'd1;
      end else if (decide) begin
        solve_active <= 1'b0;
        if (!stop) begin
          iteration <= iteration + 3'd1;
        end
      end else if (solve_active) begin
        sigma <= sigma + 7'd1;
      end

      if (decide & stop) begin
        stream_active <= 1'b1;
        stream_count <= 4'd0;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end else if (stream_active) begin
        stream_count <= stream_count + 4'd1;
      end
    end
  end

  // Read schedule
  reg               [4:0] read_count;
  reg  signed       [4:0] read_balance;
  reg                     read_half;
  reg               [2:0] return_valid;
  reg               [2:0] return_half;
  wire                    read_next = pass_active & ~pass_finish & (read_balance >= 0) & (read_count != GROUPS[4:0]);
  wire              [4:0] read_group_next = read_count + GROUP_OFFSET[4:0];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_read_enable <= 1'b0;
      spec_read_slot <= 3'd0;
      spec_read_group <= 5'd0;
      read_count <= 5'd0;
      read_balance <= 5'sd0;
      read_half <= 1'b0;
      return_valid <= 3'd0;
      return_half <= 3'd0;
    end else begin
      if (launch) begin
        spec_read_enable <= 1'b1;
        spec_read_slot <= pop ? queue_entry[0][101:99] : gate_slot;
        spec_read_group <= GROUP_OFFSET[4:0];
        read_half <= 1'b0;
        read_count <= 5'd1;
        read_balance <= 2 * FIT_LANES - 1 - SPEC_BANKS;
      end else if (read_next & ~(decide & stop)) begin
        spec_read_enable <= 1'b1;
        spec_read_group <= read_group_next & (GROUPS[4:0] - 5'd1);
        read_half <= read_count[0];
        read_count <= read_count + 5'd1;
        read_balance <= read_balance + FIT_LANES - SPEC_BANKS;
      end else begin
        spec_read_enable <= 1'b0;
        read_balance <= read_balance + FIT_LANES;
      end
      return_valid <= {return_valid[1:0], spec_read_enable & ~(decide & stop)};
      return_half <= {return_half[1:0], read_half};
      if (decide & stop) begin
        return_valid <= 3'd0;
      end
    end
  end

  // Capture the returned groups
  reg [32*BUFFER_BINS-1:0] buffer;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= {(32 * BUFFER_BINS){1'b0}};
    end else if (return_valid[2]) begin
      if (return_half[2]) begin
        buffer[32*BUFFER_BINS-1:32*SPEC_BANKS] <= spec_read_data;
      end else begin
        buffer[32*SPEC_BANKS-1:0] <= spec_read_data;
      end
    end
  end

  // Notch fills
  reg  [31:0] fill [0:14];
  wire        fill_write;
  wire [3:0]  fill_index;
  wire [31:0] fill_value;
  reg  [35:0] fill_sum;
  wire [3:0]  notch_last = {notch_half_width, 1'b0};
  integer     fill_slot;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (fill_slot = 0; fill_slot < 15; fill_slot = fill_slot + 1) begin
        fill[fill_slot] <= 32'd0;
      end
      fill_sum <= 36'd0;
    end else begin
      if (solve_active & (sigma == FILL_START)) begin
        fill_sum <= 36'd0;
      end else if (fill_write & (fill_index <= notch_last)) begin
        fill_sum <= fill_sum + {4'd0, fill_value};
      end
      if (fill_write) begin
        fill[fill_index] <= fill_value;
      end
    end
  end

  // Lane input stage
  wire        lane_window = pass_active & (pass_time >= LANE_FIRST) & (pass_time < LANE_FIRST + LANE_CYCLES);
  reg  [6:0]  position;
  wire [6:0]  position_next = launch ? 7'd0 : (lane_window ? position + FIT_LANES[6:0] : position);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
    end else begin
      position <= position_next;
    end
  end

  // notch settings of the next cycle
  wire [2:0]  notch_half_width_next = pop ? queue_entry[0][81:79] : notch_half_width;
  wire [3:0]  notch_last_next = {notch_half_width_next, 1'b0};
  wire        pass_first_next = launch ? pop : pass_first;

  reg  [FIT_LANES-1:0]    lane_valid;
  reg  [FIT_LANES-1:0]    lane_excluded;
  reg  [FIT_LANES-1:0]    out_valid;
  reg  [6*FIT_LANES-1:0]  lane_bin;
  reg  [32*FIT_LANES-1:0] lane_value;

  assign filt_valid = out_valid;
  assign filt_bin = lane_bin;
  assign filt_value = lane_value;

  wire [FIT_LANES-1:0]    level_valid;
  wire [16*FIT_LANES-1:0] level;
  wire [6*FIT_LANES-1:0]  level_bin;
  wire [7*FIT_LANES-1:0]  lane_count;
  wire [11*FIT_LANES-1:0] lane_u1;
  wire [15*FIT_LANES-1:0] lane_u2;
  wire [20*FIT_LANES-1:0] lane_u3;
  wire [24*FIT_LANES-1:0] lane_u4;
  wire [22*FIT_LANES-1:0] lane_l0;
  wire [27*FIT_LANES-1:0] lane_l1;
  wire [31*FIT_LANES-1:0] lane_l2;
  wire [38*FIT_LANES-1:0] lane_noise_sum;
  wire [7*FIT_LANES-1:0]  lane_noise_count;

  reg  [16:0] threshold;
  reg  [15:0] floor_log;

  genvar lane;
  generate
    for (lane = 0; lane < FIT_LANES; lane = lane + 1) begin : g_lane
      wire [6:0]  pass_position = position + lane;
      wire [5:0]  bin           = pass_position[5:0] + 6'd8;
      wire [31:0] spectrum_value = buffer[32*(pass_position % BUFFER_BINS) +: 32];
      wire [5:0]  stream_slot   = stream_count * FIT_LANES + lane;
      wire [5:0]  stream_bin    = stream_slot - {3'd0, notch_half_width};

      // Decode the notch test and the fill select one cycle ahead, from the
      // next position and settings, to keep the offset adder and the compare
      // out of the paths into the lane registers. The reset values are the
      // decode of the reset position.
      wire [6:0]  next_position = position_next + lane;
      wire [5:0]  next_offset   = next_position[5:0] + 6'd8 + {3'd0, notch_half_width_next};
      wire        next_in_notch = (next_offset <= {2'd0, notch_last_next});
      wire        next_fill     = next_in_notch & ~pass_first_next;
      reg         in_notch;
      reg         use_fill;
      reg  [14:0] fill_select;

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          in_notch <= 1'b0;
          use_fill <= 1'b0;
          fill_select <= 15'd0;
        end else begin
          in_notch <= next_in_notch;
          use_fill <= next_fill;
          fill_select <= next_fill ? (15'd1 << next_offset[3:0]) : 15'd0;
        end
      end

      // select the fill value, one-hot
      reg  [31:0] fill_pick;
      integer     slot;

      always @(*) begin
        fill_pick = 32'd0;
        for (slot = 0; slot < 15; slot = slot + 1) begin
          fill_pick = fill_pick | (fill[slot] & {32{fill_select[slot]}});
        end
      end

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_valid[lane] <= 1'b0;
          lane_excluded[lane] <= 1'b0;
          out_valid[lane] <= 1'b0;
          lane_bin[6*lane +: 6] <= 6'd0;
          lane_value[32*lane +: 32] <= 32'd0;
        end else if (stream_active & ~stream_end) begin
          lane_valid[lane] <= 1'b0;
          lane_excluded[lane] <= 1'b0;
          out_valid[lane] <= (stream_slot <= {2'd0, notch_last});
          lane_bin[6*lane +: 6] <= stream_bin;
          lane_value[32*lane +: 32] <= fill[stream_slot[3:0]];
        end else begin
          lane_valid[lane] <= lane_window & ~pass_position[6] & ~(decide & stop);
          lane_excluded[lane] <= in_notch & pass_first;
          out_valid[lane] <= lane_window & ~pass_position[6] & ~in_notch & pass_first;
          lane_bin[6*lane +: 6] <= bin;
          lane_value[32*lane +: 32] <= use_fill ? fill_pick : spectrum_value;
        end
      end

      filter_lane u_lane (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .clear       (pass_active & (pass_time == 7'd0)),
        .in_valid    (lane_valid[lane]),
        .in_excluded (lane_excluded[lane]),
        .in_value    (lane_value[32*lane +: 32]),
        .in_bin      (lane_bin[6*lane +: 6]),
        .peak        (peak),
        .threshold   (threshold),
        .level_valid (level_valid[lane]),
        .level       (level[16*lane +: 16]),
        .level_bin   (level_bin[6*lane +: 6]),
        .count       (lane_count[7*lane +: 7]),
        .sum_u1      (lane_u1[11*lane +: 11]),
        .sum_u2      (lane_u2[15*lane +: 15]),
        .sum_u3      (lane_u3[20*lane +: 20]),
        .sum_u4      (lane_u4[24*lane +: 24]),
        .sum_l0      (lane_l0[22*lane +: 22]),
        .sum_l1      (lane_l1[27*lane +: 27]),
        .sum_l2      (lane_l2[31*lane +: 31]),
        .noise_sum   (lane_noise_sum[38*lane +: 38]),
        .noise_count (lane_noise_count[7*lane +: 7])
      );
    end
  endgenerate

  // Notch power of the first pass and the peak level
  reg [35:0] notch_sum;
  reg [15:0] peak_log;
  reg [35:0] notch_add;
  reg [15:0] peak_pick;
  reg        peak_seen;
  integer    lane_index;

  always @(*) begin
    notch_add = 36'd0;
    peak_pick = peak_log;
    peak_seen = 1'b0;
    for (lane_index = 0; lane_index < FIT_LANES; lane_index = lane_index + 1) begin
      if (lane_valid[lane_index] & lane_excluded[lane_index]) begin
        notch_add = notch_add + {4'd0, lane_value[32*lane_index +: 32]};
      end
      if (level_valid[lane_index] & (level_bin[6*lane_index +: 6] == peak)) begin
        peak_pick = level[16*lane_index +: 16];
        peak_seen = 1'b1;
      end
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_sum <= 36'd0;
      peak_log <= 16'd0;
    end else begin
      if (pop) begin
        notch_sum <= 36'd0;
      end else if (pass_first) begin
        notch_sum <= notch_sum + notch_add;
      end
      if (pass_first & peak_seen) begin
        peak_log <= peak_pick;
      end
    end
  end

  // Sum the lanes
  reg  [6:0]  total_count;
  reg  [10:0] total_u1;
  reg  [14:0] total_u2;
  reg  [19:0] total_u3;
  reg  [23:0] total_u4;
  reg  [21:0] total_l0;
  reg  [26:0] total_l1;
  reg  [30:0] total_l2;

  reg  [6:0]  lanes_count;
  reg  [10:0] lanes_u1;
  reg  [14:0] lanes_u2;
  reg  [19:0] lanes_u3;
  reg  [23:0] lanes_u4;
  reg  [21:0] lanes_l0;
  reg  [26:0] lanes_l1;
  reg  [30:0] lanes_l2;
  reg  [37:0] lanes_noise_sum;
  reg  [6:0]  lanes_noise_count;

  always @(*) begin
    lanes_count = 7'd0;
    lanes_u1 = 11'd0;
    lanes_u2 = 15'd0;
    lanes_u3 = 20'd0;
    lanes_u4 = 24'd0;
    lanes_l0 = 22'd0;
    lanes_l1 = 27'd0;
    lanes_l2 = 31'd0;
    lanes_noise_sum = 38'd0;
    lanes_noise_count = 7'd0;
    for (lane_index = 0; lane_index < FIT_LANES; lane_index = lane_index + 1) begin
      lanes_count = lanes_count + lane_count[7*lane_index +: 7];
      lanes_u1 = lanes_u1 + lane_u1[11*lane_index +: 11];
      lanes_u2 = lanes_u2 + lane_u2[15*lane_index +: 15];
      lanes_u3 = lanes_u3 + lane_u3[20*lane_index +: 20];
      lanes_u4 = lanes_u4 + lane_u4[24*lane_index +: 24];
      lanes_l0 = lanes_l0 + lane_l0[22*lane_index +: 22];
      lanes_l1 = lanes_l1 + lane_l1[27*lane_index +: 27];
      lanes_l2 = lanes_l2 + lane_l2[31*lane_index +: 31];
      lanes_noise_sum = lanes_noise_sum + lane_noise_sum[38*lane_index +: 38];
      lanes_noise_count = lanes_noise_count + lane_noise_count[7*lane_index +: 7];
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_count <= 7'd0;
      total_u1 <= 11'd0;
      total_u2 <= 15'd0;
      total_u3 <= 20'd0;
      total_u4 <= 24'd0;
      total_l0 <= 22'd0;
      total_l1 <= 27'd0;
      total_l2 <= 31'd0;
    end else if (pass_finish) begin
      total_count <= lanes_count;
      total_u1 <= lanes_u1;
      total_u2 <= lanes_u2;
      total_u3 <= lanes_u3;
      total_u4 <= lanes_u4;
      total_l0 <= lanes_l0;
      total_l1 <= lanes_l1;
      total_l2 <= lanes_l2;
    end
  end

  // Logarithms of the noise, the outside sum and the power estimate
  reg  [37:0] sum_value;
  reg  [6:0]  count_value;
  wire [16:0] sum_log;
  wire [16:0] count_log;
  wire        noise_step    = solve_active & (sigma == 7'd1);
  wire [5:0]  outside_count = 6'd63 - {2'd0, queue_entry[0][81:79], 1'b0};

  // Load each operand in the cycle before its logarithm starts
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= 38'd0;
      count_value <= 7'd0;
    end else begin
      if (pop) begin
        sum_value <= queue_entry[0][37:0];
        count_value <= {1'b0, outside_count};
      end else if (pass_finish) begin
        sum_value <= lanes_noise_sum;
        count_value <= lanes_noise_count;
      end else if (solve_active & (sigma == FILLS_READY)) begin
        sum_value <= outside_sum + {2'd0, fill_sum};
      end
    end
  end

  log2_unit #(
    .IN_WIDTH  (38),
    .FRAC_BITS (11),
    .OUT_WIDTH (17)
  ) u_sum_log2 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .value  (sum_value),
    .result (sum_log)
  );

  log2_unit #(
    .IN_WIDTH  (7),
    .FRAC_BITS (11),
    .OUT_WIDTH (17)
  ) u_count_log2 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .value  (count_value),
    .result (count_log)
  );

  // Noise floor and threshold
  wire signed [17:0] floor_difference = {1'b0, sum_log} - {1'b0, count_log};
  wire        [15:0] floor_clamped    = floor_difference[17] ? 16'd0 : (floor_difference[16] ? 16'hffff : floor_difference[15:0]);
  wire               floor_first      = pass_active & pass_first & (pass_time == 7'd2);
  wire               floor_update     = solve_active & (sigma == 7'd3) & (count_value != 7'd0);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_log <= 16'd0;
      threshold <= 17'd0;
      degenerate <= 1'b0;
    end else begin
      if (floor_first | floor_update) begin
        floor_log <= floor_clamped;
      end
      threshold <= {1'b0, floor_log} + {1'b0, signal_threshold};
      if (noise_step) begin
        degenerate <= (total_count < 7'd3);
      end
    end
  end

  // Solve and fill
  wire signed [31:0] coefficient_a;
  wire signed [31:0] coefficient_b;
  wire signed [31:0] coefficient_c;

  filter_solver u_solver (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .prepare       (pass_finish),
    .start         (noise_step),
    .count         (total_count),
    .sum_u1        (total_u1),
    .sum_u2        (total_u2),
    .sum_u3        (total_u3),
    .sum_u4        (total_u4),
    .sum_l0        (total_l0),
    .sum_l1        (total_l1),
    .sum_l2        (total_l2),
    .coefficient_a (coefficient_a),
    .coefficient_b (coefficient_b),
    .coefficient_c (coefficient_c)
  );

  filter_fill u_fill (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (solve_active & (sigma == FILL_START)),
    .degenerate       (degenerate),
    .notch_half_width (notch_half_width),
    .peak             (peak),
    .peak_log         (peak_log),
    .floor_log        (floor_log),
    .coefficient_a    (coefficient_a),
    .coefficient_b    (coefficient_b),
    .coefficient_c    (coefficient_c),
    .fill_write       (fill_write),
    .fill_index       (fill_index),
    .fill_value       (fill_value)
  );

  // Settle test on the power estimate
  reg  [16:0] power_log_previous;
  wire signed [17:0] power_change = {1'b0, sum_log} - {1'b0, power_log_previous};
  wire        [17:0] power_change_size = power_change[17] ? -power_change : power_change;

  always @(*) begin
    settled = (iteration != 3'd1) & (power_change_size < {2'd0, settle_threshold});
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_log_previous <= 17'd0;
    end else begin
      if (decide) begin
        power_log_previous <= sum_log;
      end
    end
  end

  // Stream control, end of gate and backlog
  reg  [10:0] remaining;
  wire [36:0] clutter_difference = {1'b0, notch_sum} - {1'b0, fill_sum};
  wire [10:0] queue_cost_0 = gate_cost(queue_entry[0][46:44]) + 11'd2;
  wire [10:0] queue_cost_1 = gate_cost(queue_entry[1][46:44]) + 11'd2;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_start <= 1'b0;
      filt_end <= 1'b0;
      filt_clutter <= 38'd0;
      remaining <= 11'd0;
      filter_backlog <= 11'd0;
    end else begin
      filt_start <= pop;
      filt_end <= stream_end;
      if (stream_end) begin
        filt_clutter <= clutter_difference[36] ? 38'd0 : {2'd0, clutter_difference[35:0]};
      end

      if (pop) begin
        remaining <= gate_cost(queue_entry[0][46:44]);
      end else if (decide & stop) begin
        remaining <= STREAM_CYCLES + 1;
      end else if (remaining != 11'd0) begin
        remaining <= remaining - 11'd1;
      end

      filter_backlog <= remaining
                      + ((queue_count != 2'd0) ? queue_cost_0 : 11'd0)
                      + ((queue_count == 2'd2) ? queue_cost_1 : 11'd0);
    end
  end


endmodule
