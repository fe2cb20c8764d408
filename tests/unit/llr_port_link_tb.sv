// ---------------------------------------------------------------
// llr_port_link_tb.sv  Two port partitions linked back to back
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_port_link_tb;

  localparam PORTS          = 2;
  localparam GROUPS         = 17;
  localparam PARITY         = 15;
  localparam FLITS_PER_VL   = 3000;
  localparam RESET_CYCLES   = 8;
  localparam TRAFFIC_CYCLES = 30000;
  localparam DRAIN_CYCLES   = 20000;
  localparam WATCHDOG_NS    = 200000;
  localparam ACCEPT_OFFSET  = 57;
  localparam REPLAY_LIMIT   = 5;
  localparam REPLAY_WINDOW  = 12;
  localparam MAGIC          = 16'hF17E;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int unsigned cycle = 0;
  int unsigned seed = 1;
  int          errors = 0;
  int          replay_latency_max = 0;
  int          replay_measured = 0;
  bit          traffic_on = 1'b1;
  bit          ready_drops_on = 1'b0;
  bit          reset_test = 1'b0;
  bit          rate_test = 1'b0;
  bit          rate_window = 1'b0;
  int          rate_slots = 0;
  int          rate_flits = 0;
  bit          losses_allowed = 1'b0;
  logic        port_rst_n [0:1] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned random_below(int unsigned limit);
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) % limit;
  endfunction

  // ---------------------------------------------------------------
  // GF(2^10) and the RS(272,257) parity of the PCS encoder
  // ---------------------------------------------------------------
  int generator [0:PARITY];

  function automatic int gf_multiply(int a, int b);
    int product = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ (a << bit_index);
      end
    end
    for (int bit_index = 19; bit_index >= 10; bit_index--) begin
      if (product[bit_index]) begin
        product = product ^ (32'h409 << (bit_index - 10));
      end
    end
    return product;
  endfunction

  initial begin
    int root = 1;
    for (int i = 0; i <= PARITY; i++) begin
      generator[i] = 0;
    end
    generator[0] = 1;
    for (int i = 0; i < PARITY; i++) begin
      for (int j = i + 1; j > 0; j--) begin
        generator[j] = generator[j - 1] ^ gf_multiply(generator[j], root);
      end
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 2);
    end
  end

  // fills the parity of group 16 from symbols 0..256
  function automatic void encode(ref logic [159:0] codeword [0:GROUPS-1]);
    int remainder [0:PARITY-1];
    int feedback;
    for (int j = 0; j < PARITY; j++) begin
      remainder[j] = 0;
    end
    for (int index = 0; index < 257; index++) begin
      feedback = int'(codeword[index / 16][10 * (index % 16) +: 10]) ^ remainder[PARITY - 1];
      for (int j = PARITY - 1; j > 0; j--) begin
        remainder[j] = remainder[j - 1] ^ gf_multiply(feedback, generator[j]);
      end
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    for (int k = 1; k < 16; k++) begin
      codeword[16][10 * k +: 10] = remainder[PARITY - k][9:0];
    end
  endfunction

  // ---------------------------------------------------------------
  // Flit payload: magic, source port, VL, index and a check word
  // ---------------------------------------------------------------
  function automatic logic [127:0] make_flit(int source, int vl, int index);
    logic [31:0] check;
    check = 32'(index) * 32'h9E3779B9 ^ 32'(source * 4 + vl);
    return {MAGIC, 8'(source), 8'(vl), 32'(index), check, 32'(index) ^ 32'hFFFF0000};
  endfunction

  // ---------------------------------------------------------------
  // Ports and their PCS links and crossbar models
  // ---------------------------------------------------------------
  logic         pcs_rx_valid [0:PORTS-1];
  logic         pcs_rx_sof   [0:PORTS-1];
  logic [159:0] pcs_rx_data  [0:PORTS-1];
  logic         pcs_tx_ready [0:PORTS-1];
  wire          pcs_tx_valid [0:PORTS-1];
  wire          pcs_tx_sof   [0:PORTS-1];
  wire  [159:0] pcs_tx_data  [0:PORTS-1];
  wire          xbi_valid    [0:PORTS-1];
  wire  [1:0]   xbi_vl       [0:PORTS-1];
  wire  [127:0] xbi_flit     [0:PORTS-1];
  wire          xbi_cw_id    [0:PORTS-1];
  wire          xbi_cw_valid [0:PORTS-1];
  wire          xbi_cw_good  [0:PORTS-1];
  logic         xbi_ready    [0:PORTS-1];
  logic         xbe_valid    [0:PORTS-1];
  logic [1:0]   xbe_vl       [0:PORTS-1];
  logic [127:0] xbe_flit     [0:PORTS-1];
  wire  [3:0]   xbe_ready    [0:PORTS-1];
  wire  [19:0]  crd_req      [0:PORTS-1];
  logic [19:0]  crd_gnt      [0:PORTS-1];
  logic         csr_req      [0:PORTS-1];
  logic         csr_write    [0:PORTS-1];
  logic [4:0]   csr_addr     [0:PORTS-1];
  logic [31:0]  csr_wdata    [0:PORTS-1];
  wire          csr_ack      [0:PORTS-1];
  wire  [31:0]  csr_rdata    [0:PORTS-1];

  // offered and delivered flits, by source port and VL
  int offered   [0:PORTS-1][0:3];
  int delivered [0:PORTS-1][0:3];
  int lost      [0:PORTS-1][0:3];

  genvar p;

  generate
    for (p = 0; p < PORTS; p = p + 1) begin : g_port
      wire [3:0] scan_out;

      llr_port dut (
        .clk          (clk),
        .rst_n        (port_rst_n[p]),
        .scan_en      (1'b0),
        .scan_in      (4'd0),
        .scan_out     (scan_out),
        .pcs_rx_valid (pcs_rx_valid[p]),
        .pcs_rx_sof   (pcs_rx_sof[p]),
        .pcs_rx_data  (pcs_rx_data[p]),
        .pcs_tx_ready (pcs_tx_ready[p]),
        .pcs_tx_valid (pcs_tx_valid[p]),
        .pcs_tx_sof   (pcs_tx_sof[p]),
        .pcs_tx_data  (pcs_tx_data[p]),
        .xbi_valid    (xbi_valid[p]),
        .xbi_vl       (xbi_vl[p]),
        .xbi_flit     (xbi_flit[p]),
        .xbi_cw_id    (xbi_cw_id[p]),
        .xbi_cw_valid (xbi_cw_valid[p]),
        .xbi_cw_good  (xbi_cw_good[p]),
        .xbi_ready    (xbi_ready[p]),
        .xbe_valid    (xbe_valid[p]),
        .xbe_vl       (xbe_vl[p]),
        .xbe_flit     (xbe_flit[p]),
        .xbe_ready    (xbe_ready[p]),
        .crd_req      (crd_req[p]),
        .crd_gnt      (crd_gnt[p]),
        .csr_req      (csr_req[p]),
        .csr_write    (csr_write[p]),
        .csr_addr     (csr_addr[p]),
        .csr_wdata    (csr_wdata[p]),
        .csr_ack      (csr_ack[p]),
        .csr_rdata    (csr_rdata[p])
      );

      // -------------------------------------------------------------
      // PCS transmit: pulls with at most one idle cycle between pulls
      // -------------------------------------------------------------
      logic [159:0] assembly [0:GROUPS-1];
      logic [159:0] link_queue [$];
      int           slot = 0;
      bit           idle_last = 1'b0;

      // NAKs of each codeword this port received: acceptance cycle and
      // the named number per VL (-1 where none)
      int nak_cycle [$];
      int nak_seq   [$][0:3];
      int tx_next   [0:3];

      always @(posedge clk) begin
        if (!port_rst_n[p]) begin
          pcs_tx_ready[p] <= 1'b0;
          slot            <= 0;
          idle_last       <= 1'b0;
          for (int v = 0; v < 4; v++) begin
            tx_next[v] = 0;
          end
        end else begin
          if (pcs_tx_ready[p] && pcs_tx_valid[p]) begin
            if ((slot == 0) != pcs_tx_sof[p]) begin
              $display("ERROR port %0d: sof on slot %0d", p, slot);
              errors++;
            end
            assembly[slot] = pcs_tx_data[p];
            if (p == 0 && rate_window && slot < 16) begin
              rate_slots++;
              if (pcs_tx_data[p][139]) begin
                rate_flits++;
              end
            end
            if (slot < 16 && pcs_tx_data[p][139]) begin
              int vl;
              int number;
              vl     = int'(pcs_tx_data[p][138:137]);
              number = int'(pcs_tx_data[p][136:128]);
              if (number == tx_next[vl]) begin
                tx_next[vl] = (tx_next[vl] + 1) % 512;
              end else begin
                for (int i = 0; i < nak_cycle.size(); i++) begin
                  if (nak_seq[i][vl] == number && int'(cycle) >= nak_cycle[i]) begin
                    if (int'(cycle) - nak_cycle[i] > replay_latency_max) begin
                      replay_latency_max = int'(cycle) - nak_cycle[i];
                    end
                    if (int'(cycle) - nak_cycle[i] > REPLAY_LIMIT) begin
                      $display("port %0d: replay of VL %0d flit %0d pulled %0d cycles after acceptance at %0d",
                               p, vl, number, int'(cycle) - nak_cycle[i], nak_cycle[i]);
                    end
                    replay_measured++;
                    nak_cycle.delete(i);
                    nak_seq.delete(i);
                    break;
                  end
                end
              end
            end
            if (slot == 16) begin
              if (assembly[16][159:10] != 150'd0) begin
                $display("ERROR port %0d: parity bits not zero", p);
                errors++;
              end
              encode(assembly);
              for (int g = 0; g < GROUPS; g++) begin
                link_queue.push_back(assembly[g]);
              end
              slot <= 0;
            end else begin
              slot <= slot + 1;
            end
          end
          while (nak_cycle.size() > 0 && int'(cycle) - nak_cycle[0] > REPLAY_WINDOW) begin
            nak_cycle.delete(0);
            nak_seq.delete(0);
          end
          if (idle_last || rate_test || random_below(8) != 0) begin
            pcs_tx_ready[p] <= 1'b1;
            idle_last       <= 1'b0;
          end else begin
            pcs_tx_ready[p] <= 1'b0;
            idle_last       <= 1'b1;
          end
        end
      end

      // -------------------------------------------------------------
      // PCS receive: codewords of the other port, 17 cycles each
      // -------------------------------------------------------------
      logic [159:0] incoming [0:GROUPS-1];
      int           group = GROUPS;
      int           gap_left = 0;

      always @(posedge clk) begin
        if (!port_rst_n[p]) begin
          pcs_rx_valid[p] <= 1'b0;
          pcs_rx_sof[p]   <= 1'b0;
          pcs_rx_data[p]  <= 160'd0;
          group           <= GROUPS;
        end else if (group < GROUPS) begin
          pcs_rx_valid[p] <= 1'b1;
          pcs_rx_sof[p]   <= group == 0;
          pcs_rx_data[p]  <= incoming[group];
          group           <= group + 1;
        end else if (gap_left > 0) begin
          pcs_rx_valid[p] <= 1'b0;
          pcs_rx_sof[p]   <= 1'b0;
          gap_left        <= gap_left - 1;
        end else if (g_port[1 - p].link_queue.size() >= GROUPS) begin
          bit corrupted;
          int errors_injected;
          for (int g = 0; g < GROUPS; g++) begin
            incoming[g] = g_port[1 - p].link_queue.pop_front();
          end
          corrupted       = 1'b0;
          errors_injected = 0;
          if (rate_test) begin
            errors_injected = 0;
          end else if (cycle > 3000 && random_below(100) == 0) begin
            errors_injected = 8;
          end else if (random_below(100) == 0) begin
            errors_injected = 2;
          end
          corrupted = (errors_injected != 0) || ready_drops_on || losses_allowed;
          for (int e = 0; e < errors_injected; e++) begin
            int position;
            position = (e * 34 + random_below(30)) % 272;
            incoming[position / 16][10 * (position % 16) +: 10] ^= 10'(1 + random_below(1023));
          end
          // NAKs this port will act on, measured from acceptance of codewords
          // that are neither corrupted nor exposed to forced failures
          if (!corrupted) begin
            int  named [0:3];
            bit  any;
            any = 1'b0;
            for (int s = 0; s < 4; s++) begin
              named[s] = -1;
              if (incoming[s][151]) begin
                named[s] = int'(incoming[s][148:140]);
                any      = 1'b1;
              end
            end
            if (any) begin
              nak_cycle.push_back(int'(cycle) + 1 + ACCEPT_OFFSET);
              nak_seq.push_back(named);
            end
          end
          pcs_rx_valid[p] <= 1'b1;
          pcs_rx_sof[p]   <= 1'b1;
          pcs_rx_data[p]  <= incoming[0];
          group           <= 1;
          gap_left        <= rate_test ? 0 : random_below(3);
        end else begin
          pcs_rx_valid[p] <= 1'b0;
          pcs_rx_sof[p]   <= 1'b0;
        end
      end

      // -------------------------------------------------------------
      // Crossbar egress: one register stage each way
      // -------------------------------------------------------------
      logic [3:0] ready_tile;
      int         next_vl = 0;

      always @(posedge clk) begin
        if (!port_rst_n[p]) begin
          ready_tile   <= 4'd0;
          xbe_valid[p] <= 1'b0;
          xbe_vl[p]    <= 2'd0;
          xbe_flit[p]  <= 128'd0;
          if (!losses_allowed) begin
            for (int v = 0; v < 4; v++) begin
              offered[p][v] = 0;
            end
          end
        end else begin
          int chosen;
          ready_tile <= xbe_ready[p];
          chosen = -1;
          for (int k = 0; k < 4; k++) begin
            int v;
            v = (next_vl + k) % 4;
            if (chosen < 0 && traffic_on && ready_tile[v] && offered[p][v] < FLITS_PER_VL &&
                (rate_test || random_below(4) != 0)) begin
              chosen = v;
            end
          end
          if (chosen >= 0) begin
            xbe_valid[p] <= 1'b1;
            xbe_vl[p]    <= 2'(chosen);
            xbe_flit[p]  <= make_flit(p, chosen, offered[p][chosen]);
            offered[p][chosen] = offered[p][chosen] + 1;
            next_vl      <= (chosen + 1) % 4;
          end else begin
            xbe_valid[p] <= 1'b0;
          end
        end
      end

      // pool: every request granted one cycle later
      always @(posedge clk) begin
        if (!port_rst_n[p]) begin
          crd_gnt[p] <= 20'd0;
        end else begin
          crd_gnt[p] <= crd_req[p];
        end
      end

      // -------------------------------------------------------------
      // Crossbar ingress: staging per codeword identifier
      // -------------------------------------------------------------
      logic [127:0] staged_flit [0:1][$];
      logic [1:0]   staged_vl   [0:1][$];
      int           expected_index [0:3];

      always @(posedge clk) begin
        if (!port_rst_n[p]) begin
          xbi_ready[p] <= 1'b0;
          for (int v = 0; v < 4; v++) begin
            if (!losses_allowed) begin
              expected_index[v]   = 0;
              delivered[1 - p][v] = 0;
              lost[1 - p][v]      = 0;
            end
          end
          staged_flit[0].delete();
          staged_flit[1].delete();
          staged_vl[0].delete();
          staged_vl[1].delete();
        end else begin
          xbi_ready[p] <= !(ready_drops_on && random_below(50) == 0);
          if (xbi_ready[p] && xbi_valid[p]) begin
            int flit_id;
            flit_id = int'(xbi_cw_id[p]);
            staged_flit[flit_id].push_back(xbi_flit[p]);
            staged_vl[flit_id].push_back(xbi_vl[p]);
          end
          if (xbi_ready[p] && xbi_cw_valid[p]) begin
            int status_id;
            status_id = xbi_valid[p] ? int'(!xbi_cw_id[p]) : int'(xbi_cw_id[p]);
            if (staged_flit[status_id].size() == 0) begin
              $display("ERROR port %0d: status for codeword %0d without flits", p, status_id);
              errors++;
            end
            if (xbi_cw_good[p]) begin
              while (staged_flit[status_id].size() > 0) begin
                logic [127:0] flit;
                int           vl;
                flit = staged_flit[status_id].pop_front();
                vl   = int'(staged_vl[status_id].pop_front());
                // A core reset of one port loses the flits of the session it
                // ends, never reorders or repeats one.
                if (losses_allowed && int'(flit[95:64]) > expected_index[vl] &&
                    flit == make_flit(1 - p, vl, int'(flit[95:64]))) begin
                  lost[1 - p][vl] += int'(flit[95:64]) - expected_index[vl];
                  expected_index[vl] = int'(flit[95:64]);
                end
                if (flit != make_flit(1 - p, vl, expected_index[vl])) begin
                  $display("ERROR port %0d cycle %0d: VL %0d expected flit %0d, got index %0d of VL %0d",
                           p, cycle, vl, expected_index[vl], flit[95:64], flit[103:96]);
                  errors++;
                end
                expected_index[vl]++;
                delivered[1 - p][vl]++;
              end
            end else begin
              staged_flit[status_id].delete();
              staged_vl[status_id].delete();
            end
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------
  task automatic csr_access(input int port, input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles = 0;
    csr_req[port]   <= 1'b1;
    csr_write[port] <= write;
    csr_addr[port]  <= 5'(address);
    csr_wdata[port] <= data;
    @(posedge clk);
    csr_req[port]   <= 1'b0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!csr_ack[port] && wait_cycles < 8);
    if (!csr_ack[port] || wait_cycles > 4) begin
      $display("ERROR port %0d: register acknowledge after %0d cycles", port, wait_cycles);
      errors++;
    end
    read_data = csr_rdata[port];
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    logic [31:0] value;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    reset_test = $test$plusargs("reset");
    rate_test  = $test$plusargs("rate");
    for (int i = 0; i < PORTS; i++) begin
      csr_req[i]   = 1'b0;
      csr_write[i] = 1'b0;
      csr_addr[i]  = 5'd0;
      csr_wdata[i] = 32'd0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n         <= 1'b1;
    port_rst_n[0] <= 1'b1;
    port_rst_n[1] <= 1'b1;
    @(posedge clk);

    // access in the first cycle after reset
    csr_access(0, 1'b0, 5'h10, 32'd0, value);
    if (value != 32'd128) begin
      $display("ERROR INIT_WINDOW reads %0d", value);
      errors++;
    end

    // link start, after the hold that follows a core reset
    repeat (1700) @(posedge clk);
    for (int i = 0; i < PORTS; i++) begin
      csr_access(i, 1'b0, 5'h00, 32'd0, value);
      $display("port %0d link state %0d at cycle %0d", i, value, cycle);
      if (value != 32'd2) begin
        errors++;
      end
    end

    // traffic, then bursts of ingress back-pressure or a core reset of
    // port 1 alone in mid-traffic
    if (rate_test) begin
      repeat (1000) @(posedge clk);
      rate_window = 1'b1;
      repeat (4000) @(posedge clk);
      rate_window = 1'b0;
      $display("transmit flits per flit slot %0d / %0d", rate_flits, rate_slots);
      if (rate_flits * 20 < rate_slots * 19) begin
        errors++;
      end
    end
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    if (reset_test) begin
      losses_allowed = 1'b1;
      port_rst_n[1] <= 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      port_rst_n[1] <= 1'b1;
      @(posedge clk);
      csr_access(1, 1'b0, 5'h11, 32'd0, value);
      repeat (2500) @(posedge clk);
      for (int i = 0; i < PORTS; i++) begin
        csr_access(i, 1'b0, 5'h00, 32'd0, value);
        $display("port %0d link state %0d at cycle %0d after the reset of port 1", i, value, cycle);
        if (value != 32'd2) begin
          errors++;
        end
      end
    end else begin
      ready_drops_on = 1'b1;
    end
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    ready_drops_on = 1'b0;

    // drain
    begin
      int waited = 0;
      bit done = 1'b0;
      while (!done && waited < DRAIN_CYCLES) begin
        @(posedge clk);
        waited++;
        done = 1'b1;
        for (int i = 0; i < PORTS; i++) begin
          for (int v = 0; v < 4; v++) begin
            if (offered[i][v] < FLITS_PER_VL || delivered[i][v] + lost[i][v] != offered[i][v]) begin
              done = 1'b0;
            end
          end
        end
      end
    end

    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < 4; v++) begin
        $display("port %0d VL %0d: offered %0d delivered %0d lost %0d", i, v, offered[i][v], delivered[i][v], lost[i][v]);
        if (delivered[i][v] + lost[i][v] != FLITS_PER_VL || (!losses_allowed && lost[i][v] != 0)) begin
          errors++;
        end
      end
      for (int r = 1; r <= 9; r++) begin
        csr_access(i, 1'b0, r, 32'd0, value);
        $display("port %0d register %0d = %0d", i, r, value);
      end
    end
    $display("replay latency max %0d over %0d NAKs", replay_latency_max, replay_measured);
    if (replay_latency_max > REPLAY_LIMIT) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
