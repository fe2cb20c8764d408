// ---------------------------------------------------------------
// llr_gf_multiplier.v  GF(2^10) multiplier, x^10 + x^3 + 1
// ---------------------------------------------------------------
module llr_gf_multiplier (
    input  wire [9:0] multiplicand,
    input  wire [9:0] multiplier,
    output reg  [9:0] product
);

    reg     [18:0] full_product;
    integer        index;

    always @* begin
        // partial products
        full_product = 19'h00000;
        for (index = 0; index < 10; index = index + 1)
            full_product = full_product ^ ({9'h000, multiplicand & {10{multiplier[index]}}} << index);

        // reduction, x^10 = x^3 + 1
        for (index = 18; index >= 10; index = index - 1)
            full_product = full_product ^ ({19{full_product[index]}} & (19'h00409 << (index - 10)));

        product = full_product[9:0];
    end

endmodule
