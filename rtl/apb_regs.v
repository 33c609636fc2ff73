// APB register file

module apb_regs (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        scan_en,

  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  output wire        send_pending,
  output reg  [5:0]  send_index,
  output wire [15:0] send_data,
  output wire        send_start,
  output wire        send_end,
  input  wire        send_taken,
  input  wire        sender_busy,

  input  wire        status_capture,
  input  wire        status_released,
  input  wire        status_framing_error,
  input  wire        status_ingest_idle,
  input  wire        status_settings_valid,
  input  wire [15:0] status_gate_count,
  input  wire [15:0] status_error_count
);

  // Word indices of the settings transfer
  localparam NOTCH      = 6'd32;
  localparam SIGNAL     = 6'd33;
  localparam SETTLE     = 6'd34;
  localparam CAP        = 6'd35;
  localparam CLEAR      = 6'd36;
  localparam IRQ_ENABLE = 6'd37;
  localparam CONTROL    = 6'd38;

  // Register numbers below 0x100
  localparam REG_CONTROL    = 4'd0;
  localparam REG_STATUS     = 4'd1;
  localparam REG_IRQ_ENABLE = 4'd2;
  localparam REG_NOTCH      = 4'd3;
  localparam REG_SIGNAL     = 4'd4;
  localparam REG_SETTLE     = 4'd5;
  localparam REG_CAP        = 4'd6;
  localparam REG_GATES      = 4'd7;
  localparam REG_ERRORS     = 4'd8;

  // Settings copy
  reg         enable;
  reg         irq_enable;
  reg  [2:0]  notch_half_width;
  reg  [15:0] signal_threshold;
  reg  [15:0] settle_threshold;
  reg  [2:0]  iteration_cap;
  wire [511:0] window;

  // Delivery state
  reg  [38:0] dirty;
  reg  [5:0]  scan;
  reg  [37:0] ahead;
  reg         clear_ahead;
  reg         start_pending;
  reg         set_active;
  reg         set_landing;
  reg         set_applied;
  reg         watching;
  reg         fresh;

  // Status seen from the clk domain
  reg         framing_error;
  reg         ingest_idle;
  reg         settings_valid;
  reg  [15:0] gate_count;
  reg  [15:0] error_count;

  wire gated_clk;

  // Decode the address
  wire       aligned     = (apb_paddr[1:0] == 2'b00);
  wire       is_window   = aligned & (apb_paddr[11:7] == 5'b00010);
  wire       is_low      = aligned & (apb_paddr[11:6] == 6'd0);
  wire [3:0] number      = apb_paddr[5:2];
  wire [4:0] slot        = apb_paddr[6:2];
  wire       mapped      = is_window | (is_low & (number <= REG_ERRORS));
  wire       write_phase = apb_psel & apb_penable & apb_pwrite;

  // Judge the access in every cycle before the one that completes it
  // An access that began in reset is judged again once the register file runs, so its setup
  // phase is never lost.
  wire       decide      = apb_psel & ~(apb_penable & apb_pready);

  // Check a write
  wire coefficient_bad = (apb_pwdata[31:16] != 16'd0) | (apb_pwdata[15] & (apb_pwdata[14:0] != 15'd0));
  wire cap_bad         = (apb_pwdata[2:0] == 3'd0) | (apb_pwdata[2:0] > 3'd4);
  wire window_refused  = coefficient_bad | enable | ~ingest_idle;
  wire write_refused   = ~mapped
                       | (is_low & ((number == REG_GATES) | (number == REG_ERRORS)))
                       | (is_low & (number == REG_CAP) & cap_bad)
                       | (is_window & window_refused);

  // Commit only what was judged and accepted
  wire commit        = write_phase & apb_pready & ~apb_pslverr;
  wire write_control = commit & is_low & (number == REG_CONTROL);
  wire write_status  = commit & is_low & (number == REG_STATUS) & apb_pwdata[0];
  wire write_irq     = commit & is_low & (number == REG_IRQ_ENABLE);
  wire write_notch   = commit & is_low & (number == REG_NOTCH);
  wire write_signal  = commit & is_low & (number == REG_SIGNAL);
  wire write_settle  = commit & is_low & (number == REG_SETTLE);
  wire write_cap     = commit & is_low & (number == REG_CAP);
  wire write_window  = commit & is_window;

  // Mark written registers for delivery
  reg [38:0] written;

  always @* begin
    written             = 39'd0;
    written[{1'b0, slot}] = write_window;
    written[NOTCH]      = write_notch;
    written[SIGNAL]     = write_signal;
    written[SETTLE]     = write_settle;
    written[CAP]        = write_cap;
    written[CLEAR]      = write_status;
    written[IRQ_ENABLE] = write_irq;
    written[CONTROL]    = write_control;
  end

  // Gate the copy clock
  // The clock also runs in reset, so that the copy takes its reset values in a simulation that
  // starts with the reset already low and never sees its falling edge.
  clock_gate u_clock_gate (
    .clk       (pclk),
    .enable    (write_phase | ~presetn),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Hold the register copy
  always @(posedge gated_clk or negedge presetn) begin
    if (!presetn) begin
      enable           <= 1'b0;
      irq_enable       <= 1'b0;
      notch_half_width <= 3'd2;
      signal_threshold <= 16'h1800;
      settle_threshold <= 16'h0080;
      iteration_cap    <= 3'd4;
    end else begin
      if (write_control) begin
        enable <= apb_pwdata[0];
      end
      if (write_irq) begin
        irq_enable <= apb_pwdata[0];
      end
      if (write_notch) begin
        notch_half_width <= apb_pwdata[2:0];
      end
      if (write_signal) begin
        signal_threshold <= apb_pwdata[15:0];
      end
      if (write_settle) begin
        settle_threshold <= apb_pwdata[15:0];
      end
      if (write_cap) begin
        iteration_cap <= apb_pwdata[2:0];
      end
    end
  end

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : coefficient
      reg [15:0] value;

      always @(posedge gated_clk or negedge presetn) begin
        if (!presetn) begin
          value <= 16'h8000;
        end else if (write_window && (slot == n)) begin
          value <= apb_pwdata[15:0];
        end
      end

      assign window[16 * n +: 16] = value;
    end
  endgenerate

  // Pick the next marked word
  // Words 0 to 37 are taken in passes of rising index: the lowest marked word at or above scan,
  // else the lowest marked word, which starts the next pass. A word marked again after it was
  // sent waits for the next pass, so no word waits for more than one pass of the others.
  // IRQ_ENABLE waits while the clear marked before its latest write is unsent, and CONTROL
  // waits until every word marked before its latest write has been sent and then goes first.
  wire [37:0] eligible  = dirty[37:0] & ~{clear_ahead, 37'd0};
  wire [37:0] at_scan   = eligible & ({38{1'b1}} << scan);
  wire [37:0] candidate = (at_scan != 38'd0) ? at_scan : eligible;
  wire        control_ready = dirty[CONTROL] & (ahead == 38'd0);

  integer k;

  always @* begin
    send_index = CONTROL;
    for (k = 37; k >= 0; k = k - 1) begin
      if (candidate[k] & ~control_ready) begin
        send_index = k[5:0];
      end
    end
  end

  reg [15:0] scalar_data;

  always @* begin
    case (send_index)
      NOTCH:      scalar_data = {13'd0, notch_half_width};
      SIGNAL:     scalar_data = signal_threshold;
      SETTLE:     scalar_data = settle_threshold;
      CAP:        scalar_data = {13'd0, iteration_cap};
      IRQ_ENABLE: scalar_data = {15'd0, irq_enable};
      CONTROL:    scalar_data = {15'd0, enable};
      default:    scalar_data = 16'd0;
    endcase
  end

  // A full set ends with CONTROL, which waits for every other word of the set
  assign send_pending = (dirty != 39'd0);
  assign send_data    = send_index[5] ? scalar_data : window[16 * send_index[4:0] +: 16];
  assign send_start   = start_pending;
  assign send_end     = set_active & (send_index == CONTROL);

  // Trust a captured word for framing_error and ingest_idle only while nothing is marked or in
  // transfer
  // The mark of a write shows in the cycle after its access phase, while fresh still holds the
  // state from before the write, so quiet is checked again in the capture cycle.
  wire quiet   = ~send_pending & ~sender_busy;
  wire trusted = status_capture & fresh & quiet;

  // Resend the whole set when the clk domain has lost it
  // Only a status word loaded after the last set was applied can show the loss, whatever else
  // is marked or in transfer.
  wire resend = status_capture & watching & ~status_settings_valid;

  reg [38:0] sent;

  always @* begin
    sent             = 39'd0;
    sent[send_index] = send_taken;
  end

  wire [38:0] marked = (dirty & ~sent) | written;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      dirty         <= {39{1'b1}};
      scan          <= 6'd0;
      ahead         <= {38{1'b1}};
      clear_ahead   <= 1'b1;
      start_pending <= 1'b1;
      set_active    <= 1'b1;
    end else if (resend) begin
      dirty         <= {39{1'b1}};
      scan          <= 6'd0;
      ahead         <= {38{1'b1}};
      clear_ahead   <= 1'b1;
      start_pending <= 1'b1;
      set_active    <= 1'b1;
    end else begin
      dirty <= marked;
      if (send_taken & (send_index != CONTROL)) begin
        scan <= send_index + 6'd1;
      end
      if (write_control) begin
        ahead <= marked[37:0];
      end else begin
        ahead <= ahead & ~sent[37:0];
      end
      if (write_irq) begin
        clear_ahead <= marked[CLEAR];
      end else if (sent[CLEAR]) begin
        clear_ahead <= 1'b0;
      end
      if (send_taken) begin
        start_pending <= 1'b0;
      end
      if (send_taken & send_end) begin
        set_active <= 1'b0;
      end
    end
  end

  // Follow the last word of a set until a status word shows its effect
  // set_landing holds from the take of the last word until its handshake is complete, when the
  // clk domain has applied it. set_applied then waits for a status acknowledge to fall, and every
  // status word captured after that was loaded after the set was applied.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      set_landing <= 1'b0;
      set_applied <= 1'b0;
      watching    <= 1'b0;
    end else if (resend) begin
      set_landing <= 1'b0;
      set_applied <= 1'b0;
      watching    <= 1'b0;
    end else begin
      if (send_taken & send_end) begin
        set_landing <= 1'b1;
      end else if (set_landing & ~sender_busy) begin
        set_landing <= 1'b0;
      end
      if (set_landing & ~sender_busy) begin
        set_applied <= 1'b1;
      end else if (status_released) begin
        set_applied <= 1'b0;
      end
      if (set_applied & status_released) begin
        watching <= 1'b1;
      end
    end
  end

  // Trust status words loaded after every word was delivered
  // A word counts as fresh only when the status handshake has completed once while nothing was
  // queued or in transfer, because the word after that was loaded after the last delivery.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      fresh <= 1'b0;
    end else begin
      fresh <= quiet & (fresh | status_released);
    end
  end

  // Update the status view
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      framing_error  <= 1'b0;
      ingest_idle    <= 1'b0;
      settings_valid <= 1'b0;
      gate_count     <= 16'd0;
      error_count    <= 16'd0;
    end else begin
      if (status_capture) begin
        gate_count  <= status_gate_count;
        error_count <= status_error_count;
      end
      if (status_capture & watching) begin
        settings_valid <= status_settings_valid;
      end
      if (write_status) begin
        framing_error <= 1'b0;
      end else if (trusted) begin
        framing_error <= status_framing_error;
      end
      if (write_control) begin
        ingest_idle <= 1'b0;
      end else if (trusted) begin
        ingest_idle <= status_ingest_idle;
      end
    end
  end

  // Select read data
  reg [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    if (is_window) begin
      read_value = {16'd0, window[16 * slot +: 16]};
    end else if (is_low) begin
      case (number)
        REG_CONTROL:    read_value = {31'd0, enable};
        REG_STATUS:     read_value = {29'd0, settings_valid, ingest_idle, framing_error};
        REG_IRQ_ENABLE: read_value = {31'd0, irq_enable};
        REG_NOTCH:      read_value = {29'd0, notch_half_width};
        REG_SIGNAL:     read_value = {16'd0, signal_threshold};
        REG_SETTLE:     read_value = {16'd0, settle_threshold};
        REG_CAP:        read_value = {29'd0, iteration_cap};
        REG_GATES:      read_value = {16'd0, gate_count};
        REG_ERRORS:     read_value = {16'd0, error_count};
        default:        read_value = 32'd0;
      endcase
    end
  end

  // Answer from flops
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b1;
      apb_pslverr <= decide & (apb_pwrite ? write_refused : ~mapped);
      if (decide & ~apb_pwrite) begin
        apb_prdata <= read_value;
      end
    end
  end

endmodule
