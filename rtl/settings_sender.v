// Settings handshake, pclk side

module settings_sender (
  input  wire        pclk,
  input  wire        presetn,

  input  wire        send_pending,
  input  wire [5:0]  send_index,
  input  wire [15:0] send_data,
  input  wire        send_start,
  input  wire        send_end,
  output wire        send_taken,
  output wire        busy,

  output reg         request,
  input  wire        acknowledge,
  output reg  [5:0]  word_index,
  output reg  [15:0] word_data,
  output reg         word_start,
  output reg         word_end
);

  wire acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (presetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  reg running;

  assign send_taken = running & send_pending & ~request & ~acknowledge_sync;
  assign busy       = request | acknowledge_sync;

  // Run the four-phase request
  // running is 0 in reset and in the first cycle after it, so the held word never loads while
  // presetn holds the request and the synchronized acknowledge at 0.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      running <= 1'b0;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      request <= request ? ~acknowledge_sync : send_taken;
    end
  end

  // Load the held word
  // These flops have no reset, so that presetn cannot change a word that the clk side may be
  // reading. They load only out of reset while request and acknowledge are both low, and the
  // minimum length of presetn lets the clk side see the request low before the release.
  always @(posedge pclk) begin
    if (send_taken) begin
      word_index <= send_index;
      word_data  <= send_data;
      word_start <= send_start;
      word_end   <= send_end;
    end
  end

endmodule
