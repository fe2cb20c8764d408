// ---------------------------------------------------------------
// llr_chien.v  Chien search and Forney evaluation of the decoder
// ---------------------------------------------------------------
module llr_chien (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire         load_fail,
    input  wire [3:0]   load_degree,
    input  wire [79:0]  load_locator,
    input  wire [69:0]  load_evaluator,
    output wire         ahead_valid,
    output wire [4:0]   ahead_group,
    output reg          error_valid,
    output reg  [4:0]   error_index,
    output wire [159:0] error_values,
    output reg          status_valid,
    output reg          status_good,
    output reg          status_corrected
);

`include "llr_params.vh"

    localparam POSITIONS        = CHIEN_POSITIONS;
    localparam LOCATOR_TERMS    = 8;

    // Groups of a codeword, the last one partial for P other than 16
    localparam GROUPS           = (272 + POSITIONS - 1) / POSITIONS;
    localparam [4:0] LAST_GROUP = GROUPS[4:0] - 5'd1;

    // The last group holds the positions up to 271 only. Roots beyond them
    // lie in the shortened part of the code and must not count.
    localparam LAST_WIDTH       = 272 - LAST_GROUP * POSITIONS;
    localparam [POSITIONS-1:0] LAST_MASK = {POSITIONS{1'b1}} >> (POSITIONS - LAST_WIDTH);

    // Symbol i of the codeword is tested at x = alpha^(752 + i), the inverse
    // of its locator alpha^(271 - i). Its error value is
    // x^15 * H(x) / lambda_odd(x), with H(x) the evaluator from the key
    // equation and lambda_odd(x) = x * lambda'(x), so the evaluator terms
    // carry the factor x^15.
    localparam FIRST_POWER      = 752;
    localparam EVALUATOR_OFFSET = 15;

    // Basis of GF((2^5)^2) used by the inverter: composite bit i stands for
    // zeta^i (i < 5) and y * zeta^(i-5), with zeta = 0x357 a root of
    // z^5 + z^2 + 1 and y = 0x0ec a root of y^2 + y + 1. TO_COMPOSITE holds
    // the images of x^0..x^9, TO_POLYNOMIAL those of the composite bits.
    localparam [99:0] TO_COMPOSITE  = {10'h21c, 10'h2c1, 10'h22f, 10'h124, 10'h3fa,
                                       10'h3bc, 10'h250, 10'h281, 10'h0c7, 10'h001};
    localparam [99:0] TO_POLYNOMIAL = {10'h036, 10'h2cf, 10'h033, 10'h104, 10'h0ec,
                                       10'h13a, 10'h16f, 10'h263, 10'h357, 10'h001};

    // Below 11 positions the decoder no longer clears line rate, and above
    // 16 a group could finish two delay-line entries. Either stops
    // elaboration at this instance.
    generate
        if (POSITIONS < 11 || POSITIONS > 16) begin : unsupported
            llr_chien_positions_unsupported u_unsupported ();
        end
    endgenerate

    // GF(2^10) product, x^10 + x^3 + 1
    function [9:0] gf_product;
        input [9:0] left;
        input [9:0] right;
        integer     index;
        reg   [9:0] shifted;
        begin
            gf_product = 10'h000;
            shifted    = left;
            for (index = 0; index < 10; index = index + 1) begin
                gf_product = gf_product ^ (shifted & {10{right[index]}});
                shifted    = {shifted[8:0], 1'b0} ^ (10'h009 & {10{shifted[9]}});
            end
        end
    endfunction

    // basis change
    function [9:0] change_basis;
        input [9:0]  source;
        input [99:0] columns;
        integer      index;
        begin
            change_basis = 10'h000;
            for (index = 0; index < 10; index = index + 1)
                change_basis = change_basis ^ (columns[10*index +: 10] & {10{source[index]}});
        end
    endfunction

    // alpha^exponent
    function [9:0] alpha_power;
        input integer exponent;
        integer       index;
        integer       remaining;
        reg   [9:0]   square;
        begin
            alpha_power = 10'h001;
            square      = 10'h002;
            remaining   = exponent % 1023;
            for (index = 0; index < 10; index = index + 1) begin
                if (remaining[index])
                    alpha_power = gf_product(alpha_power, square);
                square = gf_product(square, square);
            end
        end
    endfunction

    // Term t of a polynomial weighs alpha^((t + offset) * step)
    function [79:0] term_factors;
        input integer offset;
        input integer step;
        integer       term;
        begin
            term_factors = 80'h0;
            for (term = 0; term < LOCATOR_TERMS; term = term + 1)
                term_factors[10*term +: 10] = alpha_power((term + offset) * step);
        end
    endfunction

    // scaled terms
    function [79:0] scale_terms;
        input [79:0] terms;
        input [79:0] factors;
        integer      term;
        begin
            for (term = 0; term < LOCATOR_TERMS; term = term + 1)
                scale_terms[10*term +: 10] = gf_product(terms[10*term +: 10], factors[10*term +: 10]);
        end
    endfunction

    // sum of the terms selected by a mask
    function [9:0] term_sum;
        input [79:0] terms;
        input [79:0] factors;
        input [7:0]  selected;
        integer      term;
        begin
            term_sum = 10'h000;
            for (term = 0; term < LOCATOR_TERMS; term = term + 1)
                if (selected[term])
                    term_sum = term_sum ^ gf_product(terms[10*term +: 10], factors[10*term +: 10]);
        end
    endfunction

    localparam [79:0] LOCATOR_LOAD   = term_factors(0, FIRST_POWER);
    localparam [79:0] EVALUATOR_LOAD = term_factors(EVALUATOR_OFFSET, FIRST_POWER);
    localparam [79:0] LOCATOR_STEP   = term_factors(0, POSITIONS);
    localparam [79:0] EVALUATOR_STEP = term_factors(EVALUATOR_OFFSET, POSITIONS);
    localparam [7:0]  EVEN_TERMS     = 8'h55;
    localparam [7:0]  ODD_TERMS      = 8'haa;
    localparam [7:0]  EVALUATOR_MASK = 8'h7f;

    // ---------------------------------------------------------------
    // Chien registers, one group of P positions per cycle
    // ---------------------------------------------------------------
    reg  [79:0] locator_terms;
    reg  [69:0] evaluator_terms;
    reg         active;
    reg  [4:0]  group;
    reg         correct_enable;
    reg  [3:0]  degree;
    reg         pending_fail;
    reg  [3:0]  pending_degree;

    wire [79:0] evaluator_loaded  = scale_terms({10'h000, load_evaluator}, EVALUATOR_LOAD);
    wire [79:0] evaluator_stepped = scale_terms({10'h000, evaluator_terms}, EVALUATOR_STEP);

    always @(posedge clk) begin
        if (load) begin
            locator_terms   <= scale_terms(load_locator, LOCATOR_LOAD);
            evaluator_terms <= evaluator_loaded[69:0];
        end else begin
            locator_terms   <= scale_terms(locator_terms, LOCATOR_STEP);
            evaluator_terms <= evaluator_stepped[69:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active         <= 1'b0;
            group          <= 5'd0;
            correct_enable <= 1'b0;
            degree         <= 4'd0;
            pending_fail   <= 1'b0;
            pending_degree <= 4'd0;
        end else begin
            if (load) begin
                active         <= 1'b1;
                group          <= 5'd0;
                correct_enable <= !load_fail;
                degree         <= load_degree;
            end else if (active) begin
                active         <= group != LAST_GROUP;
                group          <= group + 5'd1;
            end

            // Held for the root count, past the load of the next codeword
            if (active && group == LAST_GROUP) begin
                pending_fail   <= !correct_enable;
                pending_degree <= degree;
            end
        end
    end

    // ---------------------------------------------------------------
    // Stage 1: locator and evaluator sums per position, odd part in the
    // composite basis
    // ---------------------------------------------------------------
    reg  [POSITIONS-1:0]    stage1_root;
    reg  [10*POSITIONS-1:0] stage1_odd;
    reg  [10*POSITIONS-1:0] stage1_evaluator;
    reg                     stage1_valid;
    reg  [4:0]              stage1_index;
    wire [POSITIONS-1:0]    position_root;
    wire [POSITIONS-1:0]    position_mask;
    wire [10*POSITIONS-1:0] position_odd;
    wire [10*POSITIONS-1:0] position_evaluator;

    genvar position;
    generate
        for (position = 0; position < POSITIONS; position = position + 1) begin : sums
            localparam [79:0] LOCATOR_FACTORS   = term_factors(0, position);
            localparam [79:0] EVALUATOR_FACTORS = term_factors(EVALUATOR_OFFSET, position);

            wire [9:0] even_sum = term_sum(locator_terms, LOCATOR_FACTORS, EVEN_TERMS);
            wire [9:0] odd_sum  = term_sum(locator_terms, LOCATOR_FACTORS, ODD_TERMS);

            assign position_root[position]               = (even_sum ^ odd_sum) == 10'h000;
            assign position_odd[10*position +: 10]       = change_basis(odd_sum, TO_COMPOSITE);
            assign position_evaluator[10*position +: 10] = term_sum({10'h000, evaluator_terms}, EVALUATOR_FACTORS, EVALUATOR_MASK);
        end
    endgenerate

    assign position_mask = (group == LAST_GROUP) ? LAST_MASK : {POSITIONS{1'b1}};

    // A codeword that the key equation already failed leaves uncorrected
    always @(posedge clk) begin
        stage1_root      <= position_root & position_mask & {POSITIONS{correct_enable}};
        stage1_odd       <= position_odd;
        stage1_evaluator <= position_evaluator;
        stage1_index     <= group;
    end

    // ---------------------------------------------------------------
    // Stage 2: inverse of the odd part, in the composite basis
    // ---------------------------------------------------------------
    reg  [POSITIONS-1:0]    stage2_root;
    reg  [10*POSITIONS-1:0] stage2_inverse;
    reg  [10*POSITIONS-1:0] stage2_evaluator;
    reg                     stage2_valid;
    reg  [4:0]              stage2_index;
    wire [10*POSITIONS-1:0] odd_inverse;

    generate
        for (position = 0; position < POSITIONS; position = position + 1) begin : inverters
            llr_gf_inverter u_inverter (
                .value   (stage1_odd[10*position +: 10]),
                .inverse (odd_inverse[10*position +: 10])
            );
        end
    endgenerate

    always @(posedge clk) begin
        stage2_root      <= stage1_root;
        stage2_inverse   <= odd_inverse;
        stage2_evaluator <= stage1_evaluator;
        stage2_index     <= stage1_index;
    end

    // ---------------------------------------------------------------
    // Stage 3: error values
    // ---------------------------------------------------------------
    reg  [4:0]              root_pop;
    reg  [10*POSITIONS-1:0] values;
    wire [10*POSITIONS-1:0] forney_values;
    wire [10*POSITIONS-1:0] gated_values;

    // roots in a group
    function [4:0] count_roots;
        input [POSITIONS-1:0] roots;
        integer      index;
        begin
            count_roots = 5'd0;
            for (index = 0; index < POSITIONS; index = index + 1)
                count_roots = count_roots + {4'd0, roots[index]};
        end
    endfunction

    generate
        for (position = 0; position < POSITIONS; position = position + 1) begin : forney
            wire [9:0] inverse = change_basis(stage2_inverse[10*position +: 10], TO_POLYNOMIAL);

            llr_gf_multiplier u_value (
                .multiplicand (stage2_evaluator[10*position +: 10]),
                .multiplier   (inverse),
                .product      (forney_values[10*position +: 10])
            );

            assign gated_values[10*position +: 10] = forney_values[10*position +: 10] & {10{stage2_root[position]}};
        end
    endgenerate

    always @(posedge clk) begin
        values       <= gated_values;
        error_index  <= stage2_index;
        root_pop     <= count_roots(stage2_root);
    end

    // ---------------------------------------------------------------
    // Valid pipeline
    // ---------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            error_valid  <= 1'b0;
        end else begin
            stage1_valid <= active;
            stage2_valid <= stage1_valid;
            error_valid  <= stage2_valid;
        end
    end

    // A group narrower than a delay-line entry leaves the upper symbols 0
    assign error_values[10*POSITIONS-1:0] = values;

    generate
        for (position = POSITIONS; position < 16; position = position + 1) begin : narrow
            assign error_values[10*position +: 10] = 10'h000;
        end
    endgenerate

    // The gearbox reads the delay line one cycle ahead of the Forney output
    assign ahead_valid = stage2_valid;
    assign ahead_group = stage2_index;

    // ---------------------------------------------------------------
    // Root count and codeword status
    // ---------------------------------------------------------------
    reg  [8:0] root_count;
    reg        count_last;

    always @(posedge clk)
        if (error_valid)
            root_count <= (error_index == 5'd0 ? 9'd0 : root_count) + {4'd0, root_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            count_last       <= 1'b0;
            status_valid     <= 1'b0;
            status_good      <= 1'b0;
            status_corrected <= 1'b0;
        end else begin
            count_last       <= error_valid && error_index == LAST_GROUP;
            status_valid     <= count_last;
            status_good      <= count_last && !pending_fail && root_count == {5'd0, pending_degree};
            status_corrected <= count_last && !pending_fail && root_count == {5'd0, pending_degree} && pending_degree != 4'd0;
        end
    end

endmodule
