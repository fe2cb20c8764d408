// ---------------------------------------------------------------
// llr_reg_port_tb.sv  Unit testbench of the register port crossing
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_reg_port_tb;

  localparam PORTS            = 8;
  localparam PORT_WORDS       = 32;
  localparam CORE_RESET_NS    = 8.0;
  localparam REGISTER_RESET_NS = 20.0;
  localparam ACCESS_TIMEOUT   = 400;
  localparam WATCHDOG_NS      = 400000;

  localparam [31:0] ID_VALUE  = 32'h4C4C_5201;
  localparam logic [9:0] UNMAPPED [9] = '{10'h002, 10'h003, 10'h009, 10'h00B, 10'h010, 10'h0FF, 10'h200, 10'h2A1, 10'h3FF};
  localparam CAP_DEFAULT      = 1024;
  localparam RESERVE_DEFAULT  = 32;

  // rclk runs slightly off 5 ns so that its phase to clk sweeps all values
  reg clk    = 1'b0;
  reg rclk   = 1'b0;
  reg rst_n  = 1'b0;
  reg rrst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.23;
    forever #2.5063 rclk = ~rclk;
  end

  // ---------------------------------------------------------------
  // design: resets as in the tile, front end, core
  // ---------------------------------------------------------------

  wire core_sync_rst_n;
  wire register_rst_n;
  reg  core_stage_rst_n;
  reg  core_rst_n;

  llr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n_out   (core_sync_rst_n)
  );

  llr_reset_sync u_register_reset_sync (
    .clk         (rclk),
    .async_rst_n (rrst_n),
    .rst_n_out   (register_rst_n)
  );

  always @(posedge clk) begin
    core_stage_rst_n <= core_sync_rst_n;
    core_rst_n       <= core_stage_rst_n;
  end

  reg          reg_req   = 1'b0;
  reg          reg_write = 1'b0;
  reg  [9:0]   reg_addr  = 10'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         cross_req;
  wire         cross_write;
  wire [9:0]   cross_addr;
  wire [31:0]  cross_wdata;
  wire         cross_ack;
  wire [31:0]  cross_rdata;
  wire [7:0]   csr_req;
  wire         csr_write;
  wire [4:0]   csr_addr;
  wire [31:0]  csr_wdata;
  reg  [7:0]   csr_ack   = 8'd0;
  reg  [255:0] csr_rdata = 256'd0;
  wire [43:0]  pool_cap;
  wire [7:0]   pool_reserve;
  wire [43:0]  pool_free;

  assign pool_free = {11'd1234, 11'd567, 11'd89, 11'd2047};

  llr_reg_front u_front (
    .rclk        (rclk),
    .rrst_n      (register_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  llr_reg_core u_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .pool_cap     (pool_cap),
    .pool_reserve (pool_reserve),
    .pool_free    (pool_free)
  );

  int errors;

  // nothing is judged before the first reset has acted
  bit started = 1'b0;

  task automatic fail(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // ---------------------------------------------------------------
  // port register buses: eight partitions, reset with the core
  // ---------------------------------------------------------------

  logic [31:0] port_words [PORTS][PORT_WORDS];
  int          ack_countdown [PORTS];
  logic [31:0] ack_data [PORTS];
  int          csr_requests;
  int          csr_open;
  reg          core_rst_n_last = 1'b0;

  always @(posedge clk) begin
    core_rst_n_last <= core_rst_n;
  end

  always @(posedge clk) begin
    if (!core_rst_n || !started) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int word = 0; word < PORT_WORDS; word++) begin
          port_words[port][word] <= 32'd0;
        end
        ack_countdown[port] <= 0;
      end
      csr_ack  <= 8'd0;
      csr_open <= 0;

      // a request launched on the edge that began the reset is dropped here
      if (csr_req != 8'd0 && !core_rst_n_last && started) begin
        fail("csr_req while the core is in reset");
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        csr_ack[port] <= 1'b0;
        if (ack_countdown[port] == 1) begin
          csr_ack[port]                <= 1'b1;
          csr_rdata[32 * port +: 32]   <= ack_data[port];
          csr_open                     <= 0;
        end
        if (ack_countdown[port] > 0) begin
          ack_countdown[port] <= ack_countdown[port] - 1;
        end
        if (csr_req[port]) begin
          csr_requests++;
          if (csr_open != 0) begin
            fail("csr_req while an access is open");
          end
          if ($countones(csr_req) != 1) begin
            fail("csr_req to several ports at once");
          end
          csr_open <= 1;
          ack_countdown[port] <= $urandom_range(1, 4);
          if (csr_write) begin
            port_words[port][csr_addr] <= csr_wdata;
            ack_data[port]             <= 32'd0;
          end else begin
            ack_data[port] <= port_words[port][csr_addr];
          end
        end
      end
    end
  end

  // csr_req is a single-cycle pulse
  reg [7:0] csr_req_last = 8'd0;

  always @(posedge clk) begin
    csr_req_last <= csr_req;
    if ((csr_req & csr_req_last) != 8'd0 && started) begin
      fail("csr_req longer than one cycle");
    end
  end

  // ---------------------------------------------------------------
  // four-phase rules at the register port
  // ---------------------------------------------------------------

  // The requester is reset with the front end, so the rules are not
  // checked from a register reset until the front end has left it.
  reg        ack_last   = 1'b0;
  reg [31:0] rdata_last = 32'd0;
  int        acknowledges;
  bit        checking;

  always @(posedge rclk) begin
    if (reg_ack && !ack_last) begin
      acknowledges++;
      if (!reg_req && checking) begin
        fail("reg_ack raised without a request");
      end
    end
    if (!reg_ack && ack_last && reg_req && checking) begin
      fail("reg_ack dropped while the request is up");
    end
    if (reg_ack && ack_last && reg_rdata != rdata_last) begin
      fail("reg_rdata changed while reg_ack is up");
    end
    ack_last   <= reg_ack;
    rdata_last <= reg_rdata;
  end

  // ---------------------------------------------------------------
  // data held stable across the crossing
  // ---------------------------------------------------------------

  // The core samples the command while its synchronized request is up, up
  // to two clk edges after cross_req falls; the front end samples the read
  // data up to two rclk edges after cross_ack falls. Each window has two
  // clk cycles of margin for skew in the crossing.
  localparam REQUEST_HOLD_NS     = 4.0;
  localparam ACKNOWLEDGE_HOLD_NS = 12.0;

  // A change on the edge that raises the request or acknowledge is fine.
  realtime request_rise     = 0.0;
  realtime request_fall     = 0.0;
  realtime acknowledge_rise = 0.0;
  realtime acknowledge_fall = 0.0;

  always @(posedge cross_req) begin
    request_rise = $realtime;
  end

  always @(negedge cross_req) begin
    request_fall = $realtime;
  end

  always @(posedge cross_ack) begin
    acknowledge_rise = $realtime;
  end

  always @(negedge cross_ack) begin
    acknowledge_fall = $realtime;
  end

  always @(cross_write or cross_addr or cross_wdata) begin
    #0;
    if (started && cross_req && request_rise < $realtime) begin
      fail("command changed while the request is up");
    end
    if (started && request_fall > 0.0 && $realtime - request_fall < REQUEST_HOLD_NS) begin
      fail($sformatf("command changed while the core may still sample it, %0.3f ns after the request fell", $realtime - request_fall));
    end
  end

  always @(cross_rdata) begin
    #0;
    if (started && cross_ack && acknowledge_rise < $realtime) begin
      fail("read data changed while the acknowledge is up");
    end
    if (started && acknowledge_fall > 0.0 && $realtime - acknowledge_fall < ACKNOWLEDGE_HOLD_NS) begin
      fail($sformatf("read data changed while the front end may still sample it, %0.3f ns after the acknowledge fell", $realtime - acknowledge_fall));
    end
  end

  // ---------------------------------------------------------------
  // model of the register contents
  // ---------------------------------------------------------------

  logic [31:0] model_scratch;
  logic [10:0] model_cap [4];
  logic [7:0]  model_reserve;
  logic [31:0] model_port [PORTS][PORT_WORDS];

  task automatic model_core_reset();
    for (int port = 0; port < PORTS; port++) begin
      for (int word = 0; word < PORT_WORDS; word++) begin
        model_port[port][word] = 32'd0;
      end
    end
    model_scratch = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      model_cap[lane] = 11'(CAP_DEFAULT);
    end
    model_reserve = 8'(RESERVE_DEFAULT);
  endtask

  function automatic logic [31:0] model_read(input logic [9:0] address);
    logic [31:0] value;
    value = 32'd0;
    if (address[9:8] == 2'b01) begin
      value = model_port[address[7:5]][address[4:0]];
    end else if (address[9:4] == 6'd0) begin
      case (address[3:0])
        4'h0: value = ID_VALUE;
        4'h1: value = model_scratch;
        4'h4: value = {21'd0, model_cap[0]};
        4'h5: value = {21'd0, model_cap[1]};
        4'h6: value = {21'd0, model_cap[2]};
        4'h7: value = {21'd0, model_cap[3]};
        4'h8: value = {24'd0, model_reserve};
        4'hC: value = {21'd0, pool_free[10:0]};
        4'hD: value = {21'd0, pool_free[21:11]};
        4'hE: value = {21'd0, pool_free[32:22]};
        4'hF: value = {21'd0, pool_free[43:33]};
        default: value = 32'd0;
      endcase
    end
    return value;
  endfunction

  task automatic model_write(input logic [9:0] address, input logic [31:0] value);
    if (address[9:8] == 2'b01) begin
      model_port[address[7:5]][address[4:0]] = value;
    end else if (address[9:4] == 6'd0) begin
      case (address[3:0])
        4'h1: model_scratch   = value;
        4'h4: model_cap[0]    = value[10:0];
        4'h5: model_cap[1]    = value[10:0];
        4'h6: model_cap[2]    = value[10:0];
        4'h7: model_cap[3]    = value[10:0];
        4'h8: model_reserve   = value[7:0];
        default: ;
      endcase
    end
  endtask

  // ---------------------------------------------------------------
  // requester on rclk
  // ---------------------------------------------------------------

  // raise the request; returns at once
  task automatic start_access(input bit write, input logic [9:0] address, input logic [31:0] value);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
  endtask

  // wait for the acknowledge, then finish the handshake
  task automatic finish_access(output logic [31:0] value, output bit timed_out);
    int waited;
    waited    = 0;
    timed_out = 1'b0;
    while (!reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge rclk);
      waited++;
    end
    if (!reg_ack) begin
      timed_out = 1'b1;
      fail($sformatf("no acknowledge for address %03h", reg_addr));
      reg_req = 1'b0;
      return;
    end
    value = reg_rdata;
    @(negedge rclk);
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge rclk);
      waited++;
    end
    if (reg_ack) begin
      fail("reg_ack stays up after the request dropped");
    end
  endtask

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] value, output logic [31:0] read_value);
    bit timed_out;
    @(negedge rclk);
    start_access(write, address, value);
    @(negedge rclk);
    finish_access(read_value, timed_out);
  endtask

  task automatic write_checked(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] read_value;
    access(1'b1, address, value, read_value);
    model_write(address, value);
  endtask

  task automatic read_checked(input logic [9:0] address, input string step);
    logic [31:0] read_value;
    logic [31:0] expected;
    expected = model_read(address);
    access(1'b0, address, 32'd0, read_value);
    if (read_value !== expected) begin
      fail($sformatf("%s: address %03h read %08h, expected %08h", step, address, read_value, expected));
    end
  endtask

  // A requester in reset drops its request and its command
  task automatic abort_access();
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 10'($urandom);
    reg_wdata = $urandom;
  endtask

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_pulse();
    rrst_n = 1'b0;
    #(REGISTER_RESET_NS);
    rrst_n = 1'b1;
  endtask

  // wait until the core reset has passed the pipeline and cleared state
  task automatic settle_core();
    repeat (6) @(posedge clk);
    wait (core_rst_n == 1'b1);
    model_core_reset();
  endtask

  // ---------------------------------------------------------------
  // cases
  // ---------------------------------------------------------------

  function automatic logic [9:0] port_address(input int port, input int word);
    return 10'h100 + 10'(32 * port + word);
  endfunction

  task automatic case_map();
    logic [31:0] read_value;
    read_checked(10'h000, "ID");
    write_checked(10'h000, 32'hFFFF_FFFF);
    read_checked(10'h000, "ID after a write");
    read_checked(10'h001, "SCRATCH default");
    write_checked(10'h001, 32'hA5A5_0F0F);
    read_checked(10'h001, "SCRATCH");
    for (int lane = 0; lane < 4; lane++) begin
      read_checked(10'h004 + 10'(lane), "POOL_CAP default");
      write_checked(10'h004 + 10'(lane), 32'hFFFF_F000 | 32'(100 * lane + 6));
      read_checked(10'h004 + 10'(lane), "POOL_CAP");
      read_checked(10'h00C + 10'(lane), "POOL_FREE");
      write_checked(10'h00C + 10'(lane), 32'h0000_0001);
      read_checked(10'h00C + 10'(lane), "POOL_FREE after a write");
    end
    read_checked(10'h008, "POOL_RESERVE default");
    write_checked(10'h008, 32'h0000_1F3C);
    read_checked(10'h008, "POOL_RESERVE");
    if (pool_reserve !== 8'h3C || pool_cap[10:0] !== 11'd6 || pool_cap[43:33] !== 11'd306) begin
      fail("pool configuration outputs do not follow the registers");
    end
    for (int port = 0; port < PORTS; port++) begin
      write_checked(port_address(port, port + 3), 32'h1000_0000 * (port + 1) + 32'(port));
      write_checked(port_address(port, 31), ~(32'h0101_0101 * (port + 1)));
    end
    for (int port = 0; port < PORTS; port++) begin
      read_checked(port_address(port, port + 3), "port register");
      read_checked(port_address(port, 31), "port register, last word");
      read_checked(port_address(port, 0), "port register, untouched");
    end
    foreach (UNMAPPED[index]) begin
      write_checked(UNMAPPED[index], 32'hDEAD_BEEF);
      read_checked(UNMAPPED[index], "unmapped");
    end
    read_checked(10'h001, "SCRATCH after unmapped writes");
  endtask

  // A core reset at every offset of a transfer: the access completes once,
  // after the reset, and the port keeps working.
  task automatic case_core_reset();
    logic [31:0] read_value;
    logic [31:0] previous;
    bit          timed_out;
    int          acknowledges_before;
    for (int offset = 0; offset < 64; offset++) begin
      write_checked(10'h001, 32'h5000_0000 + 32'(offset));
      previous = model_scratch;
      acknowledges_before = acknowledges;
      @(negedge rclk);
      start_access(1'b0, 10'h001, 32'd0);
      fork
        begin
          #(0.5 * offset);
          core_reset_pulse();
        end
        begin
          finish_access(read_value, timed_out);
        end
      join
      settle_core();
      if (!timed_out && read_value !== previous && read_value !== 32'd0) begin
        fail($sformatf("core reset at offset %0d: SCRATCH read %08h, expected %08h or the default", offset, read_value, previous));
      end
      if (acknowledges != acknowledges_before + 1) begin
        fail($sformatf("core reset at offset %0d: %0d acknowledges for one access", offset, acknowledges - acknowledges_before));
      end

      // write through the reset, to a port register this time
      @(negedge rclk);
      start_access(1'b1, port_address(offset % PORTS, 5), 32'hC0DE_0000 + 32'(offset));
      fork
        begin
          #(0.5 * offset);
          core_reset_pulse();
        end
        begin
          finish_access(read_value, timed_out);
        end
      join
      settle_core();
      access(1'b0, port_address(offset % PORTS, 5), 32'd0, read_value);
      if (read_value !== 32'hC0DE_0000 + 32'(offset) && read_value !== 32'd0) begin
        fail($sformatf("core reset at offset %0d: port write read back as %08h", offset, read_value));
      end
      model_port[offset % PORTS][5] = read_value;
      read_checked(10'h000, "ID after a core reset");
      read_checked(10'h004, "POOL_CAP default after a core reset");
    end
  endtask

  // An access raised in the first rclk cycle after the core reset ends.
  task automatic case_core_reset_first_cycle();
    logic [31:0] read_value;
    bit          timed_out;
    write_checked(10'h001, 32'h1234_5678);
    write_checked(10'h005, 32'h0000_0055);
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge clk);
      #(0.1 * delay);
      core_reset_pulse();
      @(posedge rclk);
      #0.1;
      start_access(1'b0, 10'h005, 32'd0);
      finish_access(read_value, timed_out);
      if (read_value !== 32'(CAP_DEFAULT)) begin
        fail($sformatf("first access after a core reset read %08h, expected the default", read_value));
      end
      if (core_rst_n !== 1'b1) begin
        wait (core_rst_n == 1'b1);
      end
      model_core_reset();
      read_checked(10'h001, "SCRATCH after a core reset");
      write_checked(10'h005, 32'h0000_0055);
    end
  endtask

  // A register reset at every offset of a transfer: the requester is reset
  // as well and drops its request; an access raised in the first cycle
  // after the reset must return its own data, never the aborted one's.
  task automatic case_register_reset();
    logic [31:0] read_value;
    bit          timed_out;
    int          cycles;
    for (int port = 0; port < PORTS; port++) begin
      write_checked(port_address(port, 7), 32'hAAAA_0000 + 32'(port));
      write_checked(port_address(port, 9), 32'h9999_0000 + 32'(port));
    end
    for (int offset = 0; offset < 64; offset++) begin
      @(negedge rclk);
      start_access(1'b0, port_address(offset % PORTS, 7), 32'd0);
      #(0.5 * offset);
      checking = 1'b0;
      rrst_n   = 1'b0;
      abort_access();
      fork
        begin
          #(REGISTER_RESET_NS);
          rrst_n = 1'b1;
        end
        begin
          repeat (3) @(posedge rclk);
          #0.1;
          while (!rrst_n) begin
            if (reg_ack) begin
              fail($sformatf("register reset at offset %0d: reg_ack up during the reset", offset));
              break;
            end
            #0.1;
          end
        end
      join
      @(posedge rclk);
      #0.1;
      start_access(1'b0, port_address((offset + 3) % PORTS, 9), 32'd0);
      finish_access(read_value, timed_out);
      checking = 1'b1;
      if (read_value !== 32'h9999_0000 + 32'((offset + 3) % PORTS)) begin
        fail($sformatf("register reset at offset %0d: first access read %08h", offset, read_value));
      end
      read_checked(port_address(offset % PORTS, 7), "port register after a register reset");
    end
  endtask

  // A register write cut by a register reset takes effect or not, and the
  // port keeps working.
  task automatic case_register_reset_write();
    logic [31:0] read_value;
    for (int offset = 0; offset < 30; offset++) begin
      @(negedge rclk);
      start_access(1'b1, 10'h001, 32'h7700_0000 + 32'(offset));
      #(0.7 * offset);
      checking = 1'b0;
      rrst_n   = 1'b0;
      abort_access();
      #(REGISTER_RESET_NS);
      rrst_n = 1'b1;
      access(1'b0, 10'h001, 32'd0, read_value);
      checking = 1'b1;
      if (read_value !== model_scratch && read_value !== 32'h7700_0000 + 32'(offset)) begin
        fail($sformatf("register reset during a write: SCRATCH read %08h", read_value));
      end
      model_scratch = read_value;
    end
  endtask

  // Both resets together, in mid-transfer, then an access in the first
  // cycle after they end.
  task automatic case_both_resets();
    logic [31:0] read_value;
    bit          timed_out;
    for (int offset = 0; offset < 20; offset++) begin
      @(negedge rclk);
      start_access(1'b1, 10'h001, 32'h3300_0000 + 32'(offset));
      #(0.9 * offset);
      checking = 1'b0;
      rst_n    = 1'b0;
      rrst_n   = 1'b0;
      abort_access();
      #(REGISTER_RESET_NS);
      rst_n  = 1'b1;
      rrst_n = 1'b1;
      @(posedge rclk);
      #0.1;
      start_access(1'b0, 10'h001, 32'd0);
      finish_access(read_value, timed_out);
      checking = 1'b1;
      if (read_value !== 32'd0) begin
        fail($sformatf("both resets at offset %0d: SCRATCH read %08h, expected the default", offset, read_value));
      end
      model_core_reset();
    end
  endtask

  // ---------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------

  initial begin
    errors       = 0;
    checking     = 1'b0;
    acknowledges = 0;
    csr_requests = 0;
    model_core_reset();
    #(REGISTER_RESET_NS);
    rst_n  = 1'b1;
    rrst_n = 1'b1;
    wait (core_rst_n == 1'b1);
    repeat (4) @(negedge rclk);
    checking = 1'b1;
    started  = 1'b1;

    case_map();
    $display("case register map done, errors %0d", errors);
    case_core_reset();
    $display("case core reset done, errors %0d", errors);
    case_core_reset_first_cycle();
    $display("case first cycle after a core reset done, errors %0d", errors);
    case_register_reset();
    $display("case register reset done, errors %0d", errors);
    case_register_reset_write();
    $display("case register reset during a write done, errors %0d", errors);
    case_both_resets();
    $display("case both resets done, errors %0d", errors);
    case_map();
    $display("case register map again done, errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("register port bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog");
    $error("register port bench timed out");
    $finish;
  end

endmodule
