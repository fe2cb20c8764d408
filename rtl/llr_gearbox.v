// ---------------------------------------------------------------
// llr_gearbox.v  Chien groups to delay-line entries
// ---------------------------------------------------------------
module llr_gearbox (
    input  wire         clk,
    input  wire         ahead_valid,
    input  wire [4:0]   ahead_group,
    output wire         read_request,
    output wire [4:0]   read_lag,
    input  wire         group_valid,
    input  wire [4:0]   group_index,
    input  wire [159:0] group_values,
    output wire         entry_valid,
    output wire [4:0]   entry_index,
    output wire [159:0] entry_errors
);

`include "llr_params.vh"

    localparam POSITIONS = CHIEN_POSITIONS;
    localparam SYMBOLS   = 16;

    // Group g covers positions gP to gP + P - 1 and entry e the symbols 16e
    // to 16e + 15. With P at most 16 a group finishes at most one entry, the
    // one that holds its first position, and it does so when it reaches
    // that entry's last symbol.
    generate
        if (POSITIONS == SYMBOLS) begin : aligned
            assign read_request = ahead_valid;
            assign read_lag     = 5'd0;
            assign entry_valid  = group_valid;
            assign entry_index  = group_index;
            assign entry_errors = group_values;

            wire unused_ahead = ^{clk, ahead_group};
        end else begin : geared
            localparam [8:0] STEP         = POSITIONS[8:0];
            localparam [3:0] FINISH_SHIFT = SYMBOLS[3:0] - POSITIONS[3:0];

            integer   symbol;
            reg [3:0] source;

            // ---------------------------------------------------------------
            // Delay-line read, one cycle ahead of the Forney output
            // ---------------------------------------------------------------
            wire [8:0] ahead_start = {4'd0, ahead_group} * STEP;

            assign read_request = ahead_valid & (ahead_start[3:0] >= FINISH_SHIFT);
            assign read_lag     = ahead_group - ahead_start[8:4];

            // ---------------------------------------------------------------
            // Group symbols rotated to their places in the entry
            // ---------------------------------------------------------------
            wire [8:0]   start = {4'd0, group_index} * STEP;
            wire [3:0]   shift = start[3:0];
            reg  [159:0] rotated;
            reg  [15:0]  covered;
            reg  [159:0] merged;
            reg  [159:0] finished;
            reg  [159:0] collected;

            always @(*) begin
                for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1) begin
                    source                    = symbol[3:0] - shift;
                    rotated[10*symbol +: 10]  = group_values[10*source +: 10];
                    covered[symbol]           = {5'd0, source} < STEP;
                    merged[10*symbol +: 10]   = covered[symbol] ? rotated[10*symbol +: 10] : collected[10*symbol +: 10];
                    finished[10*symbol +: 10] = (symbol[3:0] >= shift) ? rotated[10*symbol +: 10] : collected[10*symbol +: 10];
                end
            end

            // Symbols of an entry that its earlier groups delivered. Each one
            // is written before it is read within a codeword, so no reset.
            always @(posedge clk)
                if (group_valid)
                    collected <= merged;

            assign entry_valid  = group_valid & (shift >= FINISH_SHIFT);
            assign entry_index  = start[8:4];
            assign entry_errors = finished;
        end
    endgenerate

endmodule
