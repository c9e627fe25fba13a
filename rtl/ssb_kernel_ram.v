// Kernel list SRAM, 256 words of 64 bits
module ssb_kernel_ram (
    input  wire        clock,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 u_macro (
        .clk    (clock),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
