// ---------------------------------------------------------------
// llr_delay_line.v  Codeword delay line and error correction
// ---------------------------------------------------------------
module llr_delay_line (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_valid,
    input  wire [159:0] write_data,
    input  wire         read_request,
    input  wire [4:0]   read_lag,
    input  wire         error_valid,
    input  wire [4:0]   error_index,
    input  wire [159:0] error_values,
    output reg          corrected_valid,
    output reg  [4:0]   corrected_index,
    output reg  [159:0] corrected_data
);

    localparam MACROS = 3;

    // Entry e is read back one cycle before the Chien group that finishes it
    // leaves the Forney stage, 37 cycles after its write when P is 16 and
    // up to 8 cycles later (the gearbox's read lag) for smaller P. The slot
    // counter runs every cycle, so the read address is the write address of
    // that many cycles before. The 64 entries cover at most 45.
    localparam READ_DISTANCE = 37;

    reg  [5:0]           slot;
    wire [5:0]           read_address = slot - READ_DISTANCE[5:0] - {1'b0, read_lag};
    wire [64*MACROS-1:0] stored       = {32'h0, write_data};
    wire [64*MACROS-1:0] loaded;

    always @(posedge clk) begin
        if (!rst_n)
            slot <= 6'd0;
        else
            slot <= slot + 6'd1;
    end

    // ---------------------------------------------------------------
    // Register files, 192 bits by 64 entries
    // ---------------------------------------------------------------
    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : banks
            llr_rf_64x64 u_bank (
                .clk           (clk),
                .read_enable   (read_request),
                .read_address  (read_address),
                .read_data     (loaded[64*macro +: 64]),
                .write_enable  (write_valid),
                .write_address (slot),
                .write_data    (stored[64*macro +: 64])
            );
        end
    endgenerate

    // ---------------------------------------------------------------
    // Correction
    // ---------------------------------------------------------------
    // Index and data are zero outside valid groups
    always @(posedge clk) begin
        if (!rst_n) begin
            corrected_valid <= 1'b0;
            corrected_index <= 5'd0;
            corrected_data  <= 160'h0;
        end else begin
            corrected_valid <= error_valid;
            corrected_index <= error_valid ? error_index : 5'd0;
            corrected_data  <= error_valid ? (loaded[159:0] ^ error_values) : 160'h0;
        end
    end

endmodule
