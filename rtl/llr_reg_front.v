// ---------------------------------------------------------------
// llr_reg_front.v  Register port front end on rclk
// ---------------------------------------------------------------

module llr_reg_front (
  input  wire        rclk,
  input  wire        rrst_n,

  // register port
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  // crossing toward the core
  output reg         cross_req,
  output reg         cross_write,
  output reg  [9:0]  cross_addr,
  output reg  [31:0] cross_wdata,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata
);

  reg  request;
  wire acknowledge;
  wire idle;
  wire start;

  // The acknowledge synchronizer resets to 1, so after a register reset no
  // request starts before the core's acknowledge has been seen low.
  llr_sync_2ff u_ack_sync (
    .clk         (rclk),
    .rst_n       (rrst_n),
    .reset_value (1'b1),
    .d           (cross_ack),
    .q           (acknowledge)
  );

  assign idle  = ~cross_req & ~reg_ack;
  assign start = idle & request & ~acknowledge;

  // request input
  always @(posedge rclk) begin
    if (!rrst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // The command is registered on the edge that first sees the request and
  // then held until the transfer is over, so the core always samples the
  // command that came with the request, even if a requester in reset
  // changes it.
  always @(posedge rclk) begin
    if (rrst_n && idle && !request) begin
      cross_write <= reg_write;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // handshake
  always @(posedge rclk) begin
    if (!rrst_n) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (start) begin
      cross_req <= 1'b1;
    end else if (cross_req && acknowledge) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b1;
      reg_rdata <= cross_rdata;
    end else if (reg_ack && !request) begin
      reg_ack   <= 1'b0;
    end
  end

endmodule
