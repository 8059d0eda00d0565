// Register port, core side. A synchronized request is taken when we are idle,
// its access is copied into core flops, and it is performed either on the
// spine registers or as a one-cycle request to the slice named by address
// bits 15:12. The done level is then held with the read data until the
// request is seen low, and busy covers the whole access.
module qm_reg_master (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             port_req,
  input  logic             port_write,
  input  logic [15:0]      port_addr,
  input  logic [31:0]      port_wdata,
  output logic             port_busy,
  output logic             port_done,
  output logic [31:0]      port_rdata,
  output logic             spine_write,
  output logic [11:0]      spine_addr,
  output logic [31:0]      spine_wdata,
  input  logic [31:0]      spine_rdata,
  output logic [7:0]       bus_req,
  output logic             bus_write,
  output logic [11:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [7:0]       bus_ack,
  input  logic [7:0][31:0] bus_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    FINISHED
  } state_t;

  localparam int SETTLE_CYCLES = 16;

  logic        request_seen;
  state_t      state;
  logic        busy_q;
  logic        done_q;
  logic [4:0]  settle_count;
  logic        settled;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic [7:0]  bus_req_q;
  logic [3:0]  unit;
  logic [2:0]  slice;
  logic        take;

  qm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (port_req),
    .q     (request_seen)
  );

  // Settling after reset
  // A done level cleared by this reset may already have been seen by the
  // register side, which then acknowledges and withdraws its request. We wait
  // for longer than that round trip (two clk_reg cycles and our synchronizer)
  // before taking a request, so an acknowledged access is not taken again.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = settle_count == 5'(SETTLE_CYCLES);

  // Access sequence
  assign unit  = addr_q[15:12];
  assign slice = 3'(unit - 4'd1);
  assign take  = (state == IDLE) && request_seen && settled;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state     <= IDLE;
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      bus_req_q <= '0;
    end else begin
      bus_req_q <= '0;
      case (state)
        IDLE: begin
          if (take) begin
            state  <= DECODE;
            busy_q <= 1'b1;
          end
        end
        DECODE: begin
          if (unit >= 4'd1 && unit <= 4'd8) begin
            state            <= SLICE_WAIT;
            bus_req_q[slice] <= 1'b1;
          end else begin
            state  <= FINISHED;
            done_q <= 1'b1;
          end
        end
        SLICE_WAIT: begin
          if (bus_ack[slice]) begin
            state  <= FINISHED;
            done_q <= 1'b1;
          end
        end
        FINISHED: begin
          if (!request_seen) begin
            state  <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access copy
  always_ff @(posedge clk_core) begin
    if (take) begin
      write_q <= port_write;
      addr_q  <= port_addr;
      wdata_q <= port_wdata;
    end
  end

  // Read data
  // Kept through a core reset, because the register side may capture it from
  // a done level that the reset has just cleared.
  always_ff @(posedge clk_core) begin
    if (state == DECODE) begin
      rdata_q <= (unit == 4'd0) ? spine_rdata : '0;
    end else if (state == SLICE_WAIT && bus_ack[slice]) begin
      rdata_q <= bus_rdata[slice];
    end
  end

  // Spine registers
  assign spine_write = (state == DECODE) && (unit == 4'd0) && write_q;
  assign spine_addr  = addr_q[11:0];
  assign spine_wdata = wdata_q;

  // Slice register bus
  assign bus_req   = bus_req_q;
  assign bus_write = write_q;
  assign bus_addr  = addr_q[11:0];
  assign bus_wdata = wdata_q;

  assign port_busy  = busy_q;
  assign port_done  = done_q;
  assign port_rdata = rdata_q;

endmodule
