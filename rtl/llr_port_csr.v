// ---------------------------------------------------------------
// llr_port_csr.v  Port registers and counters
// ---------------------------------------------------------------

module llr_port_csr (
  input  wire        clk,
  input  wire        rst_n,

  // register bus
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [4:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,

  // status and counter increments
  input  wire [1:0]  link_state,
  input  wire        good_increment,
  input  wire        corrected_increment,
  input  wire        failed_increment,
  input  wire        forced_increment,
  input  wire [4:0]  duplicate_increment,
  input  wire [3:0]  ack_dropped_increment,
  input  wire        nak_sent_increment,
  input  wire [2:0]  nak_accepted_increment,
  input  wire [2:0]  nak_ignored_increment,

  // settings
  output reg  [7:0]  init_window,
  output reg  [10:0] replay_hold
);

  localparam ADDR_LINK_STATE      = 5'h00;
  localparam ADDR_CW_GOOD         = 5'h01;
  localparam ADDR_CW_CORRECTED    = 5'h02;
  localparam ADDR_CW_FAILED       = 5'h03;
  localparam ADDR_CW_FORCED       = 5'h04;
  localparam ADDR_FLIT_DUPLICATE  = 5'h05;
  localparam ADDR_ACK_DROPPED     = 5'h06;
  localparam ADDR_NAK_SENT        = 5'h07;
  localparam ADDR_NAK_ACCEPTED    = 5'h08;
  localparam ADDR_NAK_IGNORED     = 5'h09;
  localparam ADDR_INIT_WINDOW     = 5'h10;
  localparam ADDR_SCRATCH         = 5'h11;
  localparam ADDR_REPLAY_HOLD     = 5'h12;
  localparam INIT_WINDOW_RESET    = 8'd128;
  localparam REPLAY_HOLD_RESET    = 11'd1024;

  // ---------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------
  // The request register takes the reset input itself, so that a request
  // in the first cycle after reset is taken; the rest of the unit takes a
  // registered copy, one cycle later, which keeps the late reset input off
  // the counters and the read multiplexer.
  reg unit_rst_n;

  always @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  reg        request;
  reg        request_write;
  reg [4:0]  request_addr;
  reg [31:0] request_wdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 5'd0;
      request_wdata <= 32'd0;
    end else begin
      request       <= csr_req;
      request_write <= csr_write;
      request_addr  <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------
  reg [31:0] cw_good;
  reg [31:0] cw_corrected;
  reg [31:0] cw_failed;
  reg [31:0] cw_forced;
  reg [31:0] flit_duplicate;
  reg [31:0] ack_dropped;
  reg [31:0] nak_sent;
  reg [31:0] nak_accepted;
  reg [31:0] nak_ignored;
  reg [31:0] scratch;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      cw_good        <= 32'd0;
      cw_corrected   <= 32'd0;
      cw_failed      <= 32'd0;
      cw_forced      <= 32'd0;
      flit_duplicate <= 32'd0;
      ack_dropped    <= 32'd0;
      nak_sent       <= 32'd0;
      nak_accepted   <= 32'd0;
      nak_ignored    <= 32'd0;
    end else begin
      cw_good        <= cw_good        + {31'd0, good_increment};
      cw_corrected   <= cw_corrected   + {31'd0, corrected_increment};
      cw_failed      <= cw_failed      + {31'd0, failed_increment};
      cw_forced      <= cw_forced      + {31'd0, forced_increment};
      flit_duplicate <= flit_duplicate + {27'd0, duplicate_increment};
      ack_dropped    <= ack_dropped    + {28'd0, ack_dropped_increment};
      nak_sent       <= nak_sent       + {31'd0, nak_sent_increment};
      nak_accepted   <= nak_accepted   + {29'd0, nak_accepted_increment};
      nak_ignored    <= nak_ignored    + {29'd0, nak_ignored_increment};
    end
  end

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  wire write_strobe;

  assign write_strobe = request & request_write;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      init_window <= INIT_WINDOW_RESET;
      scratch     <= 32'd0;
      replay_hold <= REPLAY_HOLD_RESET;
    end else if (write_strobe) begin
      if (request_addr == ADDR_INIT_WINDOW) begin
        init_window <= request_wdata[7:0];
      end
      if (request_addr == ADDR_SCRATCH) begin
        scratch <= request_wdata;
      end
      if (request_addr == ADDR_REPLAY_HOLD) begin
        replay_hold <= request_wdata[10:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------
  reg [31:0] read_value;

  always @(*) begin
    case (request_addr)
      ADDR_LINK_STATE:     read_value = {30'd0, link_state};
      ADDR_CW_GOOD:        read_value = cw_good;
      ADDR_CW_CORRECTED:   read_value = cw_corrected;
      ADDR_CW_FAILED:      read_value = cw_failed;
      ADDR_CW_FORCED:      read_value = cw_forced;
      ADDR_FLIT_DUPLICATE: read_value = flit_duplicate;
      ADDR_ACK_DROPPED:    read_value = ack_dropped;
      ADDR_NAK_SENT:       read_value = nak_sent;
      ADDR_NAK_ACCEPTED:   read_value = nak_accepted;
      ADDR_NAK_IGNORED:    read_value = nak_ignored;
      ADDR_INIT_WINDOW:    read_value = {24'd0, init_window};
      ADDR_SCRATCH:        read_value = scratch;
      ADDR_REPLAY_HOLD:    read_value = {21'd0, replay_hold};
      default:             read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      csr_ack   <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack   <= request;
      csr_rdata <= (request & ~request_write) ? read_value : 32'd0;
    end
  end

endmodule
