// Gold sequence of 38.211 clause 5.2.1, 8 x LANES bits a cycle.
// Both 31-bit registers always hold the sequence at the next unused bit. We
// extend them by 8 x LANES positions and move them on by as many bits as the
// multiplexer used, so a short cycle needs no queue. After start the registers
// run the 1,600-step offset at full width, which takes 1600 / (8 x LANES) cycles.
module ultx_scrambler #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    input  wire [30:0]          c_init,
    input  wire [6:0]           step_bits,
    input  wire                 step,
    output reg                  ready,
    output wire [8*LANES-1:0]   bits
);

    localparam WIDTH = 8 * LANES;
    localparam OFFSET_CYCLES = 1600 / WIDTH;

    reg  [30:0]       x1;
    reg  [30:0]       x2;
    reg  [6:0]        offset_left;
    wire [30+WIDTH:0] x1_run;
    wire [30+WIDTH:0] x2_run;

    // the next WIDTH positions of each register
    assign x1_run[30:0] = x1;
    assign x2_run[30:0] = x2;

    genvar next;
    generate
        for (next = 31; next <= 30 + WIDTH; next = next + 1) begin : extend
            assign x1_run[next] = x1_run[next-28] ^ x1_run[next-31];
            assign x2_run[next] = x2_run[next-28] ^ x2_run[next-29] ^ x2_run[next-30] ^ x2_run[next-31];
        end
    endgenerate

    assign bits = x1_run[WIDTH-1:0] ^ x2_run[WIDTH-1:0];

    // move on by the step, largest stage first so the later stages stay
    // narrow; step amounts are always even, and the offset runs at full width
    wire [6:0]        amount = (offset_left != 7'd0) ? WIDTH : step_bits;
    reg  [30+WIDTH:0] x1_moved;
    reg  [30+WIDTH:0] x2_moved;
    integer           stage;
    integer           position;

    always @(*) begin
        x1_moved = x1_run;
        x2_moved = x2_run;
        for (stage = 6; stage >= 1; stage = stage - 1) begin
            for (position = 0; position <= 30 + WIDTH; position = position + 1) begin
                if (amount[stage] && (position + (1 << stage) <= 30 + WIDTH)) begin
                    x1_moved[position] = x1_moved[(position + (1 << stage)) % (31 + WIDTH)];
                    x2_moved[position] = x2_moved[(position + (1 << stage)) % (31 + WIDTH)];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            offset_left <= 7'd0;
        end else if (start) begin
            ready <= 1'b0;
            offset_left <= OFFSET_CYCLES;
        end else if (offset_left != 7'd0) begin
            offset_left <= offset_left - 7'd1;
            ready <= offset_left == 7'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            x1 <= 31'd1;
            x2 <= c_init;
        end else if ((offset_left != 7'd0) | step) begin
            x1 <= x1_moved[30:0];
            x2 <= x2_moved[30:0];
        end
    end

endmodule
