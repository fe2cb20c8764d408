// ---------------------------------------------------------------
// llr_keyeq.v  Key equation solver, reformulated inversionless BM
// ---------------------------------------------------------------
module llr_keyeq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         syndrome_valid,
    input  wire [149:0] syndromes,
    output reg          result_valid,
    output reg          result_fail,
    output reg  [3:0]   result_degree,
    output reg  [79:0]  result_locator,
    output reg  [69:0]  result_evaluator
);

    localparam CELLS       = 23;
    localparam ROUNDS      = 14;
    localparam CORRECTABLE = 7;

    // After r rounds cell i holds coefficient r + i of lambda(x) * (S(x) + x^22),
    // with S0..S14 in S(x). After 14 rounds cell 0 is the discrepancy of a
    // 15th round, cells 1..7 are coefficients 15..21 of lambda(x) * S(x) (the
    // evaluator used by Forney) and cells 8..15 are the locator. The term
    // x^22 keeps the locator clear of the evaluator for every locator of
    // degree 7 or less.
    localparam LOCATOR_CELL   = 8;
    localparam EVALUATOR_CELL = 1;

    // gamma and the discrepancy drive about 230 multiplier inputs each, so
    // every group of three cells has its own copy of both registers and of
    // the swap decision
    localparam COPIES     = 8;
    localparam COPY_CELLS = 3;

    reg  [10*CELLS-1:0]  delta;
    wire [10*CELLS-1:0]  theta;
    wire [10*COPIES-1:0] gamma;
    wire [10*COPIES-1:0] discrepancy;
    reg  [3:0]           length;
    reg  [3:0]           round;
    reg                  busy;

    wire                 iterating     = busy && (round != ROUNDS);
    wire                 length_ready  = {length, 1'b0} <= {1'b0, round};
    wire [10*CELLS-1:0]  delta_shifted = {10'h000, delta[10*CELLS-1:10]};
    wire [10*CELLS-1:0]  initial_state = {10'h001, 70'h0, syndromes};
    wire [10*CELLS-1:0]  delta_next;
    wire [COPIES-1:0]    swap;

    // ---------------------------------------------------------------
    // Processing cells
    // ---------------------------------------------------------------
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
            reg [9:0] gamma_copy;
            reg [9:0] discrepancy_copy;

            assign gamma[10*copy +: 10]       = gamma_copy;
            assign discrepancy[10*copy +: 10] = discrepancy_copy;
            assign swap[copy]                 = iterating && length_ready && (discrepancy_copy != 10'h000);

            always @(posedge clk) begin
                if (syndrome_valid) begin
                    gamma_copy       <= 10'h001;
                    discrepancy_copy <= syndromes[9:0];
                end else begin
                    discrepancy_copy <= delta_next[9:0];
                    if (swap[copy])
                        gamma_copy <= discrepancy_copy;
                end
            end
        end
    endgenerate

    genvar element;
    generate
        for (element = 0; element < CELLS; element = element + 1) begin : elements
            localparam COPY = element / COPY_CELLS;

            reg  [9:0] theta_cell;
            wire [9:0] scaled_theta;
            wire [9:0] scaled_delta;

            assign theta[10*element +: 10] = theta_cell;

            llr_gf_multiplier u_theta_product (
                .multiplicand (discrepancy[10*COPY +: 10]),
                .multiplier   (theta[10*element +: 10]),
                .product      (scaled_theta)
            );

            if (element < CELLS - 1) begin : upper
                llr_gf_multiplier u_delta_product (
                    .multiplicand (gamma[10*COPY +: 10]),
                    .multiplier   (delta_shifted[10*element +: 10]),
                    .product      (scaled_delta)
                );
            end else begin : top
                assign scaled_delta = 10'h000;
            end

            assign delta_next[10*element +: 10] = scaled_delta ^ scaled_theta;

            always @(posedge clk) begin
                if (syndrome_valid)
                    theta_cell <= initial_state[10*element +: 10];
                else if (swap[COPY])
                    theta_cell <= delta_shifted[10*element +: 10];
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Rounds
    // ---------------------------------------------------------------
    always @(posedge clk) begin
        if (syndrome_valid) begin
            delta  <= initial_state;
            length <= 4'd0;
        end else begin
            delta <= delta_next;
            if (swap[0])
                length <= round + 4'd1 - length;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            round <= 4'd0;
        end else if (syndrome_valid) begin
            busy  <= 1'b1;
            round <= 4'd0;
        end else if (iterating) begin
            round <= round + 4'd1;
        end else begin
            busy  <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Result after the last round
    // ---------------------------------------------------------------
    // The register length stands for the locator degree: a locator whose
    // polynomial degree falls below it finds fewer roots and fails.
    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid  <= 1'b0;
            result_fail   <= 1'b0;
            result_degree <= 4'd0;
        end else begin
            result_valid  <= busy && !iterating;
            result_fail   <= (length > CORRECTABLE) || (delta[9:0] != 10'h000);
            result_degree <= length;
        end
    end

    always @(posedge clk) begin
        result_locator   <= delta[10*LOCATOR_CELL +: 80];
        result_evaluator <= delta[10*EVALUATOR_CELL +: 70];
    end

endmodule
