// Register port, clk_reg side of the handshake with the core.
// A request to the core is raised from reg_req once the core has shown idle,
// with write, address and data held in flops until the core reports done.
// The read data is then captured and reg_ack is held from our own flop until
// reg_req falls, while the request to the core is withdrawn at once, so an
// acknowledged access is never taken again.
module qm_reg_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic        busy_seen;
  logic        done_seen;
  logic        request_q;
  logic        ack_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        raise;
  logic        finish;

  // Core status
  // The busy copy resets to busy. After a register port reset we must wait
  // until the core has finished a request that was dropped under it.
  qm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  qm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .d     (core_done),
    .q     (done_seen)
  );

  // Handshake
  // Busy and done fall together in the core but can arrive a cycle apart,
  // so a new request also waits for done to be seen low.
  assign raise  = rst_n && reg_req && !ack_q && !request_q && !busy_seen && !done_seen;
  assign finish = request_q && done_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
      rdata_q   <= '0;
    end else begin
      if (finish) begin
        request_q <= 1'b0;
        ack_q     <= 1'b1;
        rdata_q   <= core_rdata;
      end else if (raise) begin
        request_q <= 1'b1;
      end else if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Held access
  // No reset here, because the core may still be taking a dropped request
  // from these flops while the register port is in reset.
  always_ff @(posedge clk_reg) begin
    if (raise) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign reg_ack    = ack_q;
  assign reg_rdata  = rdata_q;
  assign core_req   = request_q;
  assign core_write = write_q;
  assign core_addr  = addr_q;
  assign core_wdata = wdata_q;

endmodule
