// ---------------------------------------------------------------
// llr_syndrome.v  Syndrome accumulators of the RS decoder
// ---------------------------------------------------------------
module llr_syndrome (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         group_valid,
    input  wire         group_first,
    input  wire         group_last,
    input  wire [159:0] group_data,
    output reg          syndrome_valid,
    output reg  [149:0] syndromes
);

    localparam SYMBOLS   = 16;
    localparam SYNDROMES = 15;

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

    // Symbol k of a group weighs alpha^(j * (15 - k)) in syndrome j
    function [159:0] group_factors;
        input integer syndrome;
        integer       symbol;
        begin
            group_factors = 160'h0;
            for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1)
                group_factors[10*symbol +: 10] = alpha_power(syndrome * (SYMBOLS - 1 - symbol));
        end
    endfunction

    // weighted group sum
    function [9:0] weighted_sum;
        input [159:0] data;
        input [159:0] factors;
        integer       symbol;
        begin
            weighted_sum = 10'h000;
            for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1)
                weighted_sum = weighted_sum ^ gf_product(data[10*symbol +: 10], factors[10*symbol +: 10]);
        end
    endfunction

    // ---------------------------------------------------------------
    // Stage 1: group sums
    // ---------------------------------------------------------------
    reg  [149:0] partial_sums;
    reg          partial_valid;
    reg          partial_first;
    reg          partial_last;
    wire [149:0] group_sums;

    genvar syndrome;
    generate
        for (syndrome = 0; syndrome < SYNDROMES; syndrome = syndrome + 1) begin : sums
            localparam [159:0] FACTORS = group_factors(syndrome);

            assign group_sums[10*syndrome +: 10] = weighted_sum(group_data, FACTORS);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
        end else begin
            partial_valid <= group_valid;
            partial_first <= group_first;
            partial_last  <= group_last;
        end
    end

    always @(posedge clk)
        partial_sums <= group_sums;

    // ---------------------------------------------------------------
    // Stage 2: Horner accumulation over the 17 groups
    // ---------------------------------------------------------------
    wire [149:0] accumulated;

    generate
        for (syndrome = 0; syndrome < SYNDROMES; syndrome = syndrome + 1) begin : accumulate
            localparam [9:0] GROUP_STEP = alpha_power(SYMBOLS * syndrome);

            wire [9:0] carried = partial_first ? 10'h000 : gf_product(syndromes[10*syndrome +: 10], GROUP_STEP);

            assign accumulated[10*syndrome +: 10] = carried ^ partial_sums[10*syndrome +: 10];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            syndrome_valid <= 1'b0;
        else
            syndrome_valid <= partial_valid & partial_last;
    end

    always @(posedge clk)
        if (partial_valid)
            syndromes <= accumulated;

endmodule
