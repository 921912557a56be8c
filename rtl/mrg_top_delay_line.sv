// Cluster delay line

module mrg_top_delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        reply_valid,
  input  logic [44:0] reply_payload,
  input  logic        traffic_enable,
  input  logic        delay_write,
  input  logic [4:0]  delay_data,
  output logic [4:0]  delay,
  output logic        aligned_valid,
  output logic [44:0] aligned_payload
);

  logic        port_clock;
  logic        port_valid;
  logic [44:0] port_payload;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [45:0] read_word;
  logic        bypass_clock;
  logic        bypass_valid;
  logic [44:0] bypass_payload;
  logic        delay_clock;
  logic        fill_clock;
  logic [5:0]  fill_count;
  logic        short_delay;
  logic        source_valid;
  logic [44:0] source_payload;
  logic        pass;
  logic        aligned_clock;

  // Register the reply port
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= reply_valid;
    end
  end

  clock_gate u_port_gate (
    .clock       (clk),
    .enable      (reply_valid | reset),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_payload <= reply_payload;
  end

  // Advance the ring pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Write every cycle and read the word written D - 1 cycles earlier
  // The line is written in every cycle, valid or not, so that no stale valid
  // bit outlives one turn of the ring.
  assign read_pointer = write_pointer - delay;

  sram_2p_32x46 u_line (
    .clock         (clk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    ({port_valid, port_payload}),
    .read_enable   (!short_delay),
    .read_address  (read_pointer),
    .read_data     (read_word)
  );

  // Register the bypass for a delay of one
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= port_valid;
    end
  end

  clock_gate u_bypass_gate (
    .clock       (clk),
    .enable      (port_valid | reset),
    .test_enable (scan_en),
    .gated_clock (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_payload <= port_payload;
  end

  // Hold the programmed delay
  clock_gate u_delay_gate (
    .clock       (clk),
    .enable      (delay_write | reset),
    .test_enable (scan_en),
    .gated_clock (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (reset) begin
      delay <= '0;
    end else begin
      delay <= delay_data;
    end
  end

  // Count down the refill after a new delay
  clock_gate u_fill_gate (
    .clock       (clk),
    .enable      (delay_write | (fill_count != 6'd0) | reset),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      fill_count <= '0;
    end else if (delay_write) begin
      fill_count <= {1'b0, delay_data} + 6'd1;
    end else begin
      fill_count <= fill_count - 6'd1;
    end
  end

  // Select the source and mask the valid
  assign short_delay    = delay == 5'd0;
  assign source_valid   = short_delay ? bypass_valid : read_word[45];
  assign source_payload = short_delay ? bypass_payload : read_word[44:0];
  assign pass           = source_valid && traffic_enable && fill_count == 6'd0;

  // Register the aligned word
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= pass;
    end
  end

  clock_gate u_aligned_gate (
    .clock       (clk),
    .enable      (pass | reset),
    .test_enable (scan_en),
    .gated_clock (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_payload <= source_payload;
  end

endmodule
