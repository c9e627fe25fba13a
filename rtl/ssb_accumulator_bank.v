// One accumulator bank, read-modify-write on a two-port register file. The read
// port samples the address one cycle after the grant, and in the next cycle the
// two 32-bit adds finish and the sum is written. When a read meets the write of
// the same address on the same edge, the sum comes from the forwarding register.
module ssb_accumulator_bank (
    input  wire        core_clk,
    input  wire        reset,
    input  wire        update_valid,
    input  wire [5:0]  update_address,
    input  wire [13:0] update_real,
    input  wire [13:0] update_imag,
    input  wire        update_parity,
    input  wire        service_valid,
    input  wire        service_clear,
    input  wire [5:0]  service_address,
    output wire        read_valid,
    output wire [63:0] read_data,
    output wire        update_write,
    output wire [5:0]  write_address,
    output wire [1:0]  frame_busy
);

    // request stage
    reg        request_update;
    reg        request_clear;
    reg        request_read;
    reg [5:0]  request_address;
    reg [13:0] request_real;
    reg [13:0] request_imag;
    reg        request_parity;

    always @(posedge core_clk) begin
        if (reset) begin
            request_update <= 1'b0;
            request_clear <= 1'b0;
            request_read <= 1'b0;
        end else begin
            request_update <= update_valid & ~service_valid;
            request_clear <= service_valid & service_clear;
            request_read <= service_valid & ~service_clear;
        end
        request_address <= service_valid ? service_address : update_address;
        request_real <= update_real;
        request_imag <= update_imag;
        request_parity <= update_parity;
    end

    // add stage
    reg        add_update;
    reg        add_clear;
    reg        add_read;
    reg        add_forward;
    reg [5:0]  add_address;
    reg [13:0] add_real;
    reg [13:0] add_imag;
    reg        add_parity;
    reg [63:0] forward_data;

    wire        macro_read = request_update | request_read;
    wire        macro_write = add_update | add_clear;
    wire [63:0] macro_data;
    wire [63:0] write_data;

    always @(posedge core_clk) begin
        if (reset) begin
            add_update <= 1'b0;
            add_clear <= 1'b0;
            add_read <= 1'b0;
        end else begin
            add_update <= request_update;
            add_clear <= request_clear;
            add_read <= request_read;
        end
        add_forward <= macro_read & macro_write & (request_address == add_address);
        add_address <= request_address;
        add_real <= request_real;
        add_imag <= request_imag;
        add_parity <= request_parity;
        forward_data <= write_data;
    end

    ssb_bank_ram u_ram (
        .clock        (core_clk),
        .read_enable  (macro_read),
        .read_address (request_address),
        .read_data    (macro_data),
        .write_enable (macro_write),
        .write_address(add_address),
        .write_data   (write_data)
    );

    wire [63:0] previous = add_forward ? forward_data : macro_data;
    wire [31:0] real_sum = previous[31:0] + {{18{add_real[13]}}, add_real};
    wire [31:0] imag_sum = previous[63:32] + {{18{add_imag[13]}}, add_imag};

    assign write_data = add_clear ? 64'd0 : {imag_sum, real_sum};

    assign read_valid = add_read;
    assign read_data = previous;
    assign update_write = add_update;
    assign write_address = add_address;

    assign frame_busy[0] = (request_update & ~request_parity) | (add_update & ~add_parity);
    assign frame_busy[1] = (request_update & request_parity) | (add_update & add_parity);

    a_forward_on_collision: assert property (@(posedge core_clk) disable iff (reset)
        (macro_read && macro_write && request_address == add_address) |=> add_forward);

    a_service_alone: assert property (@(posedge core_clk) disable iff (reset)
        !(update_valid && service_valid));

endmodule
