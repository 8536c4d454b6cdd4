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

    genvar position;
    generate
        for (position = 31; position <= 30 + WIDTH; position = position + 1) begin : extend
            assign x1_run[position] = x1_run[position-28] ^ x1_run[position-31];
            assign x2_run[position] = x2_run[position-28] ^ x2_run[position-29] ^ x2_run[position-30] ^ x2_run[position-31];
        end
    endgenerate

    assign bits = x1_run[WIDTH-1:0] ^ x2_run[WIDTH-1:0];

    // step amounts are always even, so bit 0 of the shift is dropped
    wire [6:0]        shift = {step_bits[6:1], 1'b0};
    wire [30+WIDTH:0] x1_moved = x1_run >> shift;
    wire [30+WIDTH:0] x2_moved = x2_run >> shift;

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
        end else if (offset_left != 7'd0) begin
            x1 <= x1_run[WIDTH +: 31];
            x2 <= x2_run[WIDTH +: 31];
        end else if (step) begin
            x1 <= x1_moved[30:0];
            x2 <= x2_moved[30:0];
        end
    end

endmodule
