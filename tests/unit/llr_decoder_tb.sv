// ---------------------------------------------------------------
// llr_decoder_tb.sv  Unit testbench of the RS(272,257) decoder
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_decoder_tb;

`include "llr_params.vh"

    localparam SYMBOLS        = 272;
    localparam INFORMATION    = 257;
    localparam PARITY         = 15;
    localparam GROUPS         = 17;
    localparam GROUP_SYMBOLS  = 16;
    localparam CORRECTABLE    = 7;
    localparam CODEWORDS      = 300;
    localparam RESET_CYCLES   = 8;
    localparam WATCHDOG_NS    = 100000;

    // Timing of the decoder output for P positions per cycle: entry e in
    // cycle 40 + floor((16e + 15) / P) after its sof, the status in 40 + G
    localparam POSITIONS      = CHIEN_POSITIONS;
    localparam CHIEN_GROUPS   = (SYMBOLS + POSITIONS - 1) / POSITIONS;
    localparam INTERVAL       = CHIEN_GROUPS > GROUPS ? CHIEN_GROUPS : GROUPS;
    localparam ENTRY_LATENCY  = 40;
    localparam STATUS_LATENCY = ENTRY_LATENCY + CHIEN_GROUPS;

    // codeword kinds
    localparam KIND_CORRECTABLE = 0;
    localparam KIND_EIGHT       = 1;
    localparam KIND_FIFTEEN     = 2;
    localparam KIND_HEAVY       = 3;
    localparam KIND_NEIGHBOUR   = 4;
    localparam KIND_OUTSIDE     = 5;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pcs_rx_valid = 1'b0;
    reg          pcs_rx_sof = 1'b0;
    reg  [159:0] pcs_rx_data = 160'h0;
    wire         dec_valid;
    wire [4:0]   dec_index;
    wire [159:0] dec_data;
    wire         dec_status_valid;
    wire         dec_status_good;
    wire         dec_status_corrected;

    llr_decoder dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .pcs_rx_valid         (pcs_rx_valid),
        .pcs_rx_sof           (pcs_rx_sof),
        .pcs_rx_data          (pcs_rx_data),
        .dec_valid            (dec_valid),
        .dec_index            (dec_index),
        .dec_data             (dec_data),
        .dec_status_valid     (dec_status_valid),
        .dec_status_good      (dec_status_good),
        .dec_status_corrected (dec_status_corrected)
    );

    always #0.5 clk = ~clk;

    // ---------------------------------------------------------------
    // GF(2^10), x^10 + x^3 + 1
    // ---------------------------------------------------------------
    int exponentials [0:1022];
    int logarithms   [0:1023];
    int generator    [0:PARITY];

    function automatic int gf_mul(int left, int right);
        if (left == 0 || right == 0)
            return 0;
        return exponentials[(logarithms[left] + logarithms[right]) % 1023];
    endfunction

    function automatic int gf_inv(int value);
        return exponentials[(1023 - logarithms[value]) % 1023];
    endfunction

    function automatic int alpha_power(int exponent);
        return exponentials[exponent % 1023];
    endfunction

    task automatic build_tables();
        int value;
        value = 1;
        for (int power = 0; power < 1023; power++) begin
            exponentials[power] = value;
            logarithms[value]   = power;
            value = value << 1;
            if ((value & 'h400) != 0)
                value = value ^ 'h409;
        end

        // g(x) = (x + 1)(x + alpha) .. (x + alpha^14), ascending coefficients
        generator[0] = 1;
        for (int degree = 1; degree <= PARITY; degree++)
            generator[degree] = 0;
        for (int root = 0; root < PARITY; root++)
            for (int degree = PARITY; degree >= 0; degree--)
                generator[degree] = (degree > 0 ? generator[degree - 1] : 0) ^ gf_mul(alpha_power(root), generator[degree]);
    endtask

    // ---------------------------------------------------------------
    // Codewords: symbol i is the coefficient of x^(271 - i)
    // ---------------------------------------------------------------
    typedef int word_t [0:SYMBOLS-1];

    function automatic word_t encode(word_t message);
        word_t remainder;
        word_t codeword;
        int    coefficient;
        remainder = message;
        for (int index = INFORMATION; index < SYMBOLS; index++)
            remainder[index] = 0;
        for (int index = 0; index < INFORMATION; index++) begin
            coefficient = remainder[index];
            for (int degree = 0; degree <= PARITY; degree++)
                remainder[index + degree] = remainder[index + degree] ^ gf_mul(coefficient, generator[PARITY - degree]);
        end
        codeword = message;
        for (int index = INFORMATION; index < SYMBOLS; index++)
            codeword[index] = remainder[index];
        return codeword;
    endfunction

    function automatic int syndrome(word_t word, int power);
        int sum;
        sum = 0;
        for (int index = 0; index < SYMBOLS; index++)
            sum = sum ^ gf_mul(word[index], alpha_power(power * (SYMBOLS - 1 - index)));
        return sum;
    endfunction

    function automatic bit is_codeword(word_t word);
        for (int power = 0; power < PARITY; power++)
            if (syndrome(word, power) != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int distance(word_t left, word_t right);
        int count;
        count = 0;
        for (int index = 0; index < SYMBOLS; index++)
            if (left[index] != right[index])
                count++;
        return count;
    endfunction

    // ---------------------------------------------------------------
    // Random numbers: xorshift64, seeded by the simulator and +seed
    // ---------------------------------------------------------------
    longint unsigned random_state = 64'h9e3779b97f4a7c15;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_range(int high, int low = 0);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // distinct random positions
    task automatic pick_positions(int count, ref int positions [0:SYMBOLS-1]);
        bit taken [0:SYMBOLS-1];
        int candidate;
        for (int index = 0; index < SYMBOLS; index++)
            taken[index] = 1'b0;
        for (int index = 0; index < count; index++) begin
            do
                candidate = random_range(SYMBOLS - 1);
            while (taken[candidate]);
            taken[candidate] = 1'b1;
            positions[index] = candidate;
        end
    endtask

    function automatic int nonzero_symbol();
        return random_range(1023, 1);
    endfunction

    // ---------------------------------------------------------------
    // Records
    // ---------------------------------------------------------------
    word_t original [0:CODEWORDS-1];
    word_t received [0:CODEWORDS-1];
    word_t decoded  [0:CODEWORDS-1];
    int    kind     [0:CODEWORDS-1];
    int    errors   [0:CODEWORDS-1];
    int    outside_position [0:CODEWORDS-1];
    int    start    [0:CODEWORDS-1];
    int    group_owner  [int];
    int    status_owner [int];

    int    cycle = 0;
    int    failures = 0;
    int    statuses_seen = 0;
    bit    monitor_on = 1'b0;
    int    kind_count     [0:KIND_OUTSIDE];
    int    heavy_accepted = 0;
    int    corrected_count = 0;
    int    dropped = 0;

    task automatic report_failure(string message);
        failures++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // Word on `points` random positions with w_m = 1 / prod (X_m + X_l):
    // its syndromes S0..S(points-2) are zero and S(points-1) is 1. With
    // `outside` the last point lies beyond symbol 271, in the shortened part
    // of the code, and only the points inside go into the word.
    task automatic spread_word(int points, ref int positions [0:SYMBOLS-1], ref word_t word, input int outside = -1);
        int locators [0:SYMBOLS-1];
        int product;
        pick_positions(points, positions);
        if (outside >= 0)
            positions[points - 1] = outside;
        for (int index = 0; index < SYMBOLS; index++)
            word[index] = 0;
        for (int m = 0; m < points; m++)
            locators[m] = alpha_power(1023 + SYMBOLS - 1 - positions[m]);
        for (int m = 0; m < points; m++) begin
            product = 1;
            for (int l = 0; l < points; l++)
                if (l != m)
                    product = gf_mul(product, locators[m] ^ locators[l]);
            if (positions[m] < SYMBOLS)
                word[positions[m]] = gf_inv(product);
        end
        if (outside >= 0)
            return;
        for (int power = 0; power < points - 1 && power < PARITY; power++)
            if (syndrome(word, power) != 0)
                report_failure($sformatf("weight-%0d word has S%0d != 0", points, power));
        if (points <= PARITY && syndrome(word, points - 1) == 0)
            report_failure($sformatf("weight-%0d word has S%0d = 0", points, points - 1));
    endtask

    // Builds codeword number n with errors of its kind
    task automatic build_record(int number);
        word_t message;
        word_t spread;
        int    positions [0:SYMBOLS-1];
        int    choice;
        int    count;

        for (int index = 0; index < SYMBOLS; index++)
            message[index] = index < INFORMATION ? random_range(1023) : 0;
        original[number] = encode(message);
        if (!is_codeword(original[number]))
            report_failure("bench encoder gives a word with a nonzero syndrome");
        received[number] = original[number];

        choice = random_range(99);
        if (choice < 40) begin
            kind[number] = KIND_CORRECTABLE;
            count = random_range(CORRECTABLE);
        end else if (choice < 55) begin
            kind[number] = KIND_EIGHT;
            count = CORRECTABLE + 1;
        end else if (choice < 70) begin
            kind[number] = KIND_FIFTEEN;
            count = CORRECTABLE + 1;
        end else if (choice < 80) begin
            kind[number] = KIND_NEIGHBOUR;
            count = CORRECTABLE + 2;
        end else if (choice < 90) begin
            kind[number] = KIND_OUTSIDE;
            count = random_range(CORRECTABLE - 1);
        end else begin
            kind[number] = KIND_HEAVY;
            count = random_range(60, CORRECTABLE + 2);
        end
        errors[number] = count;
        kind_count[kind[number]]++;

        case (kind[number])
            KIND_FIFTEEN: begin
                // 8 symbols of a weight-15 word: 7 from a word with S0..S13 = 0
                spread_word(15, positions, spread);
                for (int m = 0; m < count; m++)
                    received[number][positions[m]] = received[number][positions[m]] ^ spread[positions[m]];
            end
            KIND_NEIGHBOUR: begin
                // 9 symbols of a weight-16 codeword: 7 from another codeword
                spread_word(16, positions, spread);
                for (int m = 0; m < count; m++)
                    received[number][positions[m]] = received[number][positions[m]] ^ spread[positions[m]];
                for (int index = 0; index < SYMBOLS; index++)
                    original[number][index] = original[number][index] ^ spread[index];
                if (!is_codeword(original[number]))
                    report_failure("weight-16 neighbour is not a codeword");
            end
            KIND_OUTSIDE: begin
                // One error beyond symbol 271, where the last Chien group
                // has positions unless P divides 272, and up to 6 inside:
                // the syndromes of the error outside come from the 15 inside
                // points of a weight-16 word of the full-length code
                spread_word(16, positions, spread, random_range(CHIEN_GROUPS * POSITIONS > SYMBOLS ?
                                                                CHIEN_GROUPS * POSITIONS - 1 : SYMBOLS, SYMBOLS));
                outside_position[number] = positions[15];
                for (int index = 0; index < SYMBOLS; index++)
                    received[number][index] = received[number][index] ^ spread[index];
                pick_positions(count, positions);
                for (int m = 0; m < count; m++)
                    received[number][positions[m]] = received[number][positions[m]] ^ nonzero_symbol();
            end
            default: begin
                pick_positions(count, positions);
                for (int m = 0; m < count; m++)
                    received[number][positions[m]] = received[number][positions[m]] ^ nonzero_symbol();
            end
        endcase
    endtask

    // ---------------------------------------------------------------
    // Stimulus, driven on the falling edge
    // ---------------------------------------------------------------
    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic int entry_offset(int entry);
        return ENTRY_LATENCY + (GROUP_SYMBOLS * entry + GROUP_SYMBOLS - 1) / POSITIONS;
    endfunction

    function automatic int entry_of(int offset);
        for (int entry = 0; entry < GROUPS; entry++)
            if (entry_offset(entry) == offset)
                return entry;
        return -1;
    endfunction

    task automatic idle_cycle();
        @(negedge clk);
        pcs_rx_valid = 1'b0;
        pcs_rx_sof   = random_range(1) != 0;
        pcs_rx_data  = {next_random(), next_random(), next_random(), next_random(), next_random()};
    endtask

    task automatic send_record(int number);
        for (int group = 0; group < GROUPS; group++) begin
            @(negedge clk);
            rst_n = 1'b1;
            if (group == 0) begin
                start[number] = cycle;
                for (int entry = 0; entry < GROUPS; entry++) begin
                    if (group_owner.exists(cycle + entry_offset(entry)))
                        report_failure($sformatf("codeword %0d entry %0d meets another entry", number, entry));
                    group_owner[cycle + entry_offset(entry)] = number;
                end
                status_owner[cycle + STATUS_LATENCY] = number;
            end
            pcs_rx_valid = 1'b1;
            pcs_rx_sof   = group == 0;
            for (int symbol = 0; symbol < GROUP_SYMBOLS; symbol++)
                pcs_rx_data[10*symbol +: 10] = 10'(received[number][GROUP_SYMBOLS*group + symbol]);
        end
    endtask

    // Reset in mid-traffic: codewords in flight leave nothing, and the next
    // codeword starts in the first cycle after the reset
    task automatic reset_in_traffic();
        int     stale [$];
        repeat (random_range(60))
            idle_cycle();
        @(negedge clk);
        rst_n        = 1'b0;
        $display("reset at cycle %0d", cycle);
        pcs_rx_valid = 1'b0;
        foreach (group_owner[at])
            if (at > cycle)
                stale.push_back(at);
        foreach (stale[index])
            group_owner.delete(stale[index]);
        stale.delete();
        foreach (status_owner[at])
            if (at > cycle)
                stale.push_back(at);
        foreach (stale[index])
            status_owner.delete(stale[index]);
        dropped = dropped + stale.size();
        repeat (RESET_CYCLES - 1)
            idle_cycle();
    endtask

    initial begin
        int unsigned seed;
        int          gap;
        seed = $urandom;
        random_state = random_state ^ {32'h0, seed};
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ {seed, 32'h0};
        repeat (4)
            void'(next_random());
        build_tables();
        for (int index = 0; index <= KIND_OUTSIDE; index++)
            kind_count[index] = 0;
        $display("P = %0d: %0d Chien groups, codeword interval %0d, entries from cycle %0d to %0d, status in cycle %0d",
                 POSITIONS, CHIEN_GROUPS, INTERVAL, entry_offset(0), entry_offset(GROUPS - 1), STATUS_LATENCY);

        repeat (RESET_CYCLES)
            idle_cycle();
        @(negedge clk);
        rst_n = 1'b1;
        monitor_on = 1'b1;

        for (int number = 0; number < CODEWORDS; number++) begin
            build_record(number);
            // sofs at least INTERVAL cycles apart
            case (random_range(3))
                0, 1:    gap = INTERVAL - GROUPS;
                2:       gap = INTERVAL - GROUPS + random_range(3, 1);
                default: gap = INTERVAL - GROUPS + random_range(40, 4);
            endcase
            if (number == CODEWORDS / 2)
                reset_in_traffic();
            else
                repeat (gap)
                    idle_cycle();
            send_record(number);
        end

        repeat (STATUS_LATENCY + 2)
            idle_cycle();

        if (statuses_seen + dropped != CODEWORDS)
            report_failure($sformatf("%0d statuses and %0d dropped for %0d codewords", statuses_seen, dropped, CODEWORDS));
        $display("codewords %0d: correctable %0d (corrected %0d), eight errors %0d, weight-15 part %0d, neighbour %0d, outside %0d, heavy %0d (accepted %0d), dropped by reset %0d",
                 CODEWORDS, kind_count[KIND_CORRECTABLE], corrected_count, kind_count[KIND_EIGHT],
                 kind_count[KIND_FIFTEEN], kind_count[KIND_NEIGHBOUR], kind_count[KIND_OUTSIDE], kind_count[KIND_HEAVY],
                 heavy_accepted, dropped);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d", failures);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        report_failure("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ---------------------------------------------------------------
    // Checks, sampled on the falling edge
    // ---------------------------------------------------------------
    task automatic judge(int number);
        int changed;
        case (kind[number])
            KIND_CORRECTABLE, KIND_NEIGHBOUR: begin
                if (!dec_status_good)
                    report_failure($sformatf("codeword %0d with %0d errors failed", number, errors[number]));
                else if (dec_status_corrected != (errors[number] != 0))
                    report_failure($sformatf("codeword %0d with %0d errors: corrected = %0d", number, errors[number], dec_status_corrected));
                else if (distance(decoded[number], original[number]) != 0)
                    report_failure($sformatf("codeword %0d with %0d errors: %0d symbols wrong", number, errors[number],
                                             distance(decoded[number], original[number])));
                if (dec_status_corrected)
                    corrected_count++;
            end
            KIND_EIGHT, KIND_FIFTEEN: begin
                if (dec_status_good || dec_status_corrected)
                    report_failure($sformatf("codeword %0d of kind %0d with 8 errors accepted", number, kind[number]));
            end
            KIND_OUTSIDE: begin
                if (dec_status_good || dec_status_corrected)
                    report_failure($sformatf("codeword %0d with an error at position %0d beyond the codeword accepted",
                                             number, outside_position[number]));
            end
            default: begin
                if (dec_status_good) begin
                    heavy_accepted++;
                    changed = distance(decoded[number], received[number]);
                    if (!is_codeword(decoded[number]) || changed > CORRECTABLE || dec_status_corrected != (changed != 0))
                        report_failure($sformatf("codeword %0d with %0d errors accepted wrongly", number, errors[number]));
                end else if (dec_status_corrected) begin
                    report_failure($sformatf("codeword %0d failed and corrected", number));
                end
            end
        endcase
    endtask

    always @(negedge clk) begin
        int number;
        int group;
        if (monitor_on) begin
            if ($isunknown({dec_valid, dec_index, dec_data, dec_status_valid, dec_status_good, dec_status_corrected}))
                report_failure("unknown output after reset");

            if (group_owner.exists(cycle)) begin
                number = group_owner[cycle];
                group  = entry_of(cycle - start[number]);
                group_owner.delete(cycle);
                if (!dec_valid || int'(dec_index) != group)
                    report_failure($sformatf("codeword %0d group %0d: valid %0d index %0d", number, group, dec_valid, dec_index));
                for (int symbol = 0; symbol < GROUP_SYMBOLS; symbol++)
                    decoded[number][GROUP_SYMBOLS*group + symbol] = int'(dec_data[10*symbol +: 10]);
            end else if (dec_valid || dec_index != 0 || dec_data != 0) begin
                report_failure($sformatf("group output outside its cycles: valid %0d index %0d", dec_valid, dec_index));
            end

            if (status_owner.exists(cycle)) begin
                number = status_owner[cycle];
                status_owner.delete(cycle);
                statuses_seen++;
                if (!dec_status_valid)
                    report_failure($sformatf("codeword %0d: no status", number));
                else
                    judge(number);
            end else if (dec_status_valid || dec_status_good || dec_status_corrected) begin
                report_failure("status outside its cycle");
            end
        end
    end

endmodule
