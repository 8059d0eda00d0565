// Four-state reset of a gate-level netlist: control outputs known after reset, walk completes
`timescale 1ns / 100fs

module reset_tb;

  `include "reset_controls.svh"

  localparam int RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int WALK_LIMIT = 320;

  logic                clock;
  logic                register_clock;
  logic                reset_n;
  logic [CONTROLS-1:0] control;
  int                  unknown;
  int                  init_cycle;
  logic                started_unknown;

  netlist_reset_harness u_harness (
    .clock          (clock),
    .register_clock (register_clock),
    .reset_n        (reset_n),
    .control        (control)
  );

  // Core clock period
  initial begin
    clock = 1'b0;
    forever #0.5688 clock = ~clock;
  end

  // Register port clock, asynchronous to the core clock
  initial begin
    register_clock = 1'b0;
    forever #2.5 register_clock = ~register_clock;
  end

  initial begin
    unknown = 0;
    init_cycle = -1;

    // Every register starts unknown, and reset is applied with the clock running.
    reset_n = 1'b0;
    #0.1;
    started_unknown = $isunknown(control);
    repeat (RESET_CYCLES) @(negedge clock);
    repeat (REGISTER_RESET_CYCLES) @(negedge register_clock);
    @(negedge clock);
    reset_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clock);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          unknown++;
          if (unknown <= 10) begin
            $display("reset_tb: %s is %b in cycle %0d after reset", CONTROL_NAMES[bit_index], control[bit_index], cycle);
          end
        end
      end
      if (init_cycle < 0 && (control & INIT_MASK) == INIT_MASK) begin
        init_cycle = cycle;
      end
    end

    if (!started_unknown) begin
      $error("reset_tb: FAIL, the control outputs were known before reset, so the start state was not unknown");
    end else if (unknown != 0) begin
      $error("reset_tb: FAIL, %0d unknown control samples", unknown);
    end else if (init_cycle < 0 || init_cycle > WALK_LIMIT) begin
      $error("reset_tb: FAIL, initialization did not end within %0d cycles", WALK_LIMIT);
    end else begin
      $display("reset_tb: PASS, %0d control outputs known for %0d cycles after reset, initialization done in cycle %0d",
               CONTROLS, RUN_CYCLES, init_cycle);
    end
    $finish;
  end

endmodule
