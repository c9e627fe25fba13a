// Behavioural model of the 64x64 register file (one read port, one write port)
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    // write through the bit mask
    always @(posedge wclk) begin
        if (wen_in === 1'b1) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            mem[waddr_in] <= {64{1'bx}};
        end
    end

    // Both clocks are the same net in the slice, so the write pins seen at the
    // read edge belong to the write of that edge. Reading that address gives X.
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && !(wen_in !== 1'b0 && waddr_in == raddr_in)) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
