// ---------------------------------------------------------------
// llr_gf_inverter.v  GF(2^10) inverter in the composite field basis
// ---------------------------------------------------------------
module llr_gf_inverter (
    input  wire [9:0] value,
    output wire [9:0] inverse
);

    // Operand and result are in the basis of GF((2^5)^2): the subfield
    // modulo z^5 + z^2 + 1 and the extension y^2 + y + 1, with bits [4:0]
    // the subfield part and [9:5] the coefficient of y. The users change
    // basis inside their linear logic. The inverse of zero is zero.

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

    wire [4:0] low          = value[4:0];
    wire [4:0] high         = value[9:5];

    // norm to the subfield
    wire [4:0] norm         = subfield_product(high, high) ^ subfield_product(high, low) ^ subfield_product(low, low);
    wire [4:0] norm_inverse = subfield_inverse(norm);

    // conjugate over the norm
    wire [4:0] result_high  = subfield_product(high, norm_inverse);
    wire [4:0] result_low   = subfield_product(high ^ low, norm_inverse);

    assign inverse = {result_high, result_low};

endmodule
