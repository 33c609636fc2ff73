// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 0;
  reg presetn = 0;
  integer cycle;
  integer unknown = 0;
  integer scan_wrong = 0;

  wire dwell_ready;
  wire mom_valid;
  wire [2:0] mom_tag;
  wire [9:0] mom_range;
  wire [15:0] mom_power;
  wire [15:0] mom_velocity;
  wire [15:0] mom_width;
  wire [15:0] mom_clutter;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;
  wire irq;

  fonyod_mep dut (
    .dwell_valid  (1'b0),
    .dwell_ready  (dwell_ready),
    .dwell_last   (1'b0),
    .dwell_tag    (3'd0),
    .dwell_range  (10'd0),
    .dwell_i      (16'd0),
    .dwell_q      (16'd0),
    .mom_valid    (mom_valid),
    .mom_tag      (mom_tag),
    .mom_range    (mom_range),
    .mom_power    (mom_power),
    .mom_velocity (mom_velocity),
    .mom_width    (mom_width),
    .mom_clutter  (mom_clutter),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .irq          (irq)
  );

  // Run clk at 7.5 ns and pclk at 20 ns
  always #3.75 clk = !clk;
  always #10 pclk = !pclk;

  // The RTL ties scan_out to 0, since the flow stitches the chains: check it in every clk cycle,
  // in reset too
  always @(negedge clk) begin
    if (scan_out !== 8'd0) begin
      if (scan_wrong < 5)
        $display("reset x: at %0t scan_out %b", $realtime, scan_out);
      scan_wrong = scan_wrong + 1;
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    // Hold both resets for eight pclk cycles, unless told to leave them out
    if (!$test$plusargs("no_reset")) begin
      repeat (8) @(posedge pclk);
    end
    rst_n = 1;
    presetn = 1;
    $display("reset x: resets released at %0t", $realtime);

    // Check the control outputs in every clk cycle from the release on
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{dwell_ready, mom_valid, apb_pready, apb_pslverr, irq} === 1'bx) begin
        if (unknown < 5)
          $display("reset x: cycle %0d dwell_ready %b mom_valid %b apb_pready %b apb_pslverr %b irq %b",
                   cycle, dwell_ready, mom_valid, apb_pready, apb_pslverr, irq);
        unknown = unknown + 1;
      end
    end
    if (unknown != 0)
      $display("FAIL reset x: a control output unknown in %0d of 400 clk cycles", unknown);
    if (scan_wrong != 0)
      $display("FAIL reset x: scan_out not 0 in %0d clk cycles", scan_wrong);
    if (unknown == 0 && scan_wrong == 0)
      $display("PASS reset x: dwell_ready, mom_valid, apb_pready, apb_pslverr and irq known in 400 clk cycles, and scan_out 0 in every clk cycle");
    $finish;
  end

endmodule
