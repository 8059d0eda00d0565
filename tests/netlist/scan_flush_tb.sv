// Scan flush of a gate-level netlist through every chain
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // A 0011 stream with one flipped bit, so that a chain of the wrong length can't match
  localparam int MARKER = 6;

  logic                clock;
  logic                register_clock;
  int                  skew;
  logic                scan_enable;
  logic                scan_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  int                  longest;
  int                  stream;
  int                  checked;
  int                  errors;

  netlist_scan_harness u_harness (
    .clock          (clock),
    .register_clock (register_clock),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 100 MHz shift clock on both clock ports. +register_clock_skew=PS delays the register
  // clock against the core clock (or advances it, if negative), so that a chain which changes
  // clock domain without a lockup latch of the launching domain loses or repeats a bit.
  initial begin
    if (!$value$plusargs("register_clock_skew=%d", skew)) begin
      skew = 0;
    end
    if (skew <= -5000 || skew >= 5000) begin
      $fatal(1, "scan_flush_tb: a skew of %0d ps is not within half a shift period", skew);
    end
    clock = 1'b0;
    register_clock = 1'b0;
    fork
      begin
        #((skew < 0 ? -skew : 0) / 1000.0);
        forever #5 clock = ~clock;
      end
      begin
        #((skew > 0 ? skew : 0) / 1000.0);
        forever #5 register_clock = ~register_clock;
      end
    join
  end

  function automatic logic stream_bit(int chain, int position);
    return logic'(((position + chain) >> 1) & 1) ^ (position == MARKER);
  endfunction

  // scan_in at one position of the stream
  function automatic logic [CHAINS-1:0] stream_word(int position);
    logic [CHAINS-1:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word[chain] = position < stream ? stream_bit(chain, position) : 1'b0;
    end
    return word;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    stream = longest + 16;
    checked = 0;
    errors = 0;

    scan_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = stream_word(0);

    // After rising edge n the last flop of a chain of length L holds stream bit n - L.
    for (int edge_count = 1; edge_count <= longest + stream; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_count - LENGTH[chain];
        if (position >= 0 && position < stream) begin
          expected = stream_bit(chain, position) ^ INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_flush_tb: chain %0d bit %0d is %b, expected %b", chain, position, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = stream_word(edge_count);
    end

    if (errors != 0 || checked != CHAINS * stream) begin
      $error("scan_flush_tb: FAIL, %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("scan_flush_tb: PASS, %0d chains of %0d flops at most, %0d bits checked, register clock skew %0d ps",
               CHAINS, longest, checked, skew);
    end
    $finish;
  end

endmodule
