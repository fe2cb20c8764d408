// ---------------------------------------------------------------
// llr_decoder.v  RS(272,257) decoder of the receive path
// ---------------------------------------------------------------
module llr_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pcs_rx_valid,
    input  wire         pcs_rx_sof,
    input  wire [159:0] pcs_rx_data,
    output wire         dec_valid,
    output wire [4:0]   dec_index,
    output wire [159:0] dec_data,
    output wire         dec_status_valid,
    output wire         dec_status_good,
    output wire         dec_status_corrected
);

    localparam LAST_GROUP = 16;
    localparam NO_GROUP   = 31;

    // ---------------------------------------------------------------
    // Input register
    // ---------------------------------------------------------------
    reg          input_valid;
    reg          input_sof;
    reg  [159:0] input_data;
    reg  [4:0]   last_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_sof   <= 1'b0;
        end else begin
            input_valid <= pcs_rx_valid;
            input_sof   <= pcs_rx_sof;
        end
    end

    always @(posedge clk)
        input_data <= pcs_rx_data;

    // Group index of the input register. Groups past the last one, or
    // before the first start of frame, carry no codeword: the index stops
    // at NO_GROUP until the next sof.
    wire [4:0] input_index = (input_valid && input_sof) ? 5'd0 :
                             (last_index == NO_GROUP)   ? NO_GROUP :
                                                          last_index + 5'd1;

    always @(posedge clk) begin
        if (!rst_n)
            last_index <= NO_GROUP;
        else if (input_valid)
            last_index <= input_index;
    end

    wire group_valid = input_valid && input_index <= LAST_GROUP;
    wire group_first = input_index == 5'd0;
    wire group_last  = input_index == LAST_GROUP;

    // ---------------------------------------------------------------
    // Syndromes
    // ---------------------------------------------------------------
    wire         syndrome_valid;
    wire [149:0] syndromes;

    llr_syndrome u_syndrome (
        .clk            (clk),
        .rst_n          (rst_n),
        .group_valid    (group_valid),
        .group_first    (group_first),
        .group_last     (group_last),
        .group_data     (input_data),
        .syndrome_valid (syndrome_valid),
        .syndromes      (syndromes)
    );

    // ---------------------------------------------------------------
    // Key equation
    // ---------------------------------------------------------------
    wire         result_valid;
    wire         result_fail;
    wire [3:0]   result_degree;
    wire [79:0]  result_locator;
    wire [69:0]  result_evaluator;

    llr_keyeq u_keyeq (
        .clk              (clk),
        .rst_n            (rst_n),
        .syndrome_valid   (syndrome_valid),
        .syndromes        (syndromes),
        .result_valid     (result_valid),
        .result_fail      (result_fail),
        .result_degree    (result_degree),
        .result_locator   (result_locator),
        .result_evaluator (result_evaluator)
    );

    // ---------------------------------------------------------------
    // Chien search and Forney evaluation
    // ---------------------------------------------------------------
    wire         ahead_valid;
    wire [4:0]   ahead_group;
    wire         chien_valid;
    wire [4:0]   chien_group;
    wire [159:0] chien_values;

    llr_chien u_chien (
        .clk              (clk),
        .rst_n            (rst_n),
        .load             (result_valid),
        .load_fail        (result_fail),
        .load_degree      (result_degree),
        .load_locator     (result_locator),
        .load_evaluator   (result_evaluator),
        .ahead_valid      (ahead_valid),
        .ahead_group      (ahead_group),
        .error_valid      (chien_valid),
        .error_index      (chien_group),
        .error_values     (chien_values),
        .status_valid     (dec_status_valid),
        .status_good      (dec_status_good),
        .status_corrected (dec_status_corrected)
    );

    // ---------------------------------------------------------------
    // Gearbox from P-position groups to 16-symbol entries
    // ---------------------------------------------------------------
    wire         read_request;
    wire [4:0]   read_lag;
    wire         error_valid;
    wire [4:0]   error_index;
    wire [159:0] error_values;

    llr_gearbox u_gearbox (
        .clk          (clk),
        .ahead_valid  (ahead_valid),
        .ahead_group  (ahead_group),
        .read_request (read_request),
        .read_lag     (read_lag),
        .group_valid  (chien_valid),
        .group_index  (chien_group),
        .group_values (chien_values),
        .entry_valid  (error_valid),
        .entry_index  (error_index),
        .entry_errors (error_values)
    );

    // ---------------------------------------------------------------
    // Delay line and correction
    // ---------------------------------------------------------------
    llr_delay_line u_delay_line (
        .clk             (clk),
        .rst_n           (rst_n),
        .write_valid     (input_valid),
        .write_data      (input_data),
        .read_request    (read_request),
        .read_lag        (read_lag),
        .error_valid     (error_valid),
        .error_index     (error_index),
        .error_values    (error_values),
        .corrected_valid (dec_valid),
        .corrected_index (dec_index),
        .corrected_data  (dec_data)
    );

endmodule
