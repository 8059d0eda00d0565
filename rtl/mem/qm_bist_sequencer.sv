// March C- and masked-write command sequencer of the memory BIST.
// One address counter walks 0 to 255 and every cycle issues one read or one
// write to all memories at once. Memories with fewer words are idle above
// their depth. After March C- a masked pass of 4 cycles per address runs on
// the 128-word and 64-word register files.
module qm_bist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       start,
  output logic       sram_ce,
  output logic       sram_we,
  output logic       rf128_ren,
  output logic       rf128_wen,
  output logic       rf64_ren,
  output logic       rf64_wen,
  output logic [7:0] addr,
  output logic       data,
  output logic       expect_odd,
  output logic       mask_odd,
  output logic       mask_even,
  output logic       finish
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    MASKED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [1:0] step;
  logic [7:0] address;

  logic       down;
  logic       read;
  logic       value;
  logic       last_step;
  logic       last_address;
  logic       last_command;
  logic [7:0] next_address;

  // March C- elements
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
  assign down = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    read = 1'b0;
    value = 1'b0;
    last_step = 1'b1;
    if (phase == MARCH) begin
      case (element)
        3'd0: begin
          read = 1'b0;
          value = 1'b0;
        end
        3'd5: begin
          read = 1'b1;
          value = 1'b0;
        end
        default: begin
          read = (step == 2'd0);
          value = (element == 3'd2 || element == 3'd4) ^ (step != 2'd0);
          last_step = (step == 2'd1);
        end
      endcase
    end else begin
      read = step[0];
      value = ~step[1];
      last_step = (step == 2'd3);
    end
  end

  always_comb begin
    if (phase == MASKED) begin
      last_address = (address == 8'd127);
    end else if (down) begin
      last_address = (address == 8'd0);
    end else begin
      last_address = (address == 8'd255);
    end
  end

  assign last_command = last_step && last_address && (phase == MASKED);
  assign next_address = down ? address - 8'd1 : address + 8'd1;

  // Address, step and element counters
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      phase <= IDLE;
      element <= 3'd0;
      step <= 2'd0;
      address <= 8'd0;
    end else if (start) begin
      phase <= MARCH;
      element <= 3'd0;
      step <= 2'd0;
      address <= 8'd0;
    end else if (phase != IDLE) begin
      if (!last_step) begin
        step <= step + 2'd1;
      end else if (!last_address) begin
        step <= 2'd0;
        address <= next_address;
      end else if (phase == MARCH) begin
        step <= 2'd0;
        if (element == 3'd5) begin
          phase <= MASKED;
          address <= 8'd0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end else begin
        phase <= IDLE;
      end
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode || start) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      rf128_ren <= 1'b0;
      rf128_wen <= 1'b0;
      rf64_ren <= 1'b0;
      rf64_wen <= 1'b0;
      finish <= 1'b0;
    end else begin
      sram_ce <= (phase == MARCH);
      sram_we <= (phase == MARCH) && !read;
      rf128_ren <= (phase != IDLE) && read && (address[7] == 1'b0);
      rf128_wen <= (phase != IDLE) && !read && (address[7] == 1'b0);
      rf64_ren <= (phase != IDLE) && read && (address[7:6] == 2'd0);
      rf64_wen <= (phase != IDLE) && !read && (address[7:6] == 2'd0);
      finish <= last_command;
    end
  end

  always_ff @(posedge clk) begin
    addr <= address;
    data <= value;
    expect_odd <= (phase == MASKED);
    mask_odd <= (phase != MASKED) || !step[1];
    mask_even <= (phase != MASKED) || step[1];
  end

endmodule
