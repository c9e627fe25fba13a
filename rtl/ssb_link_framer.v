// Input framer: marks the header word of every packet on the link side
module ssb_link_framer (
    input  wire        link_clk,
    input  wire        link_reset,
    input  wire        accept,
    input  wire [15:0] length,
    output wire        header
);

    // Payload words still to come in the current packet; zero means the next
    // accepted word is a header.
    reg [15:0] remaining;

    assign header = (remaining == 16'd0);

    always @(posedge link_clk) begin
        if (link_reset) begin
            remaining <= 16'd0;
        end else if (accept) begin
            if (header) begin
                remaining <= length;
            end else begin
                remaining <= remaining - 16'd1;
            end
        end
    end

endmodule
