// Power unit, squared magnitude of the last FFT stage

module power_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        power_valid,
  input  wire [31:0] power_upper,
  input  wire [31:0] power_lower,
  input  wire        power_active,
  input  wire [3:0]  power_exponent,
  input  wire [50:0] power_desc,
  output wire        power_hold,
  output wire        power_hold_next,
  output wire        power_done,
  output wire        spec_write_valid,
  input  wire        spec_write_ready,
  output reg  [2:0]  spec_write_slot,
  output wire [5:0]  spec_write_first_bin,
  output wire [31:0] spec_write_first_value,
  output wire [5:0]  spec_write_second_bin,
  output wire [31:0] spec_write_second_value,
  output reg         spec_gate_valid,
  output wire [2:0]  spec_gate_slot,
  output wire [3:0]  spec_gate_exponent,
  output wire [50:0] spec_gate_desc,
  output reg  [5:0]  spec_gate_peak,
  output reg  [37:0] spec_gate_outside_sum
);

  // hold queue of four butterflies, counted on the free clock
  reg  [2:0] queue_count;
  reg        write_phase;
  reg  [3:0] write_pair;
  reg        finish_pending;

  wire accept = spec_write_valid & spec_write_ready;
  wire pop = accept & write_phase;
  reg  arrival_valid;
  wire arrive = arrival_valid & power_active & ~power_hold;
  wire [2:0] queue_next = queue_count + {2'd0, arrive} - {1'b0, pop, 1'b0};

  assign power_hold = (queue_count == 3'd4);
  assign power_hold_next = (queue_next == 3'd4);

  // gated clock, stopped with the FFT datapath
  wire pipeline_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (power_active & ~power_hold),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // square of an unsigned byte, folded: bit j adds 2^(2j) and twice its
  // product with every higher bit
  function [15:0] byte_square;
    input [7:0] value;
    integer j;
    reg [15:0] total;
    begin
      total = 16'd0;
      for (j = 0; j < 8; j = j + 1) begin
        total = total + (value[j] ? ((({8'd0, value} >> (j + 1)) << (2 * j + 2)) | (16'd1 << (2 * j))) : 16'd0);
      end
      byte_square = total;
    end
  endfunction

  // square of a signed byte from u = value ^ sign, as (u + sign)^2
  function [15:0] signed_byte_square;
    input [7:0] value;
    reg [7:0] folded;
    begin
      folded = {1'b0, value[6:0] ^ {7{value[7]}}};
      signed_byte_square = byte_square(folded) + {7'd0, folded & {8{value[7]}}, value[7]};
    end
  endfunction

  // Register the butterfly outputs at this end of their long route. The
  // register stops with the rest of the pipeline during a hold.
  reg        input_valid;
  reg [31:0] upper_input;
  reg [31:0] lower_input;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      upper_input <= 32'd0;
      lower_input <= 32'd0;
    end else begin
      input_valid <= power_valid;
      upper_input <= power_upper;
      lower_input <= power_lower;
    end
  end

  // squares, first stage: byte partial products
  wire signed [7:0] upper_i_high = upper_input[31:24];
  wire signed [7:0] upper_q_high = upper_input[15:8];
  wire signed [7:0] lower_i_high = lower_input[31:24];
  wire signed [7:0] lower_q_high = lower_input[15:8];
  wire [7:0] upper_i_low = upper_input[23:16];
  wire [7:0] upper_q_low = upper_input[7:0];
  wire [7:0] lower_i_low = lower_input[23:16];
  wire [7:0] lower_q_low = lower_input[7:0];

  wire [15:0] upper_i_hh = signed_byte_square(upper_i_high);
  wire [15:0] upper_q_hh = signed_byte_square(upper_q_high);
  wire [15:0] lower_i_hh = signed_byte_square(lower_i_high);
  wire [15:0] lower_q_hh = signed_byte_square(lower_q_high);
  wire signed [16:0] upper_i_hl = upper_i_high * $signed({1'b0, upper_i_low});
  wire signed [16:0] upper_q_hl = upper_q_high * $signed({1'b0, upper_q_low});
  wire signed [16:0] lower_i_hl = lower_i_high * $signed({1'b0, lower_i_low});
  wire signed [16:0] lower_q_hl = lower_q_high * $signed({1'b0, lower_q_low});
  wire [15:0] upper_i_ll = byte_square(upper_i_low);
  wire [15:0] upper_q_ll = byte_square(upper_q_low);
  wire [15:0] lower_i_ll = byte_square(lower_i_low);
  wire [15:0] lower_q_ll = byte_square(lower_q_low);

  // The cross products of I and Q are registered apart and summed in the
  // second stage, which keeps the first stage to one multiplier.
  reg        square_valid;
  reg [15:0] upper_high;
  reg [15:0] lower_high;
  reg [16:0] upper_i_cross;
  reg [16:0] upper_q_cross;
  reg [16:0] lower_i_cross;
  reg [16:0] lower_q_cross;
  reg [16:0] upper_low;
  reg [16:0] lower_low;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      upper_high <= 16'd0;
      lower_high <= 16'd0;
      upper_i_cross <= 17'd0;
      upper_q_cross <= 17'd0;
      lower_i_cross <= 17'd0;
      lower_q_cross <= 17'd0;
      upper_low <= 17'd0;
      lower_low <= 17'd0;
    end else begin
      square_valid <= input_valid;
      upper_high <= upper_i_hh + upper_q_hh;
      lower_high <= lower_i_hh + lower_q_hh;
      upper_i_cross <= upper_i_hl;
      upper_q_cross <= upper_q_hl;
      lower_i_cross <= lower_i_hl;
      lower_q_cross <= lower_q_hl;
      upper_low <= {1'b0, upper_i_ll} + {1'b0, upper_q_ll};
      lower_low <= {1'b0, lower_i_ll} + {1'b0, lower_q_ll};
    end
  end

  // squares, second stage: I*I + Q*Q at full width
  wire [31:0] upper_sum = {upper_high, 16'd0} +
                          {{6{upper_i_cross[16]}}, upper_i_cross, 9'd0} +
                          {{6{upper_q_cross[16]}}, upper_q_cross, 9'd0} +
                          {15'd0, upper_low};
  wire [31:0] lower_sum = {lower_high, 16'd0} +
                          {{6{lower_i_cross[16]}}, lower_i_cross, 9'd0} +
                          {{6{lower_q_cross[16]}}, lower_q_cross, 9'd0} +
                          {15'd0, lower_low};

  // bins of the butterfly and their notch test
  reg  [4:0] square_count;
  wire [4:0] square_bin = {square_count[2], square_count[3], square_count[4], square_count[1], square_count[0]};
  wire [2:0] notch = power_desc[37:35];
  wire       square_upper_outside = (square_bin > {2'd0, notch});
  wire       square_lower_outside = ({2'b01, square_bin} < (7'd64 - {4'd0, notch}));

  reg [31:0] upper_power;
  reg [31:0] lower_power;
  reg [4:0]  upper_bin;
  reg        upper_outside;
  reg        lower_outside;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      square_count <= 5'd0;
      upper_power <= 32'd0;
      lower_power <= 32'd0;
      upper_bin <= 5'd0;
      upper_outside <= 1'b0;
      lower_outside <= 1'b0;
    end else begin
      arrival_valid <= square_valid;
      if (square_valid) begin
        square_count <= square_count + 5'd1;
      end
      upper_power <= upper_sum;
      lower_power <= lower_sum;
      upper_bin <= square_bin;
      upper_outside <= square_upper_outside;
      lower_outside <= square_lower_outside;
    end
  end

  // entry of the next arrival, one-hot and decoded a cycle ahead
  reg  [1:0] queue_tail;
  reg  [3:0] entry_load;
  wire [1:0] tail_next = queue_tail + {1'b0, arrival_valid};

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= 2'd0;
      entry_load <= 4'd0;
    end else begin
      queue_tail <= tail_next;
      entry_load <= square_valid ? (4'd1 << tail_next) : 4'd0;
    end
  end

  // queue entries, written in arrival order
  reg [63:0] entry_0;
  reg [63:0] entry_1;
  reg [63:0] entry_2;
  reg [63:0] entry_3;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_0 <= 64'd0;
      entry_1 <= 64'd0;
      entry_2 <= 64'd0;
      entry_3 <= 64'd0;
    end else begin
      if (entry_load[0]) begin
        entry_0 <= {upper_power, lower_power};
      end
      if (entry_load[1]) begin
        entry_1 <= {upper_power, lower_power};
      end
      if (entry_load[2]) begin
        entry_2 <= {upper_power, lower_power};
      end
      if (entry_load[3]) begin
        entry_3 <= {upper_power, lower_power};
      end
    end
  end

  // write one even-class and one odd-class bin per cycle, upper bins first
  wire [63:0] first_entry = write_pair[0] ? entry_2 : entry_0;
  wire [63:0] second_entry = write_pair[0] ? entry_3 : entry_1;

  assign spec_write_valid = (queue_count >= 3'd2);
  assign spec_write_first_bin = {write_phase, write_pair[1], write_pair[2], write_pair[3], write_pair[0], 1'b0};
  assign spec_write_second_bin = {write_phase, write_pair[1], write_pair[2], write_pair[3], write_pair[0], 1'b1};
  assign spec_write_first_value = write_phase ? first_entry[31:0] : first_entry[63:32];
  assign spec_write_second_value = write_phase ? second_entry[31:0] : second_entry[63:32];

  wire last_write = pop & (write_pair == 4'd15);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      write_phase <= 1'b0;
      write_pair <= 4'd0;
      finish_pending <= 1'b0;
      spec_gate_valid <= 1'b0;
      spec_write_slot <= 3'd0;
    end else begin
      queue_count <= queue_next;
      if (accept) begin
        write_phase <= ~write_phase;
      end
      if (pop) begin
        write_pair <= write_pair + 4'd1;
      end
      finish_pending <= last_write;
      spec_gate_valid <= finish_pending;
      if (spec_gate_valid) begin
        spec_write_slot <= spec_write_slot + 3'd1;
      end
    end
  end

  assign power_done = spec_gate_valid;
  assign spec_gate_slot = spec_write_slot;
  assign spec_gate_exponent = power_exponent;
  assign spec_gate_desc = power_desc;

  // strongest bin of each half of the spectrum
  // Bins below 32 and from 32 up are tracked apart, so every bin meets one
  // compare as it arrives, and the halves are merged before the gate result.
  reg         upper_found;
  reg  [31:0] upper_peak_power;
  reg  [4:0]  upper_peak_bin;
  reg         lower_found;
  reg  [31:0] lower_peak_power;
  reg  [4:0]  lower_peak_bin;

  wire upper_new = upper_outside & (~upper_found | (upper_power > upper_peak_power) |
                                    ((upper_power == upper_peak_power) & (upper_bin < upper_peak_bin)));
  wire lower_new = lower_outside & (~lower_found | (lower_power > lower_peak_power) |
                                    ((lower_power == lower_peak_power) & (upper_bin < lower_peak_bin)));

  // outside sum, both bins at once
  wire [37:0] upper_addend = upper_outside ? {6'd0, upper_power} : 38'd0;
  wire [37:0] lower_addend = lower_outside ? {6'd0, lower_power} : 38'd0;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_found <= 1'b0;
      upper_peak_power <= 32'd0;
      upper_peak_bin <= 5'd0;
      lower_found <= 1'b0;
      lower_peak_power <= 32'd0;
      lower_peak_bin <= 5'd0;
      spec_gate_outside_sum <= 38'd0;
    end else if (spec_gate_valid) begin
      upper_found <= 1'b0;
      upper_peak_power <= 32'd0;
      upper_peak_bin <= 5'd0;
      lower_found <= 1'b0;
      lower_peak_power <= 32'd0;
      lower_peak_bin <= 5'd0;
      spec_gate_outside_sum <= 38'd0;
    end else if (arrival_valid) begin
      spec_gate_outside_sum <= spec_gate_outside_sum + upper_addend + lower_addend;
      if (upper_new) begin
        upper_found <= 1'b1;
        upper_peak_power <= upper_power;
        upper_peak_bin <= upper_bin;
      end
      if (lower_new) begin
        lower_found <= 1'b1;
        lower_peak_power <= lower_power;
        lower_peak_bin <= upper_bin;
      end
    end
  end

  // merge the halves, the lower k wins a tie
  wire upper_peak_wins = upper_found & (~lower_found | (upper_peak_power >= lower_peak_power));

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_gate_peak <= 6'd0;
    end else if (finish_pending) begin
      spec_gate_peak <= upper_peak_wins ? {1'b0, upper_peak_bin} : {1'b1, lower_peak_bin};
    end
  end

endmodule
