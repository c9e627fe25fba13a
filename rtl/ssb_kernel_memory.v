// Kernel list memory: ten single-port SRAMs holding word w in macro w % 10 at
// row w / 10. The walker reads one word a cycle (two consecutive words with more
// than four lanes, which always lie in different macros), and the realignment
// step hands each lane its slot. Writes come from WRITE beats at a running
// address whose start is divided by ten over two cycles: the quotient is
// 3277 * a / 2^15 (exact for every 12-bit address a), the remainder comes from
// a mod 2 and a mod 5.
module ssb_kernel_memory #(
    parameter LANES = 4
) (
    input  wire               core_clk,
    input  wire               reset,
    input  wire               select_kernel,
    input  wire [11:0]        select_address,
    input  wire               write_valid,
    input  wire [63:0]        write_data,
    input  wire               read_valid,
    input  wire [9:0]         read_macro,
    input  wire [7:0]         read_row,
    input  wire               read_second,
    input  wire [1:0]         read_offset,
    input  wire [LANES-1:0]   read_lanes,
    input  wire [11:0]        read_pixel,
    input  wire               read_parity,
    output reg  [LANES-1:0]   entry_valid,
    output reg  [LANES*16-1:0] entries,
    output reg  [11:0]        entry_pixel,
    output reg                entry_parity,
    output wire [LANES-1:0]   sample_lanes,
    output wire [1:0]         frame_busy
);

    // start address / 10, first cycle: 3a and the sum of the hex digits of a
    reg        divide_valid;
    reg [13:0] divide_triple;
    reg [11:0] divide_address;
    reg [5:0]  divide_digits;

    always @(posedge core_clk) begin
        if (reset) begin
            divide_valid <= 1'b0;
        end else begin
            divide_valid <= select_kernel;
        end
        divide_triple <= {2'd0, select_address} + {1'd0, select_address, 1'b0};
        divide_address <= select_address;
        divide_digits <= {2'd0, select_address[3:0]} + {2'd0, select_address[7:4]} + {2'd0, select_address[11:8]};
    end

    // second cycle: 3277 a = 3a * 0x444 + a
    // verilator lint_off UNUSEDSIGNAL
    wire [23:0] quotient_product = {divide_triple, 10'd0} + {4'd0, divide_triple, 6'd0}
                                 + {8'd0, divide_triple, 2'd0} + {12'd0, divide_address};
    // verilator lint_on UNUSEDSIGNAL
    wire [8:0]  divide_quotient = quotient_product[23:15];

    // a mod 10 from a mod 2 and a mod 5, since 16 = 1 mod 5
    reg [3:0] divide_remainder;

    always @* begin
        case (divide_digits)
            6'd0, 6'd5, 6'd10, 6'd15, 6'd20, 6'd25, 6'd30, 6'd35, 6'd40, 6'd45:
                divide_remainder = divide_address[0] ? 4'd5 : 4'd0;
            6'd1, 6'd6, 6'd11, 6'd16, 6'd21, 6'd26, 6'd31, 6'd36, 6'd41:
                divide_remainder = divide_address[0] ? 4'd1 : 4'd6;
            6'd2, 6'd7, 6'd12, 6'd17, 6'd22, 6'd27, 6'd32, 6'd37, 6'd42:
                divide_remainder = divide_address[0] ? 4'd7 : 4'd2;
            6'd3, 6'd8, 6'd13, 6'd18, 6'd23, 6'd28, 6'd33, 6'd38, 6'd43:
                divide_remainder = divide_address[0] ? 4'd3 : 4'd8;
            default:
                divide_remainder = divide_address[0] ? 4'd9 : 4'd4;
        endcase
    end

    // write address counters and staging
    reg        write_staged;
    reg [63:0] write_staged_data;
    reg [3:0]  write_macro;
    reg [7:0]  write_row;
    reg        write_beyond;

    wire write_now = write_staged & ~write_beyond;

    always @(posedge core_clk) begin
        if (reset) begin
            write_staged <= 1'b0;
        end else begin
            write_staged <= write_valid;
        end
        write_staged_data <= write_data;

        if (divide_valid) begin
            write_macro <= divide_remainder;
            write_row <= divide_quotient[7:0];
            write_beyond <= divide_quotient[8];
        end else if (write_staged) begin
            if (write_macro == 4'd9) begin
                write_macro <= 4'd0;
                write_row <= write_row + 8'd1;
                if (write_row == 8'd255) begin
                    write_beyond <= 1'b1;
                end
            end else begin
                write_macro <= write_macro + 4'd1;
            end
        end
    end

    // macro pin registers
    reg [9:0]  pin_enable;
    reg [9:0]  pin_write;
    reg [7:0]  pin_address [0:9];
    reg [63:0] pin_data;
    reg [9:0]  first_macro;
    reg [9:0]  second_macro;

    wire [9:0] read_second_macro = read_second ? {read_macro[8:0], read_macro[9]} : 10'd0;
    wire [7:0] read_next_row = read_row + 8'd1;

    integer m;

    always @(posedge core_clk) begin
        if (reset) begin
            pin_enable <= 10'd0;
            pin_write <= 10'd0;
        end else begin
            for (m = 0; m < 10; m = m + 1) begin
                pin_write[m] <= write_now & (write_macro == m[3:0]);
                pin_enable[m] <= (write_now & (write_macro == m[3:0]))
                               | (read_valid & (read_macro[m] | read_second_macro[m]));
            end
        end
        for (m = 0; m < 10; m = m + 1) begin
            pin_address[m] <= write_staged ? write_row : read_row;
        end
        // word w + 1 of macro 9 lies in macro 0, one row down
        if (!write_staged && read_macro[9]) begin
            pin_address[0] <= read_next_row;
        end
        pin_data <= write_staged_data;
        first_macro <= read_macro;
        second_macro <= read_second_macro;
    end

    wire [63:0] macro_data [0:9];

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_macro
            ssb_kernel_ram u_ram (
                .clock       (core_clk),
                .chip_enable (pin_enable[i]),
                .write_enable(pin_write[i]),
                .address     (pin_address[i]),
                .write_data  (pin_data),
                .read_data   (macro_data[i])
            );
        end
    endgenerate

    // read sideband, issue and sample stages
    reg [LANES-1:0] issue_lanes;
    reg [11:0]      issue_pixel;
    reg             issue_parity;
    reg [1:0]       issue_offset;
    reg [LANES-1:0] sample_lanes_q;
    reg [11:0]      sample_pixel;
    reg             sample_parity;
    reg [1:0]       sample_offset;
    reg [9:0]       sample_first;
    reg [9:0]       sample_second;

    always @(posedge core_clk) begin
        if (reset) begin
            issue_lanes <= {LANES{1'b0}};
            sample_lanes_q <= {LANES{1'b0}};
        end else begin
            issue_lanes <= read_lanes;
            sample_lanes_q <= issue_lanes;
        end
        issue_pixel <= read_pixel;
        issue_parity <= read_parity;
        issue_offset <= read_offset;
        sample_pixel <= issue_pixel;
        sample_parity <= issue_parity;
        sample_offset <= issue_offset;
        sample_first <= first_macro;
        sample_second <= second_macro;
    end

    assign sample_lanes = issue_lanes;

    // read word select
    reg [63:0] first_word;
    reg [63:0] second_word;
    integer s;

    always @* begin
        first_word = 64'd0;
        second_word = 64'd0;
        for (s = 0; s < 10; s = s + 1) begin
            first_word = first_word | (macro_data[s] & {64{sample_first[s]}});
            second_word = second_word | (macro_data[s] & {64{sample_second[s]}});
        end
    end

    // realignment: lane k takes slot offset + k of the two words
    wire [127:0] word_pair = {second_word, first_word};
    wire [LANES*16-1:0] aligned;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [2:0] position = {1'b0, sample_offset} + k;
            assign aligned[16*k +: 16] = word_pair[16*position +: 16];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (reset) begin
            entry_valid <= {LANES{1'b0}};
        end else begin
            entry_valid <= sample_lanes_q;
        end
        entries <= aligned;
        entry_pixel <= sample_pixel;
        entry_parity <= sample_parity;
    end

    assign frame_busy[0] = (|issue_lanes & ~issue_parity) | (|sample_lanes_q & ~sample_parity)
                         | (|entry_valid & ~entry_parity);
    assign frame_busy[1] = (|issue_lanes & issue_parity) | (|sample_lanes_q & sample_parity)
                         | (|entry_valid & entry_parity);

endmodule
