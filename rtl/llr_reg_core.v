// ---------------------------------------------------------------
// llr_reg_core.v  Register file and port register buses on clk
// ---------------------------------------------------------------

module llr_reg_core (
  input  wire         clk,
  input  wire         rst_n,

  // crossing from the front end
  input  wire         cross_req,
  input  wire         cross_write,
  input  wire [9:0]   cross_addr,
  input  wire [31:0]  cross_wdata,
  output reg          cross_ack,
  output reg  [31:0]  cross_rdata,

  // port register buses, port p at bit p and bits [32p+31:32p]
  output reg  [7:0]   csr_req,
  output wire         csr_write,
  output wire [4:0]   csr_addr,
  output wire [31:0]  csr_wdata,
  input  wire [7:0]   csr_ack,
  input  wire [255:0] csr_rdata,

  // credit pool, VL v at bits [11v+10:11v]
  output wire [43:0]  pool_cap,
  output reg  [7:0]   pool_reserve,
  input  wire [43:0]  pool_free
);

  localparam [31:0] ID_VALUE        = 32'h4C4C_5201;
  localparam [10:0] CAP_DEFAULT     = 11'd1024;
  localparam [7:0]  RESERVE_DEFAULT = 8'd32;

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_EXECUTE = 2'd1;
  localparam [1:0] STATE_PORT    = 2'd2;
  localparam [1:0] STATE_DONE    = 2'd3;

  // The core waits this many cycles after its reset before it takes a
  // request. A reset that cut short an acknowledge may still let the
  // front end take it, and the wait keeps the repeated access from
  // changing cross_rdata while the front end samples it.
  localparam [2:0] SETTLE_CYCLES = 3'd6;

  wire        request;
  reg  [1:0]  state;
  reg  [2:0]  settle;
  reg         command_write;
  reg  [9:0]  command_addr;
  reg  [31:0] command_wdata;
  reg  [31:0] scratch;
  reg  [10:0] cap [0:3];
  reg  [31:0] local_rdata;
  wire [2:0]  port_index;
  wire        port_space;
  wire        local_space;
  wire        port_done;

  llr_sync_2ff u_req_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_value (1'b0),
    .d           (cross_req),
    .q           (request)
  );

  // decode
  assign port_space  = command_addr[9:8] == 2'b01;
  assign local_space = command_addr[9:4] == 6'd0;
  assign port_index  = command_addr[7:5];
  assign port_done   = csr_ack[port_index];

  // port register bus
  assign csr_write = command_write;
  assign csr_addr  = command_addr[4:0];
  assign csr_wdata = command_wdata;

  // pool configuration
  assign pool_cap = {cap[3], cap[2], cap[1], cap[0]};

  // local read
  always @(*) begin
    local_rdata = 32'd0;
    if (local_space) begin
      case (command_addr[3:0])
        4'h0:    local_rdata = ID_VALUE;
        4'h1:    local_rdata = scratch;
        4'h4:    local_rdata = {21'd0, cap[0]};
        4'h5:    local_rdata = {21'd0, cap[1]};
        4'h6:    local_rdata = {21'd0, cap[2]};
        4'h7:    local_rdata = {21'd0, cap[3]};
        4'h8:    local_rdata = {24'd0, pool_reserve};
        4'hC:    local_rdata = {21'd0, pool_free[10:0]};
        4'hD:    local_rdata = {21'd0, pool_free[21:11]};
        4'hE:    local_rdata = {21'd0, pool_free[32:22]};
        4'hF:    local_rdata = {21'd0, pool_free[43:33]};
        default: local_rdata = 32'd0;
      endcase
    end
  end

  // post-reset wait
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 3'd1;
    end
  end

  // command capture; the front end holds its command while the request is up
  always @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_addr  <= 10'd0;
    end else if (state == STATE_IDLE && request) begin
      command_write <= cross_write;
      command_addr  <= cross_addr;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_IDLE && request) begin
      command_wdata <= cross_wdata;
    end
  end

  // access sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      cross_ack <= 1'b0;
      csr_req   <= 8'd0;
    end else begin
      csr_req <= 8'd0;
      case (state)
        STATE_IDLE: begin
          if (request && settle == SETTLE_CYCLES) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (port_space) begin
            csr_req[port_index] <= 1'b1;
            state               <= STATE_PORT;
          end else begin
            cross_ack <= 1'b1;
            state     <= STATE_DONE;
          end
        end
        STATE_PORT: begin
          if (port_done) begin
            cross_ack <= 1'b1;
            state     <= STATE_DONE;
          end
        end
        default: begin
          if (!request) begin
            cross_ack <= 1'b0;
            state     <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data is not reset: it must stay valid for a front end that
  // already saw the acknowledge when a core reset began.
  always @(posedge clk) begin
    if (rst_n && state == STATE_EXECUTE && !port_space) begin
      cross_rdata <= command_write ? 32'd0 : local_rdata;
    end else if (rst_n && state == STATE_PORT && port_done) begin
      cross_rdata <= command_write ? 32'd0 : csr_rdata[32 * port_index +: 32];
    end
  end

  // top registers
  always @(posedge clk) begin
    if (!rst_n) begin
      scratch      <= 32'd0;
      cap[0]       <= CAP_DEFAULT;
      cap[1]       <= CAP_DEFAULT;
      cap[2]       <= CAP_DEFAULT;
      cap[3]       <= CAP_DEFAULT;
      pool_reserve <= RESERVE_DEFAULT;
    end else if (state == STATE_EXECUTE && command_write && local_space) begin
      case (command_addr[3:0])
        4'h1:    scratch      <= command_wdata;
        4'h4:    cap[0]       <= command_wdata[10:0];
        4'h5:    cap[1]       <= command_wdata[10:0];
        4'h6:    cap[2]       <= command_wdata[10:0];
        4'h7:    cap[3]       <= command_wdata[10:0];
        4'h8:    pool_reserve <= command_wdata[7:0];
        default: ;
      endcase
    end
  end

endmodule
