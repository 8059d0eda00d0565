// Slice registers: access sequencing, drop-cause counters and the read mux.
// A request is held until the initialization walk has finished (a walk held
// back by bist_mode does not block it). Count reads wait for an enqueue slot
// and table writes are acknowledged two cycles after they take effect, so
// that the next admission already sees the new value. A STATUS write with
// bit 3 set clears GRANT_OVERFLOW, and CONTROL bit 23 refuses every copy;
// both take effect in WRITE_SETTLE, before the acknowledge.
module qm_slice_registers #(
  parameter int DESC_ENTRIES = 512,
  parameter int MEMS = 10,
  localparam int DESC_W = $clog2(DESC_ENTRIES)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            deq_turn,
  input  logic            walk_running,

  // Register bus
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  // Admission tables and controls
  output logic            threshold_write,
  output logic            profile_write,
  output logic [7:0]      table_index,
  output logic [20:0]     table_data,
  input  logic [20:0]     read_threshold,
  input  logic [2:0]      read_profile,
  output logic            refuse_all,
  output logic            overflow_clear,

  // Count reads through the enqueue pipeline
  output logic            count_read_request,
  output logic [7:0]      count_read_queue,
  output logic            count_read_dropped,
  input  logic            count_read_taken,
  input  logic            count_report_valid,
  input  logic [31:0]     count_report_data,

  // Status and counters
  input  logic            init_done,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic            grant_overflow,
  input  logic [DESC_W:0] free_descs,
  input  logic [10:0]     free_nodes,
  input  logic            cause_threshold,
  input  logic            cause_no_node,
  input  logic            cause_no_desc,
  input  logic            cause_empty,
  input  logic [MEMS-1:0]      mem_fail,
  input  logic [MEMS-1:0][7:0] mem_fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WRITE_SETTLE,
    WRITE_DONE,
    COUNT_WAIT
  } access_state_t;

  access_state_t state;
  logic          write_access;
  logic          proceed;
  logic          count_access;
  logic          threshold_access;
  logic          profile_access;
  logic          control_write;
  logic [31:0]   read_data;

  logic [31:0]   threshold_drops;
  logic [31:0]   no_node_drops;
  logic [31:0]   no_desc_drops;
  logic [31:0]   empty_drops;

  // Address decode
  assign threshold_access = reg_addr[11:5] == 7'h02;
  assign profile_access = reg_addr[11:8] == 4'h1;
  assign count_access = reg_addr[11:9] == 3'b001;

  assign table_index = reg_addr[7:0];
  assign table_data = reg_wdata[20:0];
  assign count_read_queue = reg_addr[7:0];
  assign count_read_dropped = reg_addr[8];

  assign proceed = state == ACCESS && !walk_running;
  assign threshold_write = proceed && write_access && threshold_access;
  assign profile_write = proceed && write_access && profile_access;
  assign control_write = state == WRITE_SETTLE && reg_addr == 12'h003;
  assign overflow_clear = state == WRITE_SETTLE && reg_addr == 12'h000 && reg_wdata[3];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_access <= 1'b0;
      count_read_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ACCESS;
            write_access <= reg_write;
          end
        end
        ACCESS: begin
          if (proceed) begin
            if (write_access) begin
              state <= WRITE_SETTLE;
            end else if (count_access) begin
              // The request may only change on a move edge.
              if (deq_turn) begin
                count_read_request <= 1'b1;
                state <= COUNT_WAIT;
              end
            end else begin
              reg_ack <= 1'b1;
              state <= IDLE;
            end
          end
        end
        WRITE_SETTLE: begin
          state <= WRITE_DONE;
        end
        WRITE_DONE: begin
          reg_ack <= 1'b1;
          state <= IDLE;
        end
        COUNT_WAIT: begin
          if (count_read_taken) begin
            count_read_request <= 1'b0;
          end
          if (count_report_valid) begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    if (threshold_access) begin
      read_data = 32'(read_threshold);
    end else if (profile_access) begin
      read_data = 32'(read_profile);
    end else if (reg_addr[11:4] == 8'h40) begin
      for (int m = 0; m < MEMS; m++) begin
        if (reg_addr[3:0] == 4'(m)) begin
          read_data = {mem_fail[m], 23'd0, mem_fail_addr[m]};
        end
      end
    end else begin
      case (reg_addr)
        12'h000: read_data = {28'd0, grant_overflow, bist_fail, bist_done, init_done};
        12'h001: read_data = 32'(free_descs);
        12'h002: read_data = 32'(free_nodes);
        12'h003: read_data = {8'd0, refuse_all, 23'd0};
        12'h010: read_data = threshold_drops;
        12'h011: read_data = no_node_drops;
        12'h012: read_data = no_desc_drops;
        12'h013: read_data = empty_drops;
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (state == COUNT_WAIT) begin
      reg_rdata <= count_report_data;
    end else if (state == ACCESS && !write_access) begin
      reg_rdata <= read_data;
    end else if (state == WRITE_DONE) begin
      reg_rdata <= '0;
    end
  end

  // CONTROL: refuse every copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_all <= 1'b0;
    end else if (control_write) begin
      refuse_all <= reg_wdata[23];
    end
  end

  // Drop-cause counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_drops <= '0;
      no_node_drops <= '0;
      no_desc_drops <= '0;
      empty_drops <= '0;
    end else begin
      threshold_drops <= threshold_drops + 32'(cause_threshold);
      no_node_drops <= no_node_drops + 32'(cause_no_node);
      no_desc_drops <= no_desc_drops + 32'(cause_no_desc);
      empty_drops <= empty_drops + 32'(cause_empty);
    end
  end

  // One acknowledge per request
  a_request_idle : assert property (@(posedge clk) disable iff (!rst_n) reg_req |-> state == IDLE);

endmodule
