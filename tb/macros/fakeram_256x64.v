// Behavioural model of the 256x64 single-port kernel SRAM
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // An unknown enable corrupts the addressed word and the read data.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            mem[addr_in] <= {64{1'bx}};
        end

        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
