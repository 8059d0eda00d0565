// Scan pattern testbench of the routed top, driven by a vector file from stil_vectors.py
`timescale 1ns / 1ps

module pattern_tb;

  `include "pattern_tables.svh"

  logic [CONTROLS-1:0] controls;
  logic [PI_BITS-1:0]  pi;
  wire  [PO_BITS-1:0]  po;
  logic [CHAINS-1:0]   si;
  wire  [CHAINS-1:0]   so;
  wire  [FLOPS-1:0]    flop_clocks;
  wire  [FLOPS-1:0]    flop_states;

  pattern_harness u_harness (
    .controls    (controls),
    .pi          (pi),
    .po          (po),
    .si          (si),
    .so          (so),
    .flop_clocks (flop_clocks),
    .flop_states (flop_states)
  );

  // cycle timing in ns, from the vector file
  real period;
  real rise;
  real fall;
  real strobe;

  // next cycle
  logic [CONTROLS-1:0] next_controls;
  logic [PI_BITS-1:0]  next_pi;
  logic [PO_BITS-1:0]  expect_po;
  logic [CHAINS-1:0]   next_si;
  logic [CHAINS-1:0]   expect_so;
  bit                  po_armed;

  // where the vectors are
  int    unload_number;
  int    load_number;
  int    shift_length;
  int    capture_number;
  string capture_name;
  bit    in_capture;
  int    shift_cycle;

  // results
  longint compared;
  longint masked;
  int     miscompares;
  int     x_miscompares;
  int     rule_errors;
  int     load_errors;
  int     report_limit;
  int     patterns_done;
  int     patterns_failed;
  int     pattern_compared [int];
  int     pattern_failed [int];
  string  first_failure;
  int     observed;

  // one strobe whose outcome is always printed (+watch=chainK:CELL or an output, +watch_pattern=N)
  string  watch;
  int     watch_pattern;
  int     watch_chain;
  int     watch_cell;
  int     watch_output;
  bit     watch_seen;

  // bits shifted into the watched flops, and clock edges during a capture
  logic loaded [FLOPS];
  int flop_edges [FLOPS];
  int clock_pulses [CLOCKS];

  for (genvar flop = 0; flop < FLOPS; flop++) begin : g_watch
    always @(posedge flop_clocks[flop]) begin
      if (in_capture) begin
        flop_edges[flop]++;
      end
    end
  end

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "z" : "x";
  endfunction

  task automatic miscompare(int number, string signal, string place, logic expected, logic got);
    string text;
    miscompares++;
    if (got !== 1'b0 && got !== 1'b1) begin
      x_miscompares++;
    end
    if (pattern_failed.exists(number)) begin
      pattern_failed[number]++;
    end else begin
      pattern_failed[number] = 1;
    end
    text = $sformatf("pattern %0d %s %s expected %s got %s", number, signal, place, bit_text(expected), bit_text(got));
    if (miscompares == 1) begin
      first_failure = text;
    end
    if (miscompares <= report_limit) begin
      $display("pattern_tb: MISCOMPARE %s", text);
    end
  endtask

  task automatic count_compare(int number);
    compared++;
    if (pattern_compared.exists(number)) begin
      pattern_compared[number]++;
    end else begin
      pattern_compared[number] = 1;
    end
  endtask

  task automatic report_watch(int number, logic expected, logic got);
    watch_seen = 1'b1;
    $display("pattern_tb: WATCHED pattern %0d %s expected %s got %s, %s", number, watch, bit_text(expected),
             bit_text(got), got === expected ? "agrees" : "miscompares");
  endtask

  task automatic compare_strobes();
    if (unload_number >= 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift_cycle >= CHAIN_LENGTH[chain]) begin
          continue;
        end
        if (unload_number == watch_pattern && chain == watch_chain
            && CHAIN_LENGTH[chain] - 1 - shift_cycle == watch_cell) begin
          report_watch(unload_number, expect_so[chain], so[chain]);
        end
        if (expect_so[chain] !== 1'b0 && expect_so[chain] !== 1'b1) begin
          masked++;
          continue;
        end
        count_compare(unload_number);
        if (so[chain] !== expect_so[chain]) begin
          miscompare(unload_number, SO_NAMES[chain],
                     $sformatf("cycle %0d cell chain%0d:%0d", shift_cycle, chain, CHAIN_LENGTH[chain] - 1 - shift_cycle),
                     expect_so[chain], so[chain]);
        end
      end
      if (observed != 0) begin
        $fdisplay(observed, "U %0d %0d %b", unload_number, shift_cycle, so);
      end
    end
    if (po_armed) begin
      for (int index = 0; index < PO_BITS; index++) begin
        if (capture_number == watch_pattern && index == watch_output) begin
          report_watch(capture_number, expect_po[index], po[index]);
        end
        if (expect_po[index] !== 1'b0 && expect_po[index] !== 1'b1) begin
          masked++;
          continue;
        end
        count_compare(capture_number);
        if (po[index] !== expect_po[index]) begin
          miscompare(capture_number, PO_NAMES[index], "capture", expect_po[index], po[index]);
        end
      end
      if (observed != 0) begin
        $fdisplay(observed, "O %0d %b", capture_number, po);
      end
      po_armed = 1'b0;
    end
  endtask

  task automatic run_cycle();
    for (int index = 0; index < CONTROLS; index++) begin
      controls[index] = CONTROL_IS_CLOCK[index] ? 1'b0 : next_controls[index];
    end
    pi = next_pi;
    si = next_si;
    if (load_number >= 0) begin
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (shift_length - 1 - FLOP_CELL[flop] == shift_cycle) begin
          loaded[flop] = next_si[FLOP_CHAIN[flop]];
        end
      end
    end
    #(strobe);
    compare_strobes();
    #(rise - strobe);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (next_controls[CLOCK_CONTROL[clock]] === 1'b1) begin
        controls[CLOCK_CONTROL[clock]] = 1'b1;
        if (in_capture) begin
          clock_pulses[clock]++;
        end
      end else if (next_controls[CLOCK_CONTROL[clock]] !== 1'b0) begin
        $fatal(1, "pattern_tb: clock %s is neither held nor pulsed", CLOCK_NAMES[clock]);
      end
    end
    #(fall - rise);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      controls[CLOCK_CONTROL[clock]] = 1'b0;
    end
    #(period - fall);
    shift_cycle++;
  endtask

  // One clock pin pulses once, and only the watched flops of its domain see an edge.
  task automatic check_capture();
    int pulsed;
    int pulses;
    pulsed = -1;
    pulses = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      pulses += clock_pulses[clock];
      if (clock_pulses[clock] != 0) begin
        pulsed = clock;
      end
    end
    if (pulses != 1) begin
      rule_errors++;
      $display("pattern_tb: RULE pattern %0d %s pulses the clock pins %0d times", capture_number, capture_name, pulses);
      return;
    end
    if (capture_name != {"capture_", CLOCK_NAMES[pulsed]}) begin
      rule_errors++;
      $display("pattern_tb: RULE pattern %0d %s pulses %s", capture_number, capture_name, CLOCK_NAMES[pulsed]);
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_edges[flop] != (FLOP_CLOCK[flop] == pulsed ? 1 : 0)) begin
        rule_errors++;
        if (rule_errors <= report_limit) begin
          $display("pattern_tb: RULE pattern %0d %s: %s (%s) saw %0d clock edges", capture_number, capture_name,
                   FLOP_NAMES[flop], CLOCK_NAMES[FLOP_CLOCK[flop]], flop_edges[flop]);
        end
      end
    end
  endtask

  // After a load every watched flop holds its load bit, less the inversion up to it. The
  // flops give their state inverted at QN.
  task automatic check_load();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_states[flop] !== ~(loaded[flop] ^ FLOP_IN_INV[flop])) begin
        load_errors++;
        if (load_errors <= report_limit) begin
          $display("pattern_tb: LOAD pattern %0d: %s (chain%0d:%0d) holds %s, the load gives %s", load_number,
                   FLOP_NAMES[flop], FLOP_CHAIN[flop], FLOP_CELL[flop], bit_text(~flop_states[flop]),
                   bit_text(loaded[flop] ^ FLOP_IN_INV[flop]));
        end
      end
    end
  endtask

  task automatic finish_block();
    if (in_capture) begin
      check_capture();
      in_capture = 1'b0;
    end
  endtask

  task automatic finish_unload(int number);
    int total;
    int failed;
    if (number < 0) begin
      return;
    end
    total = pattern_compared.exists(number) ? pattern_compared[number] : 0;
    failed = pattern_failed.exists(number) ? pattern_failed[number] : 0;
    patterns_done++;
    if (failed != 0) begin
      patterns_failed++;
    end
    $display("pattern_tb: pattern %0d %s, %0d bits compared, %0d failed", number, failed != 0 ? "FAIL" : "ok",
             total, failed);
  endtask

  initial begin
    string vectors;
    string observed_path;
    string kind;
    int    fd;
    int    version;
    int    sizes [5];
    int    expected_patterns;
    int    timing [4];

    compared = 0;
    masked = 0;
    miscompares = 0;
    x_miscompares = 0;
    rule_errors = 0;
    load_errors = 0;
    patterns_done = 0;
    patterns_failed = 0;
    unload_number = -1;
    load_number = -1;
    capture_number = -1;
    in_capture = 1'b0;
    po_armed = 1'b0;
    observed = 0;
    controls = '0;
    pi = 'x;
    si = 'x;
    if (!$value$plusargs("report_limit=%d", report_limit)) begin
      report_limit = 30;
    end
    watch_pattern = -1;
    watch_chain = -1;
    watch_cell = -1;
    watch_output = -1;
    watch_seen = 1'b0;
    if ($value$plusargs("watch=%s", watch)) begin
      if (!$value$plusargs("watch_pattern=%d", watch_pattern)) begin
        $fatal(1, "pattern_tb: +watch needs +watch_pattern");
      end
      if ($sscanf(watch, "chain%d:%d", watch_chain, watch_cell) != 2) begin
        watch_chain = -1;
        for (int index = 0; index < PO_BITS; index++) begin
          if (PO_NAMES[index] == watch) begin
            watch_output = index;
          end
        end
        if (watch_output < 0) begin
          $fatal(1, "pattern_tb: %s is no scan cell or output", watch);
        end
      end
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "pattern_tb: no +vectors=FILE");
    end
    fd = $fopen(vectors, "r");
    if (fd == 0) begin
      $fatal(1, "pattern_tb: cannot open %s", vectors);
    end
    if ($value$plusargs("observed=%s", observed_path)) begin
      observed = $fopen(observed_path, "w");
    end

    if ($fscanf(fd, "qm_patterns %d\n", version) != 1 || version != 1) begin
      $fatal(1, "pattern_tb: %s is not a vector file", vectors);
    end
    if ($fscanf(fd, "timing %d %d %d %d\n", timing[0], timing[1], timing[2], timing[3]) != 4) begin
      $fatal(1, "pattern_tb: %s has no timing line", vectors);
    end
    period = timing[0] / 1000.0;
    rise = timing[1] / 1000.0;
    fall = timing[2] / 1000.0;
    strobe = timing[3] / 1000.0;
    if ($fscanf(fd, "sizes %d %d %d %d %d\n", sizes[0], sizes[1], sizes[2], sizes[3], sizes[4]) != 5
        || sizes[0] != PI_BITS || sizes[1] != PO_BITS || sizes[2] != CHAINS || sizes[3] != CONTROLS) begin
      $fatal(1, "pattern_tb: %s was not written for this harness", vectors);
    end
    shift_length = sizes[4];
    if ($fscanf(fd, "patterns %d\n", expected_patterns) != 1) begin
      $fatal(1, "pattern_tb: %s has no pattern count", vectors);
    end

    forever begin
      if ($fscanf(fd, "%s", kind) != 1) begin
        $fatal(1, "pattern_tb: %s ends before its end mark", vectors);
      end
      case (kind)
        "S": begin
          shift_cycle = 0;
        end
        "B": begin
          if (load_number >= 0) begin
            check_load();
          end
          finish_block();
          finish_unload(unload_number);
          if ($fscanf(fd, "%d %d", unload_number, load_number) != 2) begin
            $fatal(1, "pattern_tb: unreadable block mark in %s", vectors);
          end
          shift_cycle = 0;
        end
        "C": begin
          if ($fscanf(fd, "%d %s", capture_number, capture_name) != 2) begin
            $fatal(1, "pattern_tb: unreadable capture mark in %s", vectors);
          end
          if (load_number >= 0) begin
            check_load();
          end
          finish_unload(unload_number);
          unload_number = -1;
          load_number = -1;
          u_harness.forget_memories();
          in_capture = 1'b1;
          shift_cycle = 0;
          for (int flop = 0; flop < FLOPS; flop++) begin
            flop_edges[flop] = 0;
          end
          for (int clock = 0; clock < CLOCKS; clock++) begin
            clock_pulses[clock] = 0;
          end
        end
        "I": begin
          if ($fscanf(fd, "%b", next_pi) != 1) begin
            $fatal(1, "pattern_tb: unreadable inputs in %s", vectors);
          end
        end
        "O": begin
          if ($fscanf(fd, "%b", expect_po) != 1) begin
            $fatal(1, "pattern_tb: unreadable output strobes in %s", vectors);
          end
          po_armed = 1'b1;
        end
        "V": begin
          if ($fscanf(fd, "%b %b %b", next_controls, next_si, expect_so) != 3) begin
            $fatal(1, "pattern_tb: unreadable cycle in %s", vectors);
          end
          run_cycle();
        end
        "E": begin
          finish_block();
          finish_unload(unload_number);
          break;
        end
        default: begin
          $fatal(1, "pattern_tb: unknown record %s in %s", kind, vectors);
        end
      endcase
    end
    $fclose(fd);
    if (observed != 0) begin
      $fclose(observed);
    end

    if (watch_pattern >= 0 && !watch_seen) begin
      $display("pattern_tb: WATCHED pattern %0d %s never strobed", watch_pattern, watch);
    end
    if (patterns_done != expected_patterns) begin
      $error("pattern_tb: FAIL, %0d of %0d patterns simulated", patterns_done, expected_patterns);
    end else if (miscompares != 0 || rule_errors != 0 || load_errors != 0) begin
      $error("pattern_tb: FAIL, %0d miscompares (%0d against x) in %0d of %0d patterns, %0d load errors, %0d capture rule errors, first: %s",
             miscompares, x_miscompares, patterns_failed, patterns_done, load_errors, rule_errors,
             miscompares != 0 ? first_failure : "none");
    end else begin
      $display("pattern_tb: PASS, %0d patterns, %0d bits compared, %0d masked", patterns_done, compared, masked);
    end
    $finish;
  end

endmodule
