// Queue profiles and the threshold table, in flops behind clock gates
module qm_admission_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        threshold_write,
  input  logic        profile_write,
  input  logic [7:0]  write_index,
  input  logic [20:0] write_data,
  input  logic [7:0]  lookup_queue,
  output logic [2:0]  lookup_profile,
  input  logic [4:0]  threshold_select,
  output logic [20:0] threshold,
  input  logic [7:0]  read_index,
  output logic [20:0] read_threshold,
  output logic [2:0]  read_profile
);

  localparam logic [20:0] THRESHOLD_RESET = 21'h1f_ffff;

  logic [31:0][20:0]  threshold_table;
  logic [255:0][2:0]  profile_table;
  logic               threshold_clock;
  logic               profile_clock;

  // Clock gates
  // The gates also open during reset so that the tables take their reset values.
  qm_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write || !rst_n),
    .test_enable (scan_mode),
    .gclk        (threshold_clock)
  );

  qm_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (profile_write || !rst_n),
    .test_enable (scan_mode),
    .gclk        (profile_clock)
  );

  // Threshold table, profile p and precedence d at 4p + d
  always_ff @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold_table <= {32{THRESHOLD_RESET}};
    end else if (threshold_write) begin
      threshold_table[write_index[4:0]] <= write_data;
    end
  end

  // Queue profiles
  always_ff @(posedge profile_clock) begin
    if (!rst_n) begin
      profile_table <= '0;
    end else if (profile_write) begin
      profile_table[write_index] <= write_data[2:0];
    end
  end

  // Lookups
  assign lookup_profile = profile_table[lookup_queue];
  assign threshold = threshold_table[threshold_select];

  assign read_threshold = threshold_table[read_index[4:0]];
  assign read_profile = profile_table[read_index];

endmodule
