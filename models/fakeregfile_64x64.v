// ---------------------------------------------------------------
// fakeregfile_64x64.v  Behavioural model of the 64x64 register file
// ---------------------------------------------------------------
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    // masked write
    always @(posedge wclk)
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // registered read, held while ren_in is low
    always @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];

endmodule
