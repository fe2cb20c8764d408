// ---------------------------------------------------------------
// llr_gf_inverter.v  GF(2^10) inverter over the composite field
// ---------------------------------------------------------------
module llr_gf_inverter (
    input  wire [9:0] value,
    output wire [9:0] inverse
);

    // The inverse is taken in GF((2^5)^2) with the subfield modulo
    // z^5 + z^2 + 1 and the extension y^2 + y + 1. Composite bit i maps to
    // zeta^i (i < 5) and y * zeta^(i-5), with zeta = 0x357 and y = 0x0ec in
    // the polynomial basis. The inverse of zero is zero.
    localparam [99:0] TO_POLYNOMIAL = {10'h036, 10'h2cf, 10'h033, 10'h104, 10'h0ec,
                                       10'h13a, 10'h16f, 10'h263, 10'h357, 10'h001};
    localparam [99:0] TO_COMPOSITE  = {10'h21c, 10'h2c1, 10'h22f, 10'h124, 10'h3fa,
                                       10'h3bc, 10'h250, 10'h281, 10'h0c7, 10'h001};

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

    // GF(2^5) product
    function [4:0] subfield_product;
        input [4:0] left;
        input [4:0] right;
        integer     index;
        reg   [4:0] shifted;
        begin
            subfield_product = 5'h00;
            shifted          = left;
            for (index = 0; index < 5; index = index + 1) begin
                subfield_product = subfield_product ^ (shifted & {5{right[index]}});
                shifted          = {shifted[3:0], 1'b0} ^ (5'h05 & {5{shifted[4]}});
            end
        end
    endfunction

    // GF(2^5) inverse
    function [4:0] subfield_inverse;
        input [4:0] source;
        begin
            case (source)
                5'd1:    subfield_inverse = 5'd1;
                5'd2:    subfield_inverse = 5'd18;
                5'd3:    subfield_inverse = 5'd28;
                5'd4:    subfield_inverse = 5'd9;
                5'd5:    subfield_inverse = 5'd23;
                5'd6:    subfield_inverse = 5'd14;
                5'd7:    subfield_inverse = 5'd12;
                5'd8:    subfield_inverse = 5'd22;
                5'd9:    subfield_inverse = 5'd4;
                5'd10:   subfield_inverse = 5'd25;
                5'd11:   subfield_inverse = 5'd16;
                5'd12:   subfield_inverse = 5'd7;
                5'd13:   subfield_inverse = 5'd15;
                5'd14:   subfield_inverse = 5'd6;
                5'd15:   subfield_inverse = 5'd13;
                5'd16:   subfield_inverse = 5'd11;
                5'd17:   subfield_inverse = 5'd24;
                5'd18:   subfield_inverse = 5'd2;
                5'd19:   subfield_inverse = 5'd29;
                5'd20:   subfield_inverse = 5'd30;
                5'd21:   subfield_inverse = 5'd26;
                5'd22:   subfield_inverse = 5'd8;
                5'd23:   subfield_inverse = 5'd5;
                5'd24:   subfield_inverse = 5'd17;
                5'd25:   subfield_inverse = 5'd10;
                5'd26:   subfield_inverse = 5'd21;
                5'd27:   subfield_inverse = 5'd31;
                5'd28:   subfield_inverse = 5'd3;
                5'd29:   subfield_inverse = 5'd19;
                5'd30:   subfield_inverse = 5'd20;
                5'd31:   subfield_inverse = 5'd27;
                default: subfield_inverse = 5'd0;
            endcase
        end
    endfunction

    wire [9:0] composite    = change_basis(value, TO_COMPOSITE);
    wire [4:0] low          = composite[4:0];
    wire [4:0] high         = composite[9:5];

    // norm to the subfield
    wire [4:0] norm         = subfield_product(high, high) ^ subfield_product(high, low) ^ subfield_product(low, low);
    wire [4:0] norm_inverse = subfield_inverse(norm);

    // conjugate over the norm
    wire [4:0] result_high  = subfield_product(high, norm_inverse);
    wire [4:0] result_low   = subfield_product(high ^ low, norm_inverse);

    assign inverse = change_basis({result_high, result_low}, TO_POLYNOMIAL);

endmodule
