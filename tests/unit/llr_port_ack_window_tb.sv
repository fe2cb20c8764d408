// ---------------------------------------------------------------
// llr_port_ack_window_tb.sv  ACK window after a NAK in one codeword
// ---------------------------------------------------------------
`timescale 1ns/1ps

`include "llr_tb_code.svh"

module llr_port_ack_window_tb;

  // ===============================================================
  // Settings
  // ===============================================================
  localparam int RESET_CYCLES    = 8;
  localparam int LINK_HOLD       = 1024;
  localparam int SETTLE_CYCLES   = 160;
  localparam int PEER_CREDITS    = 200;
  localparam int SENT_FLITS      = 70;
  localparam int FIRST_UNACKED   = 53;
  localparam int FIRST_NAK       = 55;
  localparam int WATCHDOG_CYCLES = 40000;

  // Port registers
  localparam int REG_LINK_STATE   = 'h00;
  localparam int REG_CW_GOOD      = 'h01;
  localparam int REG_ACK_DROPPED  = 'h06;
  localparam int REG_NAK_ACCEPTED = 'h08;
  localparam int REG_NAK_IGNORED  = 'h09;
  localparam int REG_REPLAY_HOLD  = 'h12;

  // ===============================================================
  // Clock, reset and the partition
  // ===============================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic         pcs_rx_valid = 1'b0;
  logic         pcs_rx_sof   = 1'b0;
  logic [159:0] pcs_rx_data  = '0;
  logic         pcs_tx_ready = 1'b0;
  wire          pcs_tx_valid;
  wire          pcs_tx_sof;
  wire  [159:0] pcs_tx_data;
  wire          xbi_valid;
  wire  [1:0]   xbi_vl;
  wire  [127:0] xbi_flit;
  wire          xbi_cw_id;
  wire          xbi_cw_valid;
  wire          xbi_cw_good;
  logic         xbe_valid    = 1'b0;
  logic [1:0]   xbe_vl       = '0;
  logic [127:0] xbe_flit     = '0;
  wire  [3:0]   xbe_ready;
  wire  [19:0]  crd_req;
  logic [19:0]  crd_gnt      = '0;
  logic         csr_req      = 1'b0;
  logic         csr_write    = 1'b0;
  logic [4:0]   csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [3:0]   scan_out;

  llr_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_sof   (pcs_rx_sof),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_sof   (pcs_tx_sof),
    .pcs_tx_data  (pcs_tx_data),
    .xbi_valid    (xbi_valid),
    .xbi_vl       (xbi_vl),
    .xbi_flit     (xbi_flit),
    .xbi_cw_id    (xbi_cw_id),
    .xbi_cw_valid (xbi_cw_valid),
    .xbi_cw_good  (xbi_cw_good),
    .xbi_ready    (1'b1),
    .xbe_valid    (xbe_valid),
    .xbe_vl       (xbe_vl),
    .xbe_flit     (xbe_flit),
    .xbe_ready    (xbe_ready),
    .crd_req      (crd_req),
    .crd_gnt      (crd_gnt),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  llr_rs_code code = new();

  int errors = 0;
  int case_errors = 0;

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    case_errors++;
  endfunction

  // ===============================================================
  // PCS transmit: pull every slot, keep the flit slots
  // ===============================================================
  int           tx_slot = 0;
  int           pulled_vl   [$];
  int           pulled_seq  [$];
  logic [127:0] pulled_flit [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_ready <= 1'b0;
      tx_slot      <= 0;
    end else begin
      pcs_tx_ready <= 1'b1;
      if (pcs_tx_ready && pcs_tx_valid) begin
        if (pcs_tx_sof != (tx_slot == 0))
          fail($sformatf("sof %0d on slot %0d", pcs_tx_sof, tx_slot));
        if (tx_slot < 16 && pcs_tx_data[139]) begin
          pulled_vl.push_back(int'(pcs_tx_data[138:137]));
          pulled_seq.push_back(int'(pcs_tx_data[136:128]));
          pulled_flit.push_back(pcs_tx_data[127:0]);
        end
        tx_slot <= tx_slot == 16 ? 0 : tx_slot + 1;
      end
    end
  end

  function automatic void clear_pulled();
    pulled_vl.delete();
    pulled_seq.delete();
    pulled_flit.delete();
  endfunction

  // ===============================================================
  // Crossbar egress, credit pool and ingress
  // ===============================================================
  // The tile registers xbe_ready and the offered flit, so a flit follows
  // the partition's ready by two cycles.
  logic [3:0] ready_tile = '0;
  int         offer_vl = 0;
  int         offer_left = 0;
  int         offered = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_tile <= '0;
      xbe_valid  <= 1'b0;
      crd_gnt    <= '0;
    end else begin
      ready_tile <= xbe_ready;
      crd_gnt    <= crd_req;
      if (offer_left > 0 && ready_tile[offer_vl]) begin
        xbe_valid <= 1'b1;
        xbe_vl    <= 2'(offer_vl);
        xbe_flit  <= code.flit(0, 0, offer_vl, offered);
        offered    = offered + 1;
        offer_left = offer_left - 1;
      end else begin
        xbe_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk)
    if (rst_n && xbi_valid)
      fail("flit forwarded from a codeword without flits");

  // ===============================================================
  // Register bus
  // ===============================================================
  task automatic csr_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = 5'(address);
    csr_wdata = data;
    @(negedge clk);
    csr_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!csr_ack && waited < 8);
    if (!csr_ack)
      fail($sformatf("no acknowledge for register 0x%02h", address));
    read_data = csr_rdata;
  endtask

  task automatic read_reg(input int address, output int value);
    logic [31:0] data;
    csr_access(1'b0, address, '0, data);
    value = int'(data);
  endtask

  task automatic write_reg(input int address, input int value);
    logic [31:0] data;
    csr_access(1'b1, address, 32'(value), data);
  endtask

  // ===============================================================
  // Peer codewords
  // ===============================================================
  // Acknowledge field of each slot: kind (1 NAK) and number. The VL of
  // slot s is s mod 4.
  bit       tag_nak    [16];
  bit [8:0] tag_number [16];

  function automatic void set_all_acks(int vl, int number);
    for (int s = vl; s < 16; s += 4) begin
      tag_nak[s]    = 1'b0;
      tag_number[s] = 9'(number);
    end
  endfunction

  function automatic void set_idle_acks();
    for (int s = 0; s < 16; s++) begin
      tag_nak[s]    = 1'b0;
      tag_number[s] = 9'd511;
    end
  endfunction

  task automatic send_codeword(input int link_state, input int credits);
    logic [159:0] groups[17];
    int           symbols[SYMBOLS];
    for (int s = 0; s < 16; s++) begin
      groups[s]           = '0;
      groups[s][151]      = tag_nak[s];
      groups[s][150:149]  = 2'(s % 4);
      groups[s][148:140]  = tag_number[s];
      groups[s][159:152]  = 8'(credits);
    end
    groups[16]      = '0;
    groups[16][1:0] = 2'(link_state);
    code.unpack(groups, symbols);
    code.encode(symbols);
    code.pack(symbols, groups);
    for (int c = 0; c < 17; c++) begin
      pcs_rx_valid = 1'b1;
      pcs_rx_sof   = c == 0;
      pcs_rx_data  = groups[c];
      @(negedge clk);
    end
    pcs_rx_valid = 1'b0;
    pcs_rx_sof   = 1'b0;
    pcs_rx_data  = '0;
  endtask

  // ===============================================================
  // Counters around one codeword
  // ===============================================================
  int good_before;
  int dropped_before;
  int accepted_before;
  int ignored_before;

  task automatic take_counters();
    read_reg(REG_CW_GOOD, good_before);
    read_reg(REG_ACK_DROPPED, dropped_before);
    read_reg(REG_NAK_ACCEPTED, accepted_before);
    read_reg(REG_NAK_IGNORED, ignored_before);
  endtask

  task automatic check_counters(string step, int dropped, int accepted, int ignored);
    int good_after;
    int dropped_after;
    int accepted_after;
    int ignored_after;
    read_reg(REG_CW_GOOD, good_after);
    read_reg(REG_ACK_DROPPED, dropped_after);
    read_reg(REG_NAK_ACCEPTED, accepted_after);
    read_reg(REG_NAK_IGNORED, ignored_after);
    if (good_after - good_before != 1)
      fail($sformatf("%s: CW_GOOD +%0d, expected +1", step, good_after - good_before));
    if (dropped_after - dropped_before != dropped)
      fail($sformatf("%s: ACK_DROPPED +%0d, expected +%0d", step, dropped_after - dropped_before, dropped));
    if (accepted_after - accepted_before != accepted)
      fail($sformatf("%s: NAK_ACCEPTED +%0d, expected +%0d", step, accepted_after - accepted_before, accepted));
    if (ignored_after - ignored_before != ignored)
      fail($sformatf("%s: NAK_IGNORED +%0d, expected +%0d", step, ignored_after - ignored_before, ignored));
  endtask

  // One codeword with its expected counts, then the flits pulled after it
  task automatic exchange(string step, int dropped, int accepted, int ignored);
    take_counters();
    clear_pulled();
    send_codeword(LINK_UP, PEER_CREDITS);
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_counters(step, dropped, accepted, ignored);
  endtask

  // Pulled flits as ranges per VL, for the report
  function automatic string pulled_text();
    string text;
    int    i;
    int    j;
    text = "";
    i = 0;
    while (i < pulled_seq.size()) begin
      j = i;
      while (j + 1 < pulled_seq.size() && pulled_vl[j + 1] == pulled_vl[i] && pulled_seq[j + 1] == pulled_seq[j] + 1)
        j++;
      text = {text, $sformatf(" VL %0d %0d..%0d", pulled_vl[i], pulled_seq[i], pulled_seq[j])};
      i = j + 1;
    end
    return pulled_seq.size() == 0 ? " none" : text;
  endfunction

  // Flits pulled since the last clear must be first..last of one VL in order
  function automatic void check_pulled(string step, int vl, int first, int last);
    int expected;
    bit wrong;
    expected = last >= first ? last - first + 1 : 0;
    wrong = pulled_seq.size() != expected;
    for (int i = 0; i < pulled_seq.size() && !wrong; i++)
      if (pulled_vl[i] != vl || pulled_seq[i] != first + i || pulled_flit[i] != code.flit(0, 0, vl, first + i))
        wrong = 1'b1;
    if (wrong && expected == 0)
      fail($sformatf("%s: flits sent:%s, expected none", step, pulled_text()));
    else if (wrong)
      fail($sformatf("%s: flits sent:%s, expected VL %0d %0d..%0d", step, pulled_text(), vl, first, last));
  endfunction

  // ===============================================================
  // One case
  // ===============================================================
  // Flits 0 to 69 of VL vl are sent and 0 to 52 acknowledged, so the ack
  // pointer is 53 and next_seq 70. The first codeword carries NAK(vl, 55)
  // and ACK(vl, last_ack) in the VL's other three slots, and must leave
  // the pointer at 55 or at last_ack + 1, whichever is higher. A second
  // codeword then names that pointer - 1 in its NAK and ACK. ACK(vl,
  // pointer - 2) is dropped and ACK(vl, pointer - 1) is valid, so a pair
  // of ACK-only codewords pins the pointer.
  task automatic run_case(string name, int vl, int last_ack, int hold);
    int pointer;
    bit stale;
    int state;
    int value;
    int waited;

    case_errors = 0;
    stale   = last_ack < FIRST_NAK - 1;
    pointer = stale ? FIRST_NAK : last_ack + 1;

    // Core reset
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    offered    = 0;
    offer_left = 0;
    offer_vl   = vl;

    write_reg(REG_REPLAY_HOLD, hold);
    read_reg(REG_REPLAY_HOLD, value);
    if (value != hold)
      fail($sformatf("REPLAY_HOLD reads %0d, written %0d", value, hold));

    // Link up after the reset hold
    repeat (LINK_HOLD + 80) @(negedge clk);
    set_idle_acks();
    send_codeword(LINK_INIT, 0);
    repeat (SETTLE_CYCLES) @(negedge clk);
    read_reg(REG_LINK_STATE, state);
    if (state != LINK_INIT_DONE)
      fail($sformatf("link state %0d after the peer's INIT", state));
    send_codeword(LINK_UP, PEER_CREDITS);
    repeat (SETTLE_CYCLES) @(negedge clk);
    read_reg(REG_LINK_STATE, state);
    if (state != LINK_UP)
      fail($sformatf("link state %0d after the peer's UP", state));

    // Flits 0 to 69
    clear_pulled();
    offer_left = SENT_FLITS;
    waited = 0;
    while (pulled_seq.size() < SENT_FLITS && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    check_pulled("new flits", vl, 0, SENT_FLITS - 1);

    // Acknowledge 0 to 52
    set_all_acks(vl, FIRST_UNACKED - 1);
    exchange("ACK up to 52", 0, 0, 0);
    check_pulled("ACK up to 52", vl, 0, -1);

    // NAK and the last ACK of the VL in one codeword
    tag_nak[vl]    = 1'b1;
    tag_number[vl] = 9'(FIRST_NAK);
    for (int s = vl + 4; s < 16; s += 4)
      tag_number[s] = 9'(last_ack);
    exchange($sformatf("NAK %0d ACK %0d", FIRST_NAK, last_ack), stale ? 1 : 0, 1, 0);
    check_pulled($sformatf("NAK %0d ACK %0d", FIRST_NAK, last_ack), vl, FIRST_NAK, SENT_FLITS - 1);

    // Pointer not below its value
    set_all_acks(vl, pointer - 2);
    exchange($sformatf("probe ACK %0d", pointer - 2), 1, 0, 0);
    check_pulled($sformatf("probe ACK %0d", pointer - 2), vl, 0, -1);

    // NAK of an acknowledged flit
    set_all_acks(vl, pointer - 1);
    tag_nak[vl] = 1'b1;
    exchange($sformatf("NAK %0d ACK %0d", pointer - 1, pointer - 1), 1, 0, 0);
    check_pulled($sformatf("NAK %0d ACK %0d", pointer - 1, pointer - 1), vl, 0, -1);

    // Pointer exactly at its value
    set_all_acks(vl, pointer - 2);
    exchange($sformatf("probe ACK %0d", pointer - 2), 1, 0, 0);
    set_all_acks(vl, pointer - 1);
    exchange($sformatf("probe ACK %0d", pointer - 1), 0, 0, 0);
    check_pulled("probes", vl, 0, -1);

    $display("CASE %s VL %0d NAK %0d last ACK %0d REPLAY_HOLD %0d pointer %0d %s",
             name, vl, FIRST_NAK, last_ack, hold, pointer, case_errors == 0 ? "PASS" : "FAIL");
  endtask

  // ===============================================================
  // Sequence
  // ===============================================================
  // A REPLAY_HOLD of 16 has ended the hold well before the second NAK,
  // and 1024 keeps it running through it.
  initial begin
    run_case("stale_ack_vl0",           0, 53,   16);
    run_case("stale_ack_vl2",           2, 53,   16);
    run_case("stale_ack_vl0_held",      0, 53, 1024);
    run_case("edge_ack_vl1",            1, 54,   16);
    run_case("valid_ack_vl0",           0, 56,   16);
    run_case("valid_ack_vl3_held",      3, 56, 1024);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("ack window bench failed");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(negedge clk);
    $display("BENCH FAIL watchdog");
    $error("ack window bench timed out");
    $finish;
  end

endmodule
