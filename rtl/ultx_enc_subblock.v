// Sub-block interleaver index J(n) of 38.212 clause 5.4.1.1, or its inverse
module ultx_enc_subblock #(
    parameter INVERSE = 0
) (
    input  wire [9:0] index,
    input  wire [5:0] size_hot,
    output reg  [9:0] mapped
);

    // size_hot bit k is set for N = 2^(5 + k). The five block bits are moved
    // to the top, permuted and moved back, with one-hot shifts.
    reg [9:0] aligned;
    reg [4:0] block;
    integer   size_in;
    integer   size_out;

    always @(*) begin
        aligned = 10'd0;
        for (size_in = 0; size_in < 6; size_in = size_in + 1) begin
            aligned = aligned | ({10{size_hot[size_in]}} & (index << (5 - size_in)));
        end
    end

    always @(*) begin
        if (INVERSE == 0) begin
            case (aligned[9:5])
                5'd3:    block = 5'd4;
                5'd4:    block = 5'd3;
                5'd9:    block = 5'd16;
                5'd10:   block = 5'd9;
                5'd11:   block = 5'd17;
                5'd12:   block = 5'd10;
                5'd13:   block = 5'd18;
                5'd14:   block = 5'd11;
                5'd15:   block = 5'd19;
                5'd16:   block = 5'd12;
                5'd17:   block = 5'd20;
                5'd18:   block = 5'd13;
                5'd19:   block = 5'd21;
                5'd20:   block = 5'd14;
                5'd21:   block = 5'd22;
                5'd22:   block = 5'd15;
                5'd27:   block = 5'd28;
                5'd28:   block = 5'd27;
                default: block = aligned[9:5];
            endcase
        end else begin
            case (aligned[9:5])
                5'd3:    block = 5'd4;
                5'd4:    block = 5'd3;
                5'd9:    block = 5'd10;
                5'd10:   block = 5'd12;
                5'd11:   block = 5'd14;
                5'd12:   block = 5'd16;
                5'd13:   block = 5'd18;
                5'd14:   block = 5'd20;
                5'd15:   block = 5'd22;
                5'd16:   block = 5'd9;
                5'd17:   block = 5'd11;
                5'd18:   block = 5'd13;
                5'd19:   block = 5'd15;
                5'd20:   block = 5'd17;
                5'd21:   block = 5'd19;
                5'd22:   block = 5'd21;
                5'd27:   block = 5'd28;
                5'd28:   block = 5'd27;
                default: block = aligned[9:5];
            endcase
        end
    end

    always @(*) begin
        mapped = 10'd0;
        for (size_out = 0; size_out < 6; size_out = size_out + 1) begin
            mapped = mapped | ({10{size_hot[size_out]}} & ({block, aligned[4:0]} >> (5 - size_out)));
        end
    end

endmodule
