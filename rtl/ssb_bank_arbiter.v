// Bank grant: lowest-numbered requesting lane
module ssb_bank_arbiter #(
    parameter LANES = 4
) (
    input  wire [LANES-1:0] request,
    output wire [LANES-1:0] grant
);

    assign grant = request & (~request + {{(LANES-1){1'b0}}, 1'b1});

endmodule
