// Status handshake, clk side

module status_sender (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        mom_valid,
  input  wire        framing_error,
  input  wire        ingest_idle,
  input  wire        settings_valid,
  input  wire [15:0] error_count,

  output reg         request,
  input  wire        acknowledge,
  output reg         word_framing_error,
  output reg         word_ingest_idle,
  output reg         word_settings_valid,
  output reg  [15:0] word_gate_count,
  output reg  [15:0] word_error_count
);

  wire       acknowledge_sync;
  reg [15:0] gate_count;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  reg running;

  wire load = running & ~request & ~acknowledge_sync;

  // Count moment outputs and run the request
  // running is 0 in reset and in the first cycle after it, so the held word never loads while
  // rst_n holds the request and the synchronized acknowledge at 0.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_count <= 16'd0;
      running    <= 1'b0;
      request    <= 1'b0;
    end else begin
      gate_count <= gate_count + {15'd0, mom_valid};
      running    <= 1'b1;
      request    <= load | (request & ~acknowledge_sync);
    end
  end

  // Load the held word
  // These flops have no reset, so that rst_n cannot change a word that the pclk side may be
  // reading. They load only out of reset while request and acknowledge are both low, and the
  // minimum length of rst_n lets the pclk side see the request low before the release.
  always @(posedge clk) begin
    if (load) begin
      word_framing_error  <= framing_error;
      word_ingest_idle    <= ingest_idle;
      word_settings_valid <= settings_valid;
      word_gate_count     <= gate_count;
      word_error_count    <= error_count;
    end
  end

endmodule
