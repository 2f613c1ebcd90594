// Simulation model of the two-port register file fakeregfile_128x64, with a bit write mask.
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire [6:0]  raddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,  // 1 writes the bit
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    // A read on the edge of a write to its address returns the old word. rdata_out keeps its value while ren_in is low.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
