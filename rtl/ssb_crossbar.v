// Lane queues and the lane-to-bank crossbar. Every cycle each bank takes at most
// one queue head, chosen by its own arbiter. Pops are registered once and sent
// back to the walker as queue credits.
module ssb_crossbar #(
    parameter LANES = 4,
    parameter QUEUE_DEPTH = 10
) (
    input  wire               core_clk,
    input  wire               reset,
    input  wire [LANES-1:0]   push,
    input  wire [LANES*37-1:0] push_data,
    output wire [3:0]         update_valid,
    output wire [4*6-1:0]     update_address,
    output wire [4*14-1:0]    update_real,
    output wire [4*14-1:0]    update_imag,
    output wire [3:0]         update_parity,
    output reg  [LANES-1:0]   pop_done,
    output wire [1:0]         frame_busy,
    output wire [4*LANES-1:0] grant,
    output wire [LANES*4-1:0] write_pointer,
    output wire [LANES*4-1:0] read_pointer
);

    wire [LANES-1:0]    head_valid;
    wire [LANES*37-1:0] head_data;
    wire [LANES-1:0]    pop;
    wire [LANES*2-1:0]  lane_busy;

    // lane queues
    genvar k;
    genvar b;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            ssb_lane_queue #(
                .DEPTH(QUEUE_DEPTH),
                .WIDTH(37)
            ) u_queue (
                .core_clk     (core_clk),
                .reset        (reset),
                .push         (push[k]),
                .push_data    (push_data[37*k +: 37]),
                .pop          (pop[k]),
                .head_valid   (head_valid[k]),
                .head_data    (head_data[37*k +: 37]),
                .frame_busy   (lane_busy[2*k +: 2]),
                .write_pointer(write_pointer[4*k +: 4]),
                .read_pointer (read_pointer[4*k +: 4])
            );

            assign pop[k] = grant[k] | grant[LANES + k] | grant[2*LANES + k] | grant[3*LANES + k];
        end

        // per-bank arbitration and data select
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [LANES-1:0] request;
            reg  [36:0]      selected;
            integer j;

            for (k = 0; k < LANES; k = k + 1) begin : g_request
                assign request[k] = head_valid[k] & (head_data[37*k + 34 +: 2] == b);
            end

            ssb_bank_arbiter #(
                .LANES(LANES)
            ) u_arbiter (
                .request(request),
                .grant  (grant[LANES*b +: LANES])
            );

            always @* begin
                selected = 37'd0;
                for (j = 0; j < LANES; j = j + 1) begin
                    selected = selected | (head_data[37*j +: 37] & {37{grant[LANES*b + j]}});
                end
            end

            assign update_valid[b] = |request;
            assign update_parity[b] = selected[36];
            assign update_address[6*b +: 6] = selected[33:28];
            assign update_imag[14*b +: 14] = selected[27:14];
            assign update_real[14*b +: 14] = selected[13:0];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (reset) begin
            pop_done <= {LANES{1'b0}};
        end else begin
            pop_done <= pop;
        end
    end

    integer n;
    reg [1:0] busy;

    always @* begin
        busy = 2'b00;
        for (n = 0; n < LANES; n = n + 1) begin
            busy = busy | lane_busy[2*n +: 2];
        end
    end

    assign frame_busy = busy;

endmodule
