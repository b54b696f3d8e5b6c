// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb #(
  parameter CHAINS = 45
);

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_clk = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ray_valid = 1'b0;
  wire         ray_ready;
  reg  [215:0] ray_data = 216'd0;
  reg          height_valid = 1'b0;
  wire         height_ready;
  reg  [8:0]   height_addr = 9'd0;
  reg  [255:0] height_data = 256'd0;
  wire         result_valid;
  reg          result_ready = 1'b0;
  wire [71:0]  result_data;
  reg          ring_in_valid = 1'b0;
  reg  [39:0]  ring_in_data = 40'd0;
  wire         ring_out_valid;
  wire [39:0]  ring_out_data;
  reg          scan_en = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  dmw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .height_valid   (height_valid),
    .height_ready   (height_ready),
    .height_addr    (height_addr),
    .height_data    (height_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks at their functional periods
  always #0.588 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Signal numbers for the report
  // 0 to 2 are the compute handshakes, 3 is ring_out_valid, 4 to 43 are
  // ring_out_data and the scan outputs follow.
  localparam SIGNALS = 44 + CHAINS;

  integer compute_edges = 0;
  integer ring_edges = 0;
  integer unknown_samples [0:SIGNALS-1];
  realtime last_unknown [0:SIGNALS-1];
  integer signal;
  integer compute_bit;
  integer ring_bit;
  integer unknown_signals = 0;

  initial begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      unknown_samples[signal] = 0;
    end
  end

  function string signal_name(input integer index);
    begin
      case (index)
        0: signal_name = "ray_ready";
        1: signal_name = "height_ready";
        2: signal_name = "result_valid";
        3: signal_name = "ring_out_valid";
        default: begin
          if (index < 44) begin
            signal_name = $sformatf("ring_out_data[%0d]", index - 4);
          end else begin
            signal_name = $sformatf("scan_out[%0d]", index - 44);
          end
        end
      endcase
    end
  endfunction

  // Count the edges since the resets fell
  always @(posedge clk) begin
    compute_edges <= compute_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // Note an output that is neither 0 nor 1
  task check_bit(input integer index, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_samples[index] == 0) begin
          $display("four state: %0t ps, %0s is %b", $realtime, signal_name(index), value);
        end
        unknown_samples[index] = unknown_samples[index] + 1;
        last_unknown[index] = $realtime;
      end
    end
  endtask

  // Check the compute outputs between edges once the reset has acted
  // The reset needs two edges of its synchronizer, one of the unit copy
  // and one of the register itself, so the checks start at the sixth.
  // The last chain runs on the ring clock, every other one on the compute
  // clock.
  always @(negedge clk) begin
    if (compute_edges >= 6) begin
      check_bit(0, ray_ready);
      check_bit(1, height_ready);
      check_bit(2, result_valid);
      for (compute_bit = 0; compute_bit < CHAINS - 1; compute_bit = compute_bit + 1) begin
        check_bit(44 + compute_bit, scan_out[compute_bit]);
      end
    end
  end

  // Check the ring outputs likewise
  always @(negedge ring_clk) begin
    if (ring_edges >= 5) begin
      check_bit(3, ring_out_valid);
      for (ring_bit = 0; ring_bit < 40; ring_bit = ring_bit + 1) begin
        check_bit(4 + ring_bit, ring_out_data[ring_bit]);
      end
      check_bit(43 + CHAINS, scan_out[CHAINS-1]);
    end
  end

  // Reset both domains, then run
  // A low result_ready keeps the result register from reloading, so an
  // unknown result_valid is not masked by a known FIFO head.
  initial begin
    $display("four state: both resets low for 60 ns");
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four state: resets released, result_ready low for 1 us");
    #1000;
    result_ready = 1'b1;
    $display("four state: result_ready high for 1 us");
    #1000;
    $display("four state: ray_ready %b, height_ready %b, result_valid %b, ring_out_valid %b at the end",
             ray_ready, height_ready, result_valid, ring_out_valid);
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (unknown_samples[signal] != 0) begin
        unknown_signals = unknown_signals + 1;
        $display("four state: %0s unknown in %0d samples, last at %0t ps",
                 signal_name(signal), unknown_samples[signal], last_unknown[signal]);
      end
    end
    if (unknown_signals == 0) begin
      $display("four state: PASS, no control output unknown after reset");
    end else begin
      $display("four state: FAIL, %0d control outputs unknown after reset", unknown_signals);
    end
    $finish;
  end

endmodule
